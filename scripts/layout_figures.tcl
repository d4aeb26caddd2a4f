set build $::env(CHECK_BUILD)
set placed_build $::env(PLACED_BUILD)
set signoff $::env(SIGNOFF_BUILD)
set top libby_hn
set utilization_targets {hn_tag_slice 52 hn_xfer 50}
set slvt_limit 28.0
set channel_limit 12.0
set aspect_range {1.4 1.6}
set ir_limit 3.0
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc open_db {path} {
  if {![file readable $path]} {
    fail "$path cannot be read"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc um {db value} {
  expr {double($value) / [$db getDbuPerMicron]}
}

# Cells are the standard cells that carry logic: no fill, decap, tap or macro.
proc cell_counts {block} {
  set counts {LVT 0 RVT 0 SLVT 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      fail "[$inst getName] ([$master getName]) has no threshold flavour"
      continue
    }
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  }
  return $counts
}

# Utilization counts standard cells, taps and macros over the core, as the floorplan document does.
proc utilization {db} {
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um $db [$master getWidth]] * [um $db [$master getHeight]]}]
  }
  expr {100.0 * $area / ([um $db [$core dx]] * [um $db [$core dy]])}
}

proc share {counts} {
  set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
  expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}
}

# partitions
# Utilization is decided on the placed database, and must lie within one point of the specification's.
# The final figure adds the clock tree and hold buffers and is reported beside it.
set assembly {LVT 0 RVT 0 SLVT 0}
foreach level [dict keys $utilization_targets] {
  set target [dict get $utilization_targets $level]
  set placed [open_db [file join $placed_build $level place.odb]]
  if {$placed ne ""} {
    set value [utilization $placed]
    puts [format "FIGURE %s placed utilization %.1f%% against %d%%" $level $value $target]
    if {abs($value - $target) > 1.0} {
      fail [format "%s placed utilization %.1f%% is not within 1 point of %d%%" $level $value $target]
    }
    set counts [cell_counts [[$placed getChip] getBlock]]
    puts [format "FIGURE %s placed SLVT share %.1f%% of %d cells" $level [share $counts] [tcl::mathop::+ {*}[dict values $counts]]]
    odb::dbDatabase_destroy $placed
  }
  set final [open_db [file join $build $level final.odb]]
  if {$final eq ""} continue
  puts [format "FIGURE %s final utilization %.1f%%" $level [utilization $final]]
  set counts [cell_counts [[$final getChip] getBlock]]
  dict set level_counts $level $counts
  puts [format "FIGURE %s SLVT share %.1f%% of %d cells" $level [share $counts] [tcl::mathop::+ {*}[dict values $counts]]]
  if {[share $counts] > $slvt_limit} {
    fail [format "%s SLVT share %.1f%% is above %.0f%%" $level [share $counts] $slvt_limit]
  }
  odb::dbDatabase_destroy $final
}

# top
# The top is judged on its final database. Until that exists, its placed one gives the figures of the die
# and channels, and the check fails for the missing database.
set final_path [file join $build $top final.odb]
set top_path [expr {[file readable $final_path] ? $final_path : [file join $placed_build $top place.odb]}]
if {$top_path ne $final_path} {
  fail "$final_path cannot be read, so the top's figures come from $top_path"
}
set db [open_db $top_path]
if {$db ne ""} {
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set width [um $db [$die dx]]
  set height [um $db [$die dy]]
  set aspect [expr {$width / $height}]
  puts [format "FIGURE %s die %.3f x %.3f um, %.3f wide for tall" $top $width $height $aspect]
  lassign $aspect_range lowest highest
  if {$aspect < $lowest || $aspect > $highest} {
    fail [format "die aspect %.3f is outside %.1f to %.1f" $aspect $lowest $highest]
  }

  # channels between neighbouring partitions of the row, west to east
  set partitions [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![dict exists $utilization_targets [[$inst getMaster] getName]]} continue
    list $inst [[$inst getBBox] xMin]
  }]]
  if {[llength $partitions] != 5} {
    fail "the top holds [llength $partitions] partitions, not 5"
  }
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set west [lindex $west 0]
    set east [lindex $east 0]
    set channel [um $db [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    puts [format "FIGURE channel %s to %s %.3f um" [$west getName] [$east getName] $channel]
    if {$channel > $channel_limit} {
      fail [format "channel between %s and %s is %.3f um, above %.0f um" [$west getName] [$east getName] $channel $channel_limit]
    }
  }

  # SLVT share of the assembly, each partition copy counted with its own cells
  set counts [cell_counts $block]
  puts [format "FIGURE %s SLVT share %.1f%% of %d cells" $top [share $counts] [tcl::mathop::+ {*}[dict values $counts]]]
  if {[share $counts] > $slvt_limit} {
    fail [format "%s SLVT share %.1f%% is above %.0f%%" $top [share $counts] $slvt_limit]
  }
  set assembly $counts
  set complete 1
  foreach {inst x} [join $partitions] {
    set master [[$inst getMaster] getName]
    if {![info exists level_counts] || ![dict exists $level_counts $master]} {
      set complete 0
      continue
    }
    dict for {flavour count} [dict get $level_counts $master] { dict incr assembly $flavour $count }
  }
  if {$complete} {
    puts [format "FIGURE assembly SLVT share %.1f%% of %d cells" [share $assembly] [tcl::mathop::+ {*}[dict values $assembly]]]
    if {[share $assembly] > $slvt_limit} {
      fail [format "assembly SLVT share %.1f%% is above %.0f%%" [share $assembly] $slvt_limit]
    }
  } else {
    fail "the assembly's SLVT share needs every partition's final database"
  }
  odb::dbDatabase_destroy $db
}

# static IR drop
# Each level's drop per rail comes from its own sign-off run. The drops of the top and of a partition add,
# and their sum is held to the specification's 3% per rail.
proc rail_drops {report} {
  if {![file readable $report]} {
    fail "$report cannot be read"
    return {}
  }
  if {[catch {exec jq -r {.checks.ir.items[]? | "\(.name) \(.status) \(.text)"} $report} text]} {
    fail "$report cannot be parsed: $text"
    return {}
  }
  set drops {}
  foreach line [split $text "\n"] {
    if {![regexp {^drop/(\S+) (\S+) ([-+0-9.eE]+) %} $line -> rail status value]} continue
    dict set drops $rail $value
  }
  if {![dict size $drops]} {
    fail "$report holds no static drop per rail"
  }
  return $drops
}

set top_drops [rail_drops [file join $signoff $top report.json]]
foreach level [dict keys $utilization_targets] {
  set drops [rail_drops [file join $signoff $level report.json]]
  dict for {rail drop} $drops {
    if {![dict exists $top_drops $rail]} {
      if {[dict size $top_drops]} { fail "the top has no drop for $level's rail $rail" }
      continue
    }
    set sum [expr {[dict get $top_drops $rail] + $drop}]
    puts [format "FIGURE IR drop %s %s %.2f%% + %s %.2f%% = %.2f%% against %.0f%%" \
      $rail $top [dict get $top_drops $rail] $level $drop $sum $ir_limit]
    if {$sum > $ir_limit} {
      fail [format "IR drop on %s through %s is %.2f%%, above %.0f%%" $rail $level $sum $ir_limit]
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "FAIL" : "PASS"}]
exit [expr {[llength $failures] > 0}]
