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

# The staging SRAMs have a typical view only, so they take 10%.
set memories [get_lib_cells */fakeram7_64x256]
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

# mesh port logic of the top
# Every port is registered inside hn_xfer, which keeps 30% of the period on its side of each path.
set inputs [get_ports {reset areset epoch nrq_* snp_valid snp_entry snp_tags snp_mask frs_valid frs_entry frs_tags lo_credit mrq_credit}]
set_input_delay {*}$outside -max 823 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {tok_* snp_credit frs_credit mrq_valid mrq_op mrq_entry mrq_addr mrq_tags mrq_mask cmp_* writes_pending ev_*}]
set_output_delay {*}$outside -max 823 $outputs
set_output_delay {*}$outside -min 0 $outputs

# slices
set inputs [get_ports {res_* msg_valid msg_kind msg_entry msg_victim msg_set msg_tag msg_tags msg_mask trk_credit}]
set_input_delay {*}$outside -max 823 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {msg_credit trk_valid trk_op trk_entry trk_set trk_tag trk_line trk_mask trk_tags}]
set_output_delay {*}$outside -max 823 $outputs
set_output_delay {*}$outside -min 0 $outputs

# lines from the L3 and to the mesh
set_input_delay {*}$outside -max 823 [get_ports rd_*]
set_input_delay {*}$outside -min 0 [get_ports rd_*]
set_output_delay {*}$outside -max 823 [get_ports {lo_valid lo_id lo_flit}]
set_output_delay {*}$outside -min 0 [get_ports {lo_valid lo_id lo_flit}]

# scan ports
# scan_out drives a top output with no register between, so it keeps what a bus between partitions keeps
# and leaves the rest to the top's wire to the west edge.
set_input_delay {*}$outside -max 470 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 823 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
