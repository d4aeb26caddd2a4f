source /opt/signoff/sdc.tcl

# clocks
# aclk is divided from clk outside the agent with rising edges aligned, so paths between the two clocks
# are timed as synchronous, against one clk period.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name aclk -period 2352 [get_ports aclk]
set_clock_uncertainty -setup 35 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk aclk}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan
# Functional mode holds the scan enable low. The flow leaves it free so that shift paths are repaired too.
# The enable changes only between scan operations, with the clocks at 10 ns or stopped, and no sign-off mode
# times a change of it, so the flow gives it four cycles of clk and two of aclk rather than buffer it across
# the die and into every partition within one. The scan shift bench asserts that every change leads the next
# rising clk edge by those four periods less the pin's input delay, which is what these limits assume.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 3 -hold -end -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks aclk]
  set_multicycle_path 1 -hold -end -from [get_ports scan_en] -to [get_clocks aclk]
}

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

# clk: mesh port
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" mesh_*]
set_input_delay {*}$outside -max 470 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports -filter "direction == output" mesh_*]
set_output_delay {*}$outside -max 470 $outputs
set_output_delay {*}$outside -min 0 $outputs

# clk: L3 port
set inputs [get_ports -filter "direction == input" l3_*]
set_input_delay {*}$outside -max 530 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports -filter "direction == output" l3_*]
set_output_delay {*}$outside -max 530 $outputs
set_output_delay {*}$outside -min 0 $outputs

# clk: reset and scan ports
# The scan ports of the aclk chain are counted against clk, the faster of the two clocks.
set inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 470.4 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 470.4 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# aclk: control port and its reset
set outside [at_mean_arrival aclk]
set inputs [get_ports -filter "direction == input" ctl_*]
set_input_delay {*}$outside -max 1180 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports -filter "direction == output" ctl_*]
set_output_delay {*}$outside -max 1180 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$outside -max 940.8 [get_ports aresetn]
set_input_delay {*}$outside -min 0 [get_ports aresetn]
