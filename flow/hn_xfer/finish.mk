# clock tree
export PRE_CTS_TCL = $(FLOW_LIB)/clock_root.tcl
# Only the strongest clock buffer is offered: the tree builder's BUFx8 stages took 40 to 49 ps against
# 28 ps for a BUFx12f on the same nets. The balanced latency went from 385.5 to 350.2 ps (xfer_cts_5, xfer_cts_6).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(LEVEL_DIR)/clock_gates.tcl
# A leaf buffer more than 4 um from the centre of its registers' box moves there (clock_leaves.tcl). At
# 10 um, sign-off of xfer_final_17 read 64.1 ps of clock slew at TT on u_request.g_slice[0].g_victim[1].tags[62]
# behind a BUFx12f whose own output slew was 21.0 ps: it stood 8 um below the middle of its 19 registers'
# 18 x 18 um box, and 55 um of the net's 75 um lay on M2 and M3. The global router keeps only the tree's
# inner nets to the clock layers; a net that clocks registers is routed as a signal net.
export CLOCK_LEAF_OFFSET = 4
export HN_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5

# routing
# The flow's repairs after the global route end in incremental routes that stop on any cell over capacity
# (GRT-0232), so whole global routes replace them (route_layers.tcl); the tree stage repairs slew with a
# margin as well, and the ECO stage mends timing on the routed database. Two passes of the detailed route
# left 6,310 violations and 281 shorts (xfer_final_6), so it now runs on to 31 passes, which bounds its
# time should it stop converging.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
export DETAILED_ROUTE_END_ITERATION = 30
