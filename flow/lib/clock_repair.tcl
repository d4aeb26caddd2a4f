# timing repair against the built tree
# Port budgets count from the registers' mean clock arrival, so the constraints are read again now.
# The scan chains are put in clock order first, which leaves the hold repair few shift paths to pad.
# Its buffer limit stays at 40% of the instances, above the resizer's default of a fifth, so that a
# placement whose chains still cross many gate branches is repaired rather than stopped.
set ::clock_tree_built 1
read_sdc $::env(HN_SDC_FILE)
estimate_parasitics -placement
source $::env(FLOW_LIB)/clock_scan_order.tcl
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
