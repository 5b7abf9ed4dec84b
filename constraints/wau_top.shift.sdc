# Top constraints, scan shift mode

# Scan clock on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the chains in shift
# Shift mode is defined by scan_en at 1, which selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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
# The functional split is kept as shares of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]
set core_inputs [get_ports {token_valid token_key* token_value* token_x* token_y* token_last token_present \
  query_valid query_data* query_x* query_y* query_dilation* query_tag* query_last query_present result_ready}]
set core_outputs [get_ports {token_ready query_ready result_valid result_data* result_tag* result_empty}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid \
  axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* \
  axi_rresp*}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$config_outside -max 5000 $axi_inputs
set_input_delay {*}$config_outside -min 0 $axi_inputs
set_output_delay {*}$config_outside -max 5000 $axi_outputs
set_output_delay {*}$config_outside -min 0 $axi_outputs
set_input_delay {*}$core_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# rst_n and cfg_rst_n are asynchronous at the pins and each enters a two-stage synchronizer. The input delays
# only name the clock that samples each reset, and the bound of one shift clock period from the pin takes the
# place of a budget, with no hold check. The delays count from the clock edge, not from the registers' mean
# arrival, because the bound ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
