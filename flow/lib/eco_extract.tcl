source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc

# parasitics of the routed wires
# Extraction drops the wires' patches from the database, so it runs in a session of its own that writes
# only the SPEF, and the ECO itself works on the database as it was routed.
# The technology LEF gives the cut layers no resistance, so the extraction would take every via as a short.
# The platform's wire model (setRC.tcl) gives each cut its resistance in kilo-ohms, and the cut layers take
# those values here. Without them, xfer_final_18's ECO read setup +15.3 ps at u_sender.credit_q[1] where
# sign-off read -8.9 ps, and hold misses of -2.4 ps at FF went unseen.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilo_ohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $rc_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_pre_eco.spef
