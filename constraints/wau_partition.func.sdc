# Partition constraints, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan chains off
# Functional mode is defined by scan_en at 0, which selects the functional input of every scan flip-flop.
set_case_analysis 0 [get_ports scan_en]

# Derates
# The memories have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port electrical environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets
# Every port except clk, scan_en, scan_in and scan_out is registered in the partition and faces a register in
# the spine. Each such path has 943 ps less 30 ps of uncertainty, split at the partition pin. Outside are the
# spine register's clock to output (about 50 ps at SS) and up to 100 um of buffered spine wire, and ahead of
# the crossbar registers also the eight-way bank select. Inside is the wire from the spine edge to a port
# register, which may sit beside the macro columns 100 um away. Inputs get 377 ps (40%) outside and outputs
# 472 ps (50%), leaving 536 ps and 441 ps inside. scan_en comes from the south edge of the top, where its own
# budget is 189 ps and about 300 um of wire follow, so it gets 472 ps outside, as do the scan inputs and
# outputs, which meet lockup latches in the spine.
# Hold budgets are 0, which assumes a spine register clocked at the partition's mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Bank ports
set bank_inputs [get_ports {bank_address* bank_chip_enable* bank_write_enable* bank_write_data*}]
set_input_delay {*}$outside -max 377 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max 472 [get_ports bank_read_data*]
set_output_delay {*}$outside -min 0 [get_ports bank_read_data*]

# Slice ports
set slice_inputs [get_ports slice_*]
set_input_delay {*}$outside -max 377 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs

# Result link
set_output_delay {*}$outside -max 472 [get_ports {result_valid result_data* result_tag* result_empty}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid result_data* result_tag* result_empty}]
set_input_delay {*}$outside -max 377 [get_ports result_credit]
set_input_delay {*}$outside -min 0 [get_ports result_credit]

# Reset and clock enables
set control_inputs [get_ports {rst_n bank_clock_enable slice_clock_enable}]
set_input_delay {*}$outside -max 377 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Scan ports
set_input_delay {*}$outside -max 472 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 472 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
