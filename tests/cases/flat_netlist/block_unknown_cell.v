// Flat netlist case, partition with a cell that the kit does not have
module case_block (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire data_buffered;
  wire state_n;

  BUFx2_ASAP7_75t_Q in_buffer (.A(data_in), .Y(data_buffered));
  DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(data_buffered), .QN(state_n));
  INVx1_ASAP7_75t_R out_inverter (.A(state_n), .Y(data_out));
endmodule
