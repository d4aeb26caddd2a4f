create_clock -name clk -period 100 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

set_timing_derate -early 0.98 -cell_delay
set_timing_derate -late 1.02 -cell_delay
set_timing_derate -early 0.98 -net_delay
set_timing_derate -late 1.02 -net_delay

set_input_delay -clock clk 20 [get_ports data_in]
set_output_delay -clock clk 20 [get_ports data_out]
