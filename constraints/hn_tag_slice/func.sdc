source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take 10%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# scan
# Functional mode holds the scan enable low. The flow leaves it free so that shift paths are repaired too.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# top and hn_xfer interfaces
# Every port is registered inside the slice, which keeps 30% of the period on its side of each path.
set inputs [get_ports -filter "direction == input" {reset flush_start lkp_* wrm_* trk_* msg_credit}]
set_input_delay {*}$outside -max 823 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports -filter "direction == output" {lkp_credit wrm_credit trk_credit res_* msg_* flush_busy init_busy}]
set_output_delay {*}$outside -max 823 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan ports
# scan_out drives a top output with no register between, so it keeps what a bus between partitions keeps
# and leaves the rest to the top's wire to the west edge.
set_input_delay {*}$outside -max 470 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 823 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
