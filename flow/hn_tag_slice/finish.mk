# clock tree
export PRE_CTS_TCL = $(FLOW_LIB)/clock_root.tcl
# Only the strongest clock buffer is offered: the tree builder's BUFx8 stages took 40 to 49 ps against
# 28 ps for a BUFx12f on the same nets. The balanced latency went from 344.8 to 312.5 ps (slice_cts_7, slice_cts_8).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export HN_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_margins.tcl
