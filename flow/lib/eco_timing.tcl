source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc

# constraints and extracted parasitics
# The routed database is timed as sign-off times it: the level's own constraints with their derates,
# propagated clocks and parasitics extracted from the wires, the same for both corners.
set ::clock_tree_built 1
read_sdc $::env(HN_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_pre_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_pre_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# threshold swaps on the failing paths
# A cell on a path that misses the setup margin takes the next faster threshold flavour, which has the
# same footprint and pins, so no cell moves and no wire changes. Hold buffers and cells that the flow
# may not use keep theirs, and so does a cell with less than 10 ps of hold slack at its outputs, since a
# swap takes about 3 to 6 ps from its delay. Each round times the design again and takes the paths
# that still miss.
proc faster_master {name} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $name]} {
      return [string range $name 0 end-[string length $slow]]$fast
    }
  }
  return ""
}
proc hold_slack {inst} {
  set slack 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set pin_slack [get_property $pin slack_min]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}
proc usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

set swaps 0
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)]
  if {![llength $ends]} break
  # The paths are read in full before any swap, since a swap times the design again and frees them.
  set candidates {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port]} {
        dict set candidates [get_full_name [$pin instance]] [$pin instance]
      }
    }
  }
  set before $swaps
  dict for {name inst} $candidates {
    if {[string match hold* $name]} continue
    set swap [faster_master [get_property $inst ref_name]]
    if {$swap eq "" || ![usable $swap] || [hold_slack $inst] < 10} continue
    set cells [get_lib_cells -quiet */$swap]
    if {![llength $cells]} continue
    replace_cell $inst [lindex $cells 0]
    incr swaps
  }
  utl::info FLW 970 "Round $round: [llength $ends] endpoints under the setup margin, $swaps swaps so far."
  if {$swaps == $before} break
}

report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 971 "$swaps cells took a faster threshold flavour."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
