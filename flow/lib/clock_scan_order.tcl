set block [ord::get_db_block]

# The flop or chain input buffer that drives a scan input, through buffers that repair may have put on a
# QN net.
proc scan_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] in $::scan_input_buffers} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A chain's port buffer is named after its port, with a bus bit's brackets made underscores at the top
# (flow/libby_hn/scan_stitch.tcl): scan_in[2] has scan_in_2_buffer.
proc port_buffer {port} {
  return [string map {[ _ ] {}} ${port}_buffer]
}
set ::scan_input_buffers [lmap {clock input output} $::env(SCAN_CHAINS) { port_buffer $input }]

# chains as stitched
set next {}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    utl::error FLW 941 "The scan input of [$inst getName] has no driver."
  }
  if {[string match SDFH* [[$source getMaster] getName]]} {
    dict set next [$source getName] $inst
  } else {
    dict set heads [$source getName] $inst
  }
}

# clock arrival of every register
set arrival {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set arrival [sta::sta_to_db_inst [$pin instance]] [tcl::mathfunc::max {*}[dict values $corners]]
  }
}

# The clock gate, or the clock port, above a leaf net of the tree.
proc clock_branch {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc distance {inst x y} {
  lassign [$inst getLocation] xi yi
  expr {abs($xi - $x) + abs($yi - $y)}
}

# chains in clock order
# Each chain keeps its flops. The flops of one leaf net of the clock tree are linked one after
# another, nearest first, since a shift path within a leaf keeps its hold through reconvergence. The leaves
# are visited in the order of the chain as stitched, from the next few the one that is nearest and whose
# clock comes no later than the last flop's, because a link between two gate branches carries the derates
# of both. Stitched by location alone, three quarters of the links crossed gate branches, and more than
# half of those missed hold.
set lookahead 12
set penalty [expr {[ord::microns_to_dbu 1.0] * 1e12}]
set left_nets {}
foreach {clock input output} $::env(SCAN_CHAINS) {
  set head_buffer [$block findInst [port_buffer $input]]
  set chain [list [dict get $heads [$head_buffer getName]]]
  while {[dict exists $next [[lindex $chain end] getName]]} {
    lappend chain [dict get $next [[lindex $chain end] getName]]
  }
  set tail [scan_source [[$block findInst [port_buffer $output]] findITerm A]]
  if {$tail ne [lindex $chain end]} {
    utl::error FLW 942 "Chain $input to $output does not end at $output after [llength $chain] flops."
  }

  # chain ends nearest the ports
  # The chain starts at the flop nearest its input buffer and ends at the flop nearest its output buffer.
  # A partition's scan_out leaves for the top's west edge with no register between, and a last flop 150 um
  # from the pin took 135 ps of the partition's budget (slice_final_6, tree database).
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  if {[llength $chain] > 2} {
    set input_buffer [$block findInst [port_buffer $input]]
    set output_buffer [$block findInst [port_buffer $output]]
    lassign [$input_buffer getLocation] x y
    set head [lindex [lsort -real -index 1 [lmap inst $chain { list $inst [distance $inst $x $y] }]] 0 0]
    lassign [$output_buffer getLocation] x y
    set tail [lindex [lsort -real -index 1 [lmap inst $chain {
      if {$inst eq $head} continue
      list $inst [distance $inst $x $y]
    }]] 0 0]
    set old_head [lindex $chain 0]
    if {$head ne $old_head} {
      set pin [$head findITerm SI]
      lappend left_nets [[$pin getNet] getName]
      $pin disconnect
      $pin connect [[$old_head findITerm SI] getNet]
    }
    if {$tail ne [lindex $chain end]} {
      set pin [$output_buffer findITerm A]
      lappend left_nets [[$pin getNet] getName]
      $pin disconnect
      $pin connect [[$tail findITerm QN] getNet]
    }
  }

  set leaves {}
  set branches {}
  foreach inst $chain {
    if {$inst eq $head || $inst eq $tail} continue
    if {![dict exists $arrival $inst]} {
      utl::error FLW 943 "Scan flop [$inst getName] has no clock arrival."
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $inst
    if {![dict exists $branches [$net getName]]} { dict set branches [$net getName] [clock_branch $net] }
  }
  set pending [dict keys $leaves]

  set order [list $head]
  while {[llength $pending]} {
    set last [lindex $order end]
    lassign [$last getLocation] x y
    set last_branch [clock_branch [[$last findITerm CLK] getNet]]
    set best 0
    set best_cost inf
    for {set i 0} {$i < min($lookahead, [llength $pending])} {incr i} {
      set leaf [lindex $pending $i]
      set members [dict get $leaves $leaf]
      set cost [tcl::mathfunc::min {*}[lmap member $members { distance $member $x $y }]]
      if {[dict get $branches $leaf] ne $last_branch} {
        set later [expr {[dict get $arrival [lindex $members 0]] - [dict get $arrival $last]}]
        set cost [expr {$cost + $penalty * max(0.0, $later + 8e-12)}]
      }
      if {$cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    set left [dict get $leaves [lindex $pending $best]]
    set pending [lreplace $pending $best $best]
    while {[llength $left]} {
      lassign [[lindex $order end] getLocation] x y
      set nearest 0
      set nearest_distance inf
      for {set i 0} {$i < [llength $left]} {incr i} {
        set d [distance [lindex $left $i] $x $y]
        if {$d < $nearest_distance} {
          set nearest $i
          set nearest_distance $d
        }
      }
      lappend order [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
    }
  }
  if {[llength $chain] > 1} { lappend order $tail }

  set links 0
  set moved 0
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    set scan_net [[$previous findITerm QN] getNet]
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $scan_net} {
      lappend left_nets [[$pin getNet] getName]
      $pin disconnect
      $pin connect $scan_net
      incr moved
    }
    set previous $inst
    incr links
  }
  utl::info FLW 940 "Chain $input to $output: [llength $order] flops in clock order, $moved of $links links changed."
}

# buffers left without a load
# A scan input that was fed through a repair buffer on a QN net may leave that buffer driving nothing.
set removed 0
foreach name [lsort -unique $left_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    if {[$net getFirstOutput] eq "NULL"} break
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
if {$removed} { utl::info FLW 944 "Removed $removed buffers left without a load." }
estimate_parasitics -placement
