set level $::env(LEVEL)
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] { read_lef $lef }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

# plans
# sides: the first pattern that matches a port gives its edges
set plans {
  hn_tag_slice {
    utilization 52 halo {3.0 1.0} signal_layer M5 supply_layer M5
    layers {north M5 south M5 east M4 west M4}
    sides {clk south * north}
    chains {clk scan_in scan_out}
  }
  hn_xfer {
    utilization 50 halo {3.0 1.0} signal_layer M5 supply_layer M5
    layers {north M5 south M5 east M4 west M4}
    sides {clk south lo_valid north lo_id* north lo_flit* north rd_* south * {east west}}
    chains {clk scan_in scan_out}
  }
  libby_hn {
    utilization 0 halo {1.0 1.0} signal_layer M7 supply_layer M9
    layers {north {M5 M7} south {M5 M7} east {M4 M6} west {M4 M6}}
    sides {mesh_* north l3_* south * west}
    chains {clk scan_in[0] scan_out[0] aclk scan_in[1] scan_out[1]}
  }
}
set plan [dict get $plans $level]
proc um {value} { ord::dbu_to_microns $value }

# utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [dict get $plan utilization]
puts [format "utilization %.1f%% against %d%%" $utilization $target]
if {$target && ($utilization > $target + 1 || $utilization < $target - 5)} {
  lappend failures [format "utilization %.1f%% is outside %d%% less 5 to plus 1 points" $utilization $target]
}

# macros: orientation and keep-outs
# Every SRAM's pins (the LEF's west edge) face the middle of the die, and its halo lies on the pin side and
# at both ends. Hardened partitions are told apart by their master, which is named after a level. They
# stand as the top's floorplan places them, the slices east of hn_xfer mirrored, and rows stop short of
# them on every side.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set xfer_middle ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hn_xfer"} {
    set xfer_middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  }
}
lassign [dict get $plan halo] halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {[dict exists $plans $master]} {
    set east_of_xfer [expr {$xfer_middle ne "" && [$box xMin] + [$box xMax] > 2 * $xfer_middle}]
    set planned [expr {$master eq "hn_tag_slice" && $east_of_xfer ? "MY" : "R0"}]
    if {[$inst getOrient] ne $planned} {
      lappend failures "partition [$inst getName] is [$inst getOrient], not $planned"
    }
    set halo_west $halo_x
    set halo_east $halo_x
  } else {
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set faces_middle [expr {$pins_east ? [$box xMax] <= $middle : [$box xMin] >= $middle}]
    if {!$faces_middle} {
      lappend failures "macro [$inst getName] ([$inst getOrient]) turns its pins away from the middle"
    }
    set halo_west [expr {$pins_east ? 0 : $halo_x}]
    set halo_east [expr {$pins_east ? $halo_x : 0}]
  }
  dict set keepouts [$inst getName] [list [expr {[$box xMin] - $halo_west}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_east}] [expr {[$box yMax] + $halo_y}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict for {name keepout} [expr {[info exists keepouts] ? $keepouts : {}}] {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 3} { lappend failures "cell [$inst getName] sits in the keep-out of $name" }
    }
  }
}
if {$intruders > 3} { lappend failures "[expr {$intruders - 3}] more cells sit in macro keep-outs" }

# pins: sides, layers and edge capacity
set die [$block getDieArea]
set signal_top [[$tech findLayer [dict get $plan signal_layer]] getRoutingLevel]
set counts {north 0 south 0 east 0 west 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend failures "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[$layer getName] ne [dict get $plan supply_layer]} {
      lappend failures "supply pin $name is on [$layer getName], not [dict get $plan supply_layer]"
    }
    continue
  }
  if {[$layer getRoutingLevel] > $signal_top} {
    lappend failures "port $name is on [$layer getName], above [dict get $plan signal_layer]"
  }
  set edge [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : [$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" : "inside"}]
  foreach {pattern sides} [dict get $plan sides] {
    if {[string match $pattern $name]} break
  }
  if {$edge ni $sides} {
    lappend failures "port $name is on the $edge edge, not $sides"
  } else {
    dict incr counts $edge
  }
}

# Every other track of an edge's pin layers is a pin slot. Tracks under supply straps that reach the edge
# are taken out.
foreach edge {north south east west} {
  set length [expr {$edge in {north south} ? [$die dx] : [$die dy]}]
  set slots 0
  foreach layer_name [dict get $plan layers $edge] {
    set layer [$tech findLayer $layer_name]
    set blocked 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
          set reaches [dict get [list north [expr {[$wire yMax] >= [$die yMax]}] south [expr {[$wire yMin] <= [$die yMin]}] \
            east [expr {[$wire xMax] >= [$die xMax]}] west [expr {[$wire xMin] <= [$die xMin]}]] $edge]
          if {$reaches} {
            incr blocked [expr {($edge in {north south} ? [$wire getDX] : [$wire getDY]) + 2 * [$layer getSpacing]}]
          }
        }
      }
    }
    incr slots [expr {($length - $blocked) / (2 * [$layer getPitch])}]
  }
  puts "$edge edge: [dict get $counts $edge] pins in $slots slots"
  if {[dict get $counts $edge] > $slots} {
    lappend failures "the $edge edge holds [dict get $counts $edge] pins in $slots slots"
  }
}

# routing layers of the flow
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne [dict get $plan signal_layer]} {
  lappend failures "the flow routes up to $::env(MAX_ROUTING_LAYER), the plan up to [dict get $plan signal_layer]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set routing_level [[$wire getTechLayer] getRoutingLevel]
      if {$routing_level > [[$tech findLayer [dict get $plan supply_layer]] getRoutingLevel]} {
        lappend failures "supply [$net getName] has straps on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

# scan chains
# Each chain runs from its scan input through the QN-to-SI links of its flops to its scan output, and every
# scan flop is on one chain. Only reset synchronisers and the top's stages on the partition chains stay plain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    if {![string match *reset_sync* $name] && ![string match *scan_in_stage* $name] && ![string match *scan_out_stage* $name]} {
      lappend failures "flop $name is not a scan flop"
    }
  }
}
# The next link of a chain from a net: the flop whose SI it reaches, or the scan output, through any
# buffers that placement and repair put on the way.
proc next_link {net output} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {$output in [lmap bterm [$net getBTerms] { $bterm getName }]} { return [list end ""] }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[[$pin getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list broken ""]
}

set chained 0
foreach {clock input output} [dict get $plan chains] {
  set port [$block findBTerm $input]
  if {$port eq "NULL" || [$block findBTerm $output] eq "NULL" || [$port getNet] eq "NULL"} {
    lappend failures "chain $input to $output has no ports"
    continue
  }
  set net [$port getNet]
  set length 0
  while {1} {
    lassign [next_link $net $output] kind flop
    if {$kind eq "end"} break
    if {$kind eq "broken" || $length > $scan_flops} {
      lappend failures "chain $input breaks after $length flops at net [$net getName]"
      break
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  puts "chain $input to $output: $length flops"
  incr chained $length
}
if {$chained != $scan_flops} {
  lappend failures "$chained of $scan_flops scan flops are on a chain"
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "floorplan check of $level: [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
