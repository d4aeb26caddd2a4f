source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc

# parasitics of the routed wires
# Extraction drops the wires' patches from the database, so it runs in a session of its own that writes
# only the SPEF, and the ECO itself works on the database as it was routed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_pre_eco.spef
