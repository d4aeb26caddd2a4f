source /opt/signoff/sdc.tcl

# clocks
# Both clocks shift at 10 ns with rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 35 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk aclk}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan
# Scan shift holds the scan enable high, so every register takes its SI.
set_case_analysis 1 [get_ports scan_en]

# hn_xfer's constant output
# The tracker sends the slices only the fill and merge codes, 0 and 1, so hn_xfer drives trk_op[1] from a
# tie cell and its timing view gives that pin no arc. Read by their views, the slices' trk_op[1] inputs
# would be unconstrained endpoints, so the constant is stated here; read flat, the tie cell itself holds it.
foreach slice [get_cells u_slice*] {
  if {![get_property $slice is_hierarchical]} {
    set_case_analysis 0 [get_pins "[get_full_name $slice]/trk_op\[1\]"]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# clk: mesh port, L3 port, reset and scan ports
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {mesh_* l3_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports -filter "direction == output" {mesh_* l3_* scan_out*}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# aclk: control port and its reset
set outside [at_mean_arrival aclk]
set inputs [get_ports -filter "direction == input" {ctl_* aresetn}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports -filter "direction == output" ctl_*]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
