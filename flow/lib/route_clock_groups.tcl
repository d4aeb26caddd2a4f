# clock groups balanced again on the global route's wires
# The tree stage balances the partition's clock groups (clock_groups.tcl) on the placement's wire estimate.
# The global route lays the tree's long nets differently: in hn_xfer the groups moved by 14 to 55 ps at SS,
# and their spread grew from within 12 ps of one latency to 76 ps at SS and 75 ps at FF (run xfer_hb_1).
# The worst were delay buffers at the far end of a 240 um net of the tree (60 ps to their output on the
# estimate, 92 ps on the route). The input ports' hold then failed by up to 36 ps at FF, since the port
# budgets count from the clock at a register near the mean, and the repair at the global route left
# 787 endpoints at up to -32.7 ps (xfer_final_11).
# After the stage's first whole global route, each group's latency is measured on the route's wires at SS
# and at FF, and its delay buffers are added or taken out so that the larger of its two distances from
# the groups' medians is least. A delay buffer adds about 22 ps at SS and 11 ps at FF, so the two corners
# can't both be met exactly. The changed cells are legalised and routed incrementally, which leaves every
# other net on its route, and the rounds go on until none changes a group, three at most. Rounds that
# routed the whole design again instead did not converge, since each whole route moved the groups by as
# much as a round mended (xfer_hb_1, xfer_hb_3). On xfer_final_11's tree the groups went from 355.0 to
# 411.5 ps at SS and 214.0 to 266.6 ps at FF to 354.5 to 384.0 ps and 214.3 to 246.1 ps in three rounds,
# and the stage's hold repair then began at -22.3 ps on 125 endpoints and ended at +2.1 ps (xfer_grt_1).

source $::env(FLOW_LIB)/clock_walk.tcl

namespace eval clock_route {
  # delay of one BUFx2 delay buffer at each corner, ps
  variable pad {slow 22.0 fast 11.0}
  # a group is moved only if that brings its larger distance down by this much, ps
  variable gain 6.0
  variable most_added 6
  # a clock gate's enable is given this much setup slack on the global route, ps
  # At 5 ps, hn_xfer's gate u_message.g_slice[1].u_gate_data ended the global route stage at -2.1 ps and
  # sign-off read -8.5 ps (xfer_final_14).
  variable enable_margin 15.0
  # a gate's group is delayed for its enable only while its latency at SS stays within this much of the
  # register groups' median, ps
  # Up to three buffers on a group already late took hn_xfer's latest registers 150 ps after its earliest
  # SRAM at the top's flat timing (top25, xfer_final_24), where the clock plan gives the partition 30 ps for
  # its registers and the SRAM a lead of 30 ps, and the skew across both levels came to 152.6 ps.
  variable lift_window 30.0
}

# The latest rising arrival at a pin at one corner, in ps.
proc clock_route::arrival {pin corner} {
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set vertex [lindex [[get_pins $name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> found] || $found ne $corner} continue
    if {$latest eq "" || [$path arrival] > $latest} { set latest [$path arrival] }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 960 "$name has no propagated clock arrival at the $corner corner."
  }
  expr {$latest * 1e12}
}

# A group's delay buffers, nearest first: the clk_delay_ cells in a chain in front of its pins.
proc clock_route::pads {pins} {
  set found {}
  set net [[lindex $pins 0] getNet]
  set loads [llength $pins]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clk_delay_* [$inst getName]]} break
    if {[llength [$net getITerms]] != $loads + 1} break
    lappend found $inst
    set net [[$inst findITerm A] getNet]
    set loads 1
  }
  return $found
}


