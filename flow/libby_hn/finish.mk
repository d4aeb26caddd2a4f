# clock tree
# The top holds no SRAMs. clock_trunk.tcl lays clk's trunk from the corner pin, puts the clock gates on its
# taps and the partitions on branches of their own, and names the nets that the tree builder builds.
# clock_balance.tcl then delays every gated tree and partition to the latest one.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(LEVEL_DIR)/clock_balance.tcl
export HN_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# With the chains in clock order, most hold repairs at the top are short shift links inside one leaf and
# the input ports' first registers, each a few ps short of the margin. 15 ps took 10,294 buffers (run
# top_cts_3). The partitions' 5 ps left +0.8 ps at sign-off, and 3 ps more was meant to cover the top's
# longer wires. top13 ended its global route at +8.0 ps of hold and sign-off read -24.5 ps at FF, 27 ps of
# it from clock wire on M2 and M3 (route_layers.tcl now keeps clock nets on M4 and above); the other
# 6 ps came from the extraction of the data and clock wires, and the margin takes 4 ps of them.
export HOLD_SLACK_MARGIN = 12

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
