# hn_xfer's clock groups balanced again on the routed wires, in the routed ECO (flow/lib/eco_route.tcl)
# The global route stage balances the groups on the global route's estimate (route_clock_groups.tcl), and
# the detailed route and the ECO then lay the tree's leaf nets as signal nets. On the routed and extracted
# database of xfer_final_24 the partition's sinks spread over 152.6 ps in the top's flat timing (top25),
# its staging SRAM 460.4 ps from the corner pin and a tracker register 613.0 ps, where the clock plan
# gives the registers 30 ps and the SRAMs a lead of 30 ps.
# Here every group, as the tree stage forms it (clock_walk.tcl: a clock gate with its registers, the
# ungated registers of one leaf net, or an SRAM with its lead), is measured at SS and FF on the extracted
# wires. A group more than the window from the register groups' medians takes delay buffers (BUFx2) in front
# of its clock pins, or loses delay buffers of the earlier stages, so that the larger of its two distances
# from the medians is least, for a gain of 6 ps or more. The buffers in front of a group are the balance's
# (clk_delay_*) and, in front of a gate, those that a late enable put there in the tree stage (GATE_delay_*)
# or at the global route (clk_enable_*), which stand nearer the gate and stop the global route's rounds from
# reaching the balance's above them. On xfer_final_25's global route the latest group, the staging credit
# gate, stood 33.5 ps over the median behind one such buffer and three of the balance's, with 99.6 ps of
# slack at its enable. A gate loses buffers only while its enable keeps enable_margin of setup slack on
# the extraction after the delay removed. The changed nets are routed again with the ECO's other changes,
# and the hold and slew repairs after this time the new clock.
# Before the balance, a net of the tree whose loads see an edge slower than split_slew at SS on the
# extraction is split: its driver keeps the nearer half of the loads along the longer side of their box and
# moves to their centre, and a copy of it at the other half's centre drives the rest. On xfer_final_25's
# routed database the gated root of u_tracker.g_entry[10]'s field registers, a BUFx12f driving ten tree
# buffers over 33 x 62 um, reached them 92 ps after its output with a 276 ps edge, and its group stood
# 57.9 ps over the median at SS with no delay buffer to take out; the same root of g_entry[5], with four
# loads, took 9 ps.

# The procedures of the global route stage's rounds serve here; their wrapper of global_route, which runs
# the rounds after a whole global route, is kept from starting.
namespace eval clock_route { variable done 1 }
source $::env(FLOW_LIB)/route_clock_groups.tcl

namespace eval xfer_eco_clock {
  variable window 15.0
  variable most_added 4
  variable enable_margin 15.0
  variable split_slew 100.0
}

# The parasitics set up again after edits of the database: the edits leave the timer's parasitics of the
# changed nets invalid while the extraction is loaded, and the repairs after this would refuse to start
# (EST-0104). They are set up in the order of eco_load.tcl, and the changed nets, whose extraction names
# pins that they no longer have, take the placement's estimate. The constraints come after, as there.
proc xfer_eco_clock::restore {nets} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_pre_eco.spef
  }
  set estimated 0
  foreach name [lsort -unique $nets] {
    set net [get_nets -quiet $name]
    if {![llength $net]} continue
    est::estimate_parasitic_net $net
    incr estimated
  }
  read_sdc $::env(HN_SDC_FILE)
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  return $estimated
}

# The centre of the pins' box and its longer side (0 across, 1 upright), in database units.
proc xfer_eco_clock::centre {pins} {
  set xs [lsort -integer [lmap pin $pins { [$pin getBBox] xCenter }]]
  set ys [lsort -integer [lmap pin $pins { [$pin getBBox] yCenter }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  list [expr {([lindex $xs end] + [lindex $xs 0]) / 2}] [expr {([lindex $ys end] + [lindex $ys 0]) / 2}] \
    [expr {$width >= $height ? 0 : 1}]
}

# Splits the tree's slow nets; returns the names of the nets it changed.
proc xfer_eco_clock::split_slow {} {
  variable split_slew
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set nets {}
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set original [$driver getInst]
    if {![string match BUF* [[$original getMaster] getName]]} continue
    set input [[$original findITerm A] getNet]
    if {$input eq "NULL"} continue
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lappend loads $iterm
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} { set worst [expr {max($worst, [get_property $pin slew_max] * 1.0)}] }
    }
    if {[llength $loads] < 2 || $worst <= $split_slew} continue
    lassign [centre $loads] x y axis
    set keyed {}
    foreach load $loads {
      set box [$load getBBox]
      lappend keyed [list [expr {$axis == 0 ? [$box xCenter] : [$box yCenter]}] $load]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set near [lmap item [lrange $keyed 0 [expr {$half - 1}]] { lindex $item 1 }]
    set far [lmap item [lrange $keyed $half end] { lindex $item 1 }]
    set name clk_eco_split_$split
    lappend nets [$input getName] [$net getName] ${name}_clk
    lassign [centre $far] x y
    drive_loads $input $far $name [$original getMaster] $x $y
    lassign [centre $near] x y
    $original setLocation $x $y
    utl::info FLW 959 "[$net getName]: [llength $loads] loads seeing up to [format %.1f $worst] ps at SS, split in two."
    incr split
  }
  return $nets
}

