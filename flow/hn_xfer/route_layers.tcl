# layer capacities for the global route
# The platform derates every layer by 25%. At that setting hn_xfer routed globally without overflow and the
# detailed router's first pass still left about 46,000 violations, two thirds of them on M2 and M3, where
# the cells' pins are reached, while M4 and M5 were under half full. The capacity is therefore moved up:
# M2 and M3 are derated further and M4 and M5 less. Derating M2 and M3 alone, to 55% and 45%, left 6,800
# cells over capacity (run xfer_grt_a).
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10

# The global route must end without a cell over capacity. Allowed to end with some at the staging memories'
# read data pins, the whole routes of xfer_final_8 laid other nets long around them, and its detailed route
# left a short at one of those pins. With the memories on opposite edges no cell is over capacity
# (xfer_pinface_2).
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"

# The antenna repair after it is left out as well: the kit has no diode cell (GRT-0246), it found no
# violation, and the routes were gone after it (EST-0005, xfer_final_5).
set ::env(SKIP_ANTENNA_REPAIR) 1

# The repairs after the global route, and the repair 20% under the slew limits
# With the repairs after the global route left out (xfer_final_7), sign-off read 235 pins over the slew limit
# (worst 724 ps) and setup -35.1 ps on long nets that the placement's estimate had not shown. The repairs run,
# and they aim 20% under the limits, as in the tag slice.
# Each repair is followed by the flow's own incremental global route. While both staging memories stood in
# one column, those routes stopped on the cells over capacity at their read data pins, and whole routes
# replaced them (route_reroute.tcl, which the top still sources). With the memories on opposite edges every
# route ends without overflow, and a whole route would lay the clock tree's nets anew after the clock
# groups are balanced on them (route_clock_groups.tcl).
# xfer_final_14 left 12 loads of one net over the limit: the route's estimate gave the far load of net9282
# (place9283, a BUFx8 driving 28 pins over 54 um) 242 ps at SS with 27.4 fF of wire, under the repair's
# 256 ps, and sign-off's extraction of the detailed route 366 ps with 34.7 fF. The repair here therefore aims
# 30% under the limits.
set ::env(SLEW_MARGIN) 30

# no buffer removal in the timing repair
# The slew repair comes before the timing repair, and nothing checks slew after it. In xfer_final_17 the
# timing repair took out load_slew12451 (a BUFx24 driving 63 scan enable pins, put in by the placement's
# slew repair) on a setup path from scan_en, which the flow leaves free, and hung its loads on
# load_slew12452: 80 pins over 45 x 54 um behind one BUFx16f, whose far pins read 508 ps at SS on the
# route's estimate and 511 ps at sign-off (62 pins over the 320 ps limit).
set ::env(SKIP_BUFFER_REMOVAL) 1
source $::env(FLOW_LIB)/route_clock_groups.tcl

# clock nets without the double-spacing rule
# The tree builder gives the root nets of every tree a non-default rule. The global router then counted the
# tracker entries' gated roots at about 200 tracks in a 15-track cell.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
