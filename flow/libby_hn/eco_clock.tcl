# the top's clock groups balanced again on the routed wires, in the routed ECO (flow/lib/eco_route.tcl)
# The tree stage balances the top's groups once, at SS on the placement's estimate (clock_balance.tcl).
# On top18 that left them 57 ps apart at FF already, and the global and detailed routes then moved single
# groups by up to 74 ps (runs/top_final.rst, 'top18's clock groups by stage'): sign-off read the port
# registers' clocks 79.2 ps from their mean at SS against 58.8 ps, and the write queue's shift links
# missed hold at FF by 52.3 ps between a late and an early group.
# Here every group's latency is measured at SS and FF on the routed database's extracted wires: a clock
# gate with its registers, an ungated register of a trunk tap or of aclk, or a partition with its
# registers, whose latency inside is the mean of its timing view's earliest and latest clock tree path at
# that corner. A group takes delay buffers (BUFx2) in front of its clock pin, or loses its own delay
# buffers of the tree stage (clk_delay_*), so that the larger of its two distances from the groups'
# medians is least; a delay buffer adds about 22 ps at SS and 11 ps at FF. Only groups more than
# eco_clock_window from a median are changed, and only for a gain of 6 ps or more. The changed nets are
# routed again with the ECO's other changes, and the hold and slew repairs after this time the new clock.

source $::env(FLOW_LIB)/clock_walk.tcl

namespace eval eco_clock {
  variable pad {slow 22.0 fast 11.0}
  variable gain 6.0
  variable window 20.0
  variable most_added 4
  # delay buffers are numbered across calls, since names must be new
  variable serial 0
}

# The latest rising arrival at a pin at one corner, in ps.
proc eco_clock::arrival {pin corner} {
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
    utl::error FLW 950 "$name has no propagated clock arrival at the $corner corner."
  }
  expr {$latest * 1e12}
}

# A partition's latency inside at a corner: the mean of its view's earliest and latest clock tree path.
proc eco_clock::internal {master corner} {
  set view [expr {$corner eq "slow" ? "slow" : "fast"}]
  set libs [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]
  set path [lsearch -inline $libs */${master}_$view.lib]
  if {$path eq ""} { utl::error FLW 951 "No $view timing view of $master." }
  set file [open $path]
  set text [read $file]
  close $file
  set total 0.0
  foreach side {min max} {
    if {![regexp "${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"" \
      $text -> value]} {
      utl::error FLW 952 "$path has no $side clock tree path at its clock pin."
    }
    set total [expr {$total + $value}]
  }
  expr {$total / 2}
}

# groups, as the tree stage forms them: name -> {pin registers partition_master}
proc eco_clock::groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set groups [$inst getName] [list [$inst findITerm clk] {} [$master getName]]
    } elseif {[string match ICG* [$master getName]]} {
      set registers [registers_below [[$inst findITerm GCLK] getNet]]
      if {[llength $registers]} { dict set groups [$inst getName] [list [$inst findITerm CLK] $registers {}] }
    }
  }
  set aclk [[[$block findBTerm aclk] getNet] getName]
  foreach net [$block getNets] {
    if {![string match clk_tap_*_clk [$net getName]] && [$net getName] ne $aclk} continue
    foreach pin [registers_below $net] {
      dict set groups [[$pin getInst] getName] [list $pin [list $pin] {}]
    }
  }
  return $groups
}

proc eco_clock::latency {group corner} {
  lassign $group pin registers master
  if {$master ne ""} { return [expr {[arrival $pin $corner] + [internal $master $corner]}] }
  set total 0.0
  foreach register $registers { set total [expr {$total + [arrival $register $corner]}] }
  expr {$total / [llength $registers]}
}

# A group's own delay buffers of the tree stage, nearest its pin first.
proc eco_clock::pads {pin} {
  set found {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clk_delay_* [$inst getName]]} break
    if {[llength [$net getITerms]] != 2} break
    lappend found $inst
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

proc eco_clock::median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

proc eco_clock::balance {} {
  variable pad
  variable gain
  variable window
  variable most_added
  variable serial
  sta::worst_slack_cmd max
  set groups [groups]
  set latencies {}
  dict for {name group} $groups {
    dict set latencies $name [list [latency $group slow] [latency $group fast]]
  }
  set slow [lmap pair [dict values $latencies] { lindex $pair 0 }]
  set fast [lmap pair [dict values $latencies] { lindex $pair 1 }]
  set target_slow [median $slow]
  set target_fast [median $fast]
  set slow [lsort -real $slow]
  set fast [lsort -real $fast]
  utl::info FLW 953 "[dict size $groups] clock groups on the routed wires: SS [format %.1f [lindex $slow 0]] to\
    [format %.1f [lindex $slow end]] ps, FF [format %.1f [lindex $fast 0]] to [format %.1f [lindex $fast end]] ps;\
    medians [format %.1f $target_slow] and [format %.1f $target_fast] ps."
  set pad_slow [dict get $pad slow]
  set pad_fast [dict get $pad fast]
  set changed 0
  set added 0
  set removed 0
  set worst_after 0.0
  set nets {}
  dict for {name group} $groups {
    lassign [dict get $latencies $name] latency_slow latency_fast
    set off_slow [expr {$latency_slow - $target_slow}]
    set off_fast [expr {$latency_fast - $target_fast}]
    set now [expr {max(abs($off_slow), abs($off_fast))}]
    set best 0
    set best_off $now
    if {$now > $window} {
      set chain [pads [lindex $group 0]]
      for {set k [expr {-[llength $chain]}]} {$k <= $most_added} {incr k} {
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
        lappend nets [[[lindex $group 0] getNet] getName]
        delay_loads [list [lindex $group 0]] clk_eco_delay_$serial
        lappend nets clk_eco_delay_${serial}_clk
        incr serial
        incr added
      }
    }
  }
  utl::info FLW 954 "$changed clock groups changed: $added delay buffers added, $removed taken out; the worst\
    group is expected [format %.1f $worst_after] ps from a median."
  if {!$changed} return
  # The edits are made on the database directly, which leaves the timer's parasitics of the changed nets
  # invalid while the extraction is loaded, and the repairs after this then refuse to start (EST-0104, on
  # top25's routed database). The parasitics are set up again in the order of eco_load.tcl, the
  # placement's estimate and then the extraction, and the changed nets, whose extraction names pins that
  # they no longer have, take the estimate. The constraints come after, as there.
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
  utl::info FLW 955 "$estimated changed clock nets take the placement's estimate."
}

eco_clock::balance