# Parasitics of the global route after the netlist was edited here. The estimate from the global route
# keeps the edited nets marked as changed, and the stage's next repair then stops (EST-0104); the
# placement's estimate clears them first.
proc clock_route::fresh_parasitics {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

proc clock_route::median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

# Each group's latency {slow fast}: the mean arrival at its registers, an SRAM's with its lead.
proc clock_route::latencies {groups} {
  set latencies {}
  dict for {name group} $groups {
    lassign $group kind pins registers
    set pair {}
    foreach corner {slow fast} {
      set total 0.0
      foreach register $registers { set total [expr {$total + [arrival $register $corner]}] }
      set latency [expr {$total / [llength $registers]}]
      if {$kind eq "memory"} { set latency [expr {$latency + $::memory_lead}] }
      lappend pair $latency
    }
    dict set latencies $name $pair
  }
  return $latencies
}

proc clock_route::spread {latencies index} {
  set values {}
  dict for {name pair} $latencies { lappend values [lindex $pair $index] }
  set values [lsort -real $values]
  format "%.1f to %.1f ps" [lindex $values 0] [lindex $values end]
}

# One round: returns the number of groups changed.
proc clock_route::balance {round} {
  variable pad
  variable gain
  variable most_added
  set block [ord::get_db_block]
  set groups [clock_groups_below [[$block findBTerm clk] getNet]]
  fresh_parasitics
  set latencies [latencies $groups]
  set slow {}
  set fast {}
  dict for {name pair} $latencies {
    if {[lindex [dict get $groups $name] 0] eq "memory"} continue
    lappend slow [lindex $pair 0]
    lappend fast [lindex $pair 1]
  }
  set target_slow [median $slow]
  set target_fast [median $fast]
  utl::info FLW 961 "Round $round on the global route: groups at SS [spread $latencies 0], at FF [spread $latencies 1];\
    medians [format %.1f $target_slow] and [format %.1f $target_fast] ps."
  set pad_slow [dict get $pad slow]
  set pad_fast [dict get $pad fast]
  set changed 0
  set added 0
  set removed 0
  dict for {name group} $groups {
    lassign $group kind pins registers
    lassign [dict get $latencies $name] latency_slow latency_fast
    set off_slow [expr {$latency_slow - $target_slow}]
    set off_fast [expr {$latency_fast - $target_fast}]
    set now [expr {max(abs($off_slow), abs($off_fast))}]
    set chain [pads $pins]
    set best 0
    set best_off $now
    for {set k [expr {-[llength $chain]}]} {$k <= $most_added} {incr k} {
      set off [expr {max(abs($off_slow + $k * $pad_slow), abs($off_fast + $k * $pad_fast))}]
      if {$off < $best_off - 0.01} {
        set best $k
        set best_off $off
      }
    }
    if {$best == 0 || $now - $best_off < $gain} continue
    incr changed
    if {$best < 0} {
      foreach inst [lrange $chain 0 [expr {-$best - 1}]] {
        remove_buffer $inst
        incr removed
      }
    } else {
      for {set i 0} {$i < $best} {incr i} {
        delay_loads $pins clk_delay_r${round}_$added
        incr added
      }
    }
  }
  utl::info FLW 962 "Round $round: $changed groups changed, $added delay buffers added and $removed taken out."
  return $changed
}

# Clock gates whose enable misses setup on the global route's wires
# The tree builder hangs the clock gates high in the tree, about 110 to 160 ps ahead of their registers,
# and an enable from an input port or a distant register then has that much less of the period: in
# hn_xfer's xfer_final_12 the gate of the response inputs missed its check by 2.7 ps at sign-off, and in
# run xfer_leaf_2 the credit gate u_request.u_gate_credit, 188 um from its port mrq_credit, began the
# stage's repair at -27.3 ps on the global route. After the balance rounds, a gate whose enable has under
# enable_margin (15 ps) at SS takes delay buffers (clk_enable_*) in front of its clock pin, one for each
# 22 ps missing, at most three and no more than keep its group within lift_window (30 ps) of the register
# groups' median at SS, when the paths that its registers launch keep the added delay and 10 ps
# more, and the hold checks at their own inputs keep the added delay at FF and 5 ps more. Its registers
# then clock later by that much. With a margin of 15 ps and no hold condition, the message slices' data
# gates took two buffers each and their input registers missed hold at FF by 12.4 ps on the global route,
# past what the stage's hold repair mended (run xfer_final_15). The buffers stand after the balance's own
# (clk_delay_*), which the rounds therefore no longer see.
proc clock_route::late_enables {} {
  variable pad
  variable enable_margin
  variable lift_window
  set pad_slow [dict get $pad slow]
  set pad_fast [dict get $pad fast]
  set added 0
  set gates 0
  set refused 0
  set capped 0
  fresh_parasitics
  set groups [clock_groups_below [[[ord::get_db_block] findBTerm clk] getNet]]
  set latencies [latencies $groups]
  set slow {}
  dict for {name pair} $latencies {
    if {[lindex [dict get $groups $name] 0] ne "memory"} { lappend slow [lindex $pair 0] }
  }
  set target_slow [median $slow]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set slack [expr {[get_property [get_pins -of_objects $gate -filter "name == ENA"] slack_max] * 1.0}]
    if {$slack >= $enable_margin} continue
    set count [expr {min(3, int(ceil(($enable_margin - $slack) / $pad_slow)))}]
    set inst [sta::sta_to_db_inst $gate]
    if {[dict exists $latencies [$inst getName]]} {
      set room [expr {$target_slow + $lift_window - [lindex [dict get $latencies [$inst getName]] 0]}]
      set allowed [expr {max(0, int(floor($room / $pad_slow)))}]
      if {$allowed < $count} {
        incr capped
        set count $allowed
        if {!$count} continue
      }
    }
    set launch inf
    foreach register [registers_below [[$inst findITerm GCLK] getNet]] {
      foreach output [[$register getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set name [[$register getInst] getName]/[[$output getMTerm] getName]
        set launch [expr {min($launch, [get_property [get_pins $name] slack_max])}]
      }
    }
    set capture inf
    foreach register [registers_below [[$inst findITerm GCLK] getNet]] {
      foreach input [[$register getInst] getITerms] {
        if {![$input isInputSignal] || [$input isClocked] || [$input getNet] eq "NULL"} continue
        set name [[$register getInst] getName]/[[$input getMTerm] getName]
        set slack [get_property [get_pins $name] slack_min]
        if {$slack ne ""} { set capture [expr {min($capture, $slack)}] }
      }
    }
    if {$launch < $count * $pad_slow + 10.0 || $capture < $count * $pad_fast + 5.0} {
      incr refused
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      delay_loads [list [$inst findITerm CLK]] clk_enable_$added
      incr added
    }
    incr gates
  }
  utl::info FLW 964 "$added delay buffers in front of $gates clock gates with late enables; $refused gates left,\
    their registers' paths lacking the slack; $capped held to the window of [format %.0f $lift_window] ps over the\
    median of [format %.1f $target_slow] ps."
  return $added
}

# The first whole global route of the stage is followed by the rounds. Each round's changes are routed
# incrementally, so that the nets it did not touch keep their routes, and with them their delays.
if {[info commands clock_route::global_route_before] eq ""} {
  rename global_route clock_route::global_route_before
  proc global_route {args} {
    clock_route::global_route_before {*}$args
    if {"-start_incremental" in $args || "-end_incremental" in $args || [info exists ::clock_route::done]} return
    set ::clock_route::done 1
    for {set round 0} {$round < 3} {incr round} {
      clock_route::global_route_before -start_incremental
      set changed [clock_route::balance $round]
      if {$changed} { detailed_placement }
      clock_route::global_route_before -end_incremental
      if {!$changed} break
    }
    clock_route::global_route_before -start_incremental
    if {[clock_route::late_enables]} { detailed_placement }
    clock_route::global_route_before -end_incremental
    clock_route::fresh_parasitics
    set latencies [clock_route::latencies [clock_groups_below [[[ord::get_db_block] findBTerm clk] getNet]]]
    utl::info FLW 963 "After the rounds: groups at SS [clock_route::spread $latencies 0], at FF [clock_route::spread $latencies 1]."
  }
}
