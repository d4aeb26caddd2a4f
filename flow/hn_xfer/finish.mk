# clock tree
export PRE_CTS_TCL = $(FLOW_LIB)/clock_root.tcl
# Only the strongest clock buffer is offered: the tree builder's BUFx8 stages took 40 to 49 ps against
# 28 ps for a BUFx12f on the same nets. The balanced latency went from 385.5 to 350.2 ps (xfer_cts_5, xfer_cts_6).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(LEVEL_DIR)/clock_gates.tcl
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
