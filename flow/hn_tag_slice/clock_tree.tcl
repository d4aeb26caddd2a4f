source $::env(FLOW_LIB)/clock_attach.tcl
source $::env(LEVEL_DIR)/clock_gate_lift.tcl
source $::env(FLOW_LIB)/clock_repair.tcl
