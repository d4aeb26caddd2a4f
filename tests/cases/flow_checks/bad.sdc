create_clock -name clk -period 1176 [get_ports clk]
set_input_delay -clock clk 823 [all_inputs -no_clocks]
set_output_delay -clock clk 823 [get_ports {lkp_credit wrm_credit trk_credit}]

# a port of an older interface, removed since
set_false_path -from [get_ports lookup_valid]
