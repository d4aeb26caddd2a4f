# clock tree
export PRE_CTS_TCL = $(FLOW_LIB)/memory_clocks.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export HN_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_margins.tcl
