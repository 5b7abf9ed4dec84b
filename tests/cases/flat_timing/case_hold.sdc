# Flat timing case, a hold margin that the block to block path misses

create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 150 [get_clocks clk]
set_input_delay -clock clk -max 0 [get_ports data_in]
set_input_delay -clock clk -min 200 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
set_load 5 [all_outputs]
