source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set block [ord::get_db_block]

# constraints and extracted parasitics
# The routed database is timed as sign-off times it: the level's own constraints with their derates,
# propagated clocks and parasitics extracted from the wires, the same for both corners.
set ::clock_tree_built 1
read_sdc $::env(HN_SDC_FILE)
set_propagated_clock [all_clocks]

# global routes
# The resizer builds the trees of the nets that it changes from their global routes, so every net is
# routed globally first. The detailed wires stay as they are.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route
estimate_parasitics -global_routing
define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_and_read $::env(RESULTS_DIR)/5_route_pre_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# snapshot of cells and connections
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation]
}
proc net_pins {net} {
  lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# repair
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
# Setup is mended by sizing, threshold swaps and buffer removal. A clone split a net whose global route
# the resizer then could not rebuild (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# legalise only what changed
# Cells that the repair left alone are locked, so that the legaliser moves only new and resized cells and
# their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of changed nets
# A net loses its wire when any cell on it was added, resized or moved, or when its pins changed, as on
# a net split by a new buffer.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    dict set changed $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach term [$net getITerms] {
      if {[dict exists $changed [[$term getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 971 "[dict size $changed] cells added, resized or moved; $rerouted nets lose their wires."

# reroute
# The router keeps the wires that are left and follows the global routes, which the resizer kept up to
# date, for the rest.
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_and_read $::env(RESULTS_DIR)/5_route_eco.spef
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
