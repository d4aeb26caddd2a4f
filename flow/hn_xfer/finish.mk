# clock tree
export PRE_CTS_TCL = $(FLOW_LIB)/memory_clocks.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(LEVEL_DIR)/clock_gates.tcl
export HN_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5

# routing
# The flow's repairs after the global route end in incremental routes that stop on any cell over capacity
# (GRT-0232), so they are left out and the ECO stage mends timing on the routed database. The detailed route is bounded to its first
# pass, which took 1 h 48 min at the platform's capacities (xfer_final_2), so that a routed database and
# its GDS exist to judge.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 1
