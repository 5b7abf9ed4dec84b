# Clock report case with a clock that reaches no register

create_clock -name clk -period 943 [get_ports clk]
create_clock -name orphan -period 943 [get_ports aux_clk]
set_input_delay -clock clk 0 [get_ports {enable scan_en data_in}]
set_output_delay -clock clk 0 [get_ports data_out]
