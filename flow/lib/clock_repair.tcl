# timing repair against the built tree
# Port budgets count from the registers' mean clock arrival, so the constraints are read again now.
# Hold repair of the scan shift paths takes about one buffer for every second flop, more than the
# resizer's default limit of a fifth of the instances leaves once the SRAM inputs are served.
set ::clock_tree_built 1
read_sdc $::env(HN_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
