# Flat netlist case, top constraints with a period that the path misses

create_clock -name clk -period 150 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_input_delay -clock clk -max 0 [get_ports data_in]
set_input_delay -clock clk -min 60 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
set_load 5 [all_outputs]
