# whole global routes in place of the incremental ones
# The global route stage repairs slew, capacitance and timing on the global route's parasitics, and each
# repair is followed by an incremental global route of the nets it changed. Those incremental routes fail
# on this design's levels:
# - hn_xfer: its global route ends with a few cells over capacity at the staging memory's read data pins,
#   which stand inside the macro's blocked cells and which the detailed router reaches. An incremental route
#   stops on any such cell (GRT-0232, run xfer_final_3), and given the allowance to end with them it drops
#   the routes, so the parasitics after it are refused (EST-0005, xfer_final_4).
# - libby_hn: the incremental route after the timing repair of top14 was still in its maze routing after
#   1 h 40 min, where the whole global route before it had taken under half an hour.
# So a level that sources this file routes every net again, with the level's own global route arguments,
# wherever the flow ends an incremental route, if the design changed since the last whole route: the cells'
# masters, places and orientations and every pin's net are compared. The whole route is bounded by the
# arguments' congestion iterations, and it writes the guides that the detailed route reads.

proc hn_route_signature {} {
  set items {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend items [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend items [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
  }
  return [join $items]
}

# A whole route after a repair lays many nets anew, and some come out longer than before: after the timing
# repair's route of xfer_final_8 the global route's parasitics read 88 pins over the slew limit (worst
# 704 ps), which no repair followed, and the extracted wires of its detailed route read 141. A repair of
# the design found 97 such nets at the stage's margin and buffered them all. So each whole route that ends
# an incremental one is followed by up to two rounds of design repair and whole route, while any pin is
# over its slew or capacitance limit on the global route's parasitics.
set ::hn_route_rounds 2

proc hn_route_whole {args} {
  hn_global_route_whole {*}$args
  set ::hn_route_routed [hn_route_signature]
}

if {[info commands hn_global_route_whole] eq ""} {
  rename global_route hn_global_route_whole
  proc global_route {args} {
    if {"-start_incremental" in $args} {
      utl::info FLW 981 "Incremental global route replaced: the design is compared with the last whole route when it ends."
      return
    }
    if {"-end_incremental" ni $args} {
      hn_route_whole {*}$args
      return
    }
    if {![info exists ::hn_route_routed]} {
      utl::error FLW 982 "An incremental global route ends before any whole global route."
    }
    if {[hn_route_signature] eq $::hn_route_routed} {
      utl::info FLW 983 "Design unchanged since the last whole global route: no route."
      return
    }
    utl::info FLW 984 "Design changed since the last whole global route: every net is routed again."
    set args [concat [lsearch -all -inline -not -exact $args -end_incremental] $::env(GLOBAL_ROUTE_ARGS)]
    hn_route_whole {*}$args
    for {set round 1} {$round <= $::hn_route_rounds} {incr round} {
      estimate_parasitics -global_routing
      set slews [sta::max_slew_violation_count]
      set caps [sta::max_capacitance_violation_count]
      utl::info FLW 985 "After the whole route: $slews pins over the slew limit, $caps over the capacitance limit."
      if {$slews + $caps == 0} {
        break
      }
      utl::info FLW 986 "Design repair and whole route, round $round of $::hn_route_rounds."
      repair_design_helper
      detailed_placement
      hn_route_whole {*}$args
    }
    if {$round > $::hn_route_rounds} {
      estimate_parasitics -global_routing
      utl::info FLW 985 "After the last round: [sta::max_slew_violation_count] pins over the slew limit,\
        [sta::max_capacitance_violation_count] over the capacitance limit."
    }
  }
}
