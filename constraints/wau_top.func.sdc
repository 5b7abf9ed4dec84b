# Top constraints, functional mode

# Clocks
# cfg_clk is clk divided by two outside the block, so its rising edges fall on every other clk edge. Both start
# at time zero and are timed together.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name cfg_clk -period 1886 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan chains off
# Functional mode is defined by scan_en at 0, which selects the functional input of every scan flip-flop.
set_case_analysis 0 [get_ports scan_en]

# Derates
# The bitmap memory has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port electrical environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# Token link
set token_inputs [get_ports {token_valid token_key* token_value* token_x* token_y* token_last token_present}]
set_input_delay {*}$core_outside -max 377 $token_inputs
set_input_delay {*}$core_outside -min 0 $token_inputs

# Query link
set query_inputs [get_ports {query_valid query_data* query_x* query_y* query_dilation* query_tag* query_last \
  query_present}]
set_input_delay {*}$core_outside -max 377 $query_inputs
set_input_delay {*}$core_outside -min 0 $query_inputs

# Ready outputs
# The ready outputs go to the same neighbour as the result port and get its budget.
set_output_delay {*}$core_outside -max 472 [get_ports {token_ready query_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {token_ready query_ready}]

# Result link
set result_outputs [get_ports {result_valid result_data* result_tag* result_empty}]
set_output_delay {*}$core_outside -max 472 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 377 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]

# AXI4-Lite slave
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid \
  axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* \
  axi_rresp*}]
set_input_delay {*}$config_outside -max 943 $axi_inputs
set_input_delay {*}$config_outside -min 0 $axi_inputs
set_output_delay {*}$config_outside -max 943 $axi_outputs
set_output_delay {*}$config_outside -min 0 $axi_outputs

# Scan ports
# scan_en crosses the top unregistered to the partitions, which expect it 472 ps after the clock. Outside the
# block it gets 189 ps, which leaves about 280 ps for the route from the south edge. The scan inputs and outputs
# meet spine scan flip-flops and get the same.
set_input_delay {*}$core_outside -max 189 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 189 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# rst_n and cfg_rst_n are asynchronous at the pins and each enters a two-stage synchronizer. The input delays
# only name the clock that samples each reset, and the bound of one core clock period from the pin takes the
# place of a budget, with no hold check. The delays count from the clock edge, not from the registers' mean
# arrival, because the bound ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