# The delay buffers in front of a group's pins, nearest first, each driving only the next.
proc xfer_eco_clock::chain {pins} {
  set found {}
  set net [[lindex $pins 0] getNet]
  set loads [llength $pins]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^clk_delay_|^clk_enable_|_delay_[0-9]+_[0-9]+$} [$inst getName]]} break
    if {[llength [$net getITerms]] != $loads + 1} break
    lappend found $inst
    set net [[$inst findITerm A] getNet]
    set loads 1
  }
  return $found
}

proc xfer_eco_clock::balance {} {
  variable window
  variable most_added
  variable enable_margin
  set split_nets [split_slow]
  if {[llength $split_nets]} { restore $split_nets }
  set pad_slow [dict get $clock_route::pad slow]
  set pad_fast [dict get $clock_route::pad fast]
  set gain $clock_route::gain
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set groups [clock_groups_below [[$block findBTerm clk] getNet]]
  set latencies [clock_route::latencies $groups]
  set slow {}
  set fast {}
  dict for {name pair} $latencies {
    if {[lindex [dict get $groups $name] 0] eq "memory"} continue
    lappend slow [lindex $pair 0]
    lappend fast [lindex $pair 1]
  }
  set target_slow [clock_route::median $slow]
  set target_fast [clock_route::median $fast]
  utl::info FLW 956 "[dict size $groups] clock groups on the routed wires: SS [clock_route::spread $latencies 0],\
    FF [clock_route::spread $latencies 1]; register medians [format %.1f $target_slow] and\
    [format %.1f $target_fast] ps."
  set changed 0
  set added 0
  set removed 0
  set worst_after 0.0
  set serial 0
  set nets {}
  dict for {name group} $groups {
    lassign $group kind pins registers
    lassign [dict get $latencies $name] latency_slow latency_fast
    set off_slow [expr {$latency_slow - $target_slow}]
    set off_fast [expr {$latency_fast - $target_fast}]
    set now [expr {max(abs($off_slow), abs($off_fast))}]
    set best 0
    set best_off $now
    set chain {}
    if {$now > $window} {
      set chain [chain $pins]
      set fewest [expr {-[llength $chain]}]
      if {$kind eq "gate" && [llength $chain]} {
        set slack [expr {[get_property [get_pins [[[lindex $pins 0] getInst] getName]/ENA] slack_max] * 1.0}]
        set fewest [expr {-min([llength $chain], max(0, int(floor(($slack - $enable_margin) / $pad_slow))))}]
      }
      for {set k $fewest} {$k <= $most_added} {incr k} {
        set off [expr {max(abs($off_slow + $k * $pad_slow), abs($off_fast + $k * $pad_fast))}]
        if {$off < $best_off - 0.01} {
          set best $k
          set best_off $off
        }
      }
      if {$now - $best_off < $gain} {
        set best 0
        set best_off $now
      }
    }
    set worst_after [expr {max($worst_after, $best_off)}]
    if {$best == 0} continue
    incr changed
    if {$best < 0} {
      foreach inst [lrange $chain 0 [expr {-$best - 1}]] {
        lappend nets [[[$inst findITerm A] getNet] getName]
        remove_buffer $inst
        incr removed
      }
    } else {
      for {set i 0} {$i < $best} {incr i} {
        lappend nets [[[lindex $pins 0] getNet] getName]
        delay_loads $pins clk_eco_delay_$serial
        lappend nets clk_eco_delay_${serial}_clk
        incr serial
        incr added
      }
    }
  }
  utl::info FLW 957 "$changed clock groups changed: $added delay buffers added, $removed taken out; the worst\
    group is expected [format %.1f $worst_after] ps from a median."
  if {!$changed && ![llength $split_nets]} return
  set estimated [restore [concat $split_nets $nets]]
  utl::info FLW 958 "$estimated changed clock nets take the placement's estimate."
}

xfer_eco_clock::balance

# setup against the new clock
# The groups that move take their paths' setup with them: on xfer_final_25's routed database the split and
# the balance left -30.6 ps on scan enables that the flow's constraints leave free and -18.2 ps at
# u_message.g_slice[3].valid_q, and 16 threshold swaps of the same footprint, which move no wire, took the
# worst to +5.3 ps before the repairs below.
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
