source $::env(FLOW_LIB)/clock_attach.tcl
source $::env(FLOW_LIB)/clock_groups.tcl
source $::env(FLOW_LIB)/clock_repair.tcl
