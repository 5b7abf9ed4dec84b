// Flat netlist case, top
module case_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire launch_n;
  wire east;
  wire block_a_out;
  wire block_b_out;
  wire capture_n;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(data_in), .QN(launch_n));
  BUFx2_ASAP7_75t_R east_buffer (.A(launch_n), .Y(east));
  case_block u_block_a (.clk(clk), .data_in(east), .data_out(block_a_out));
  case_block u_block_b (.clk(clk), .data_in(block_a_out), .data_out(block_b_out));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(block_b_out), .QN(capture_n));
  INVx1_ASAP7_75t_R out_inverter (.A(capture_n), .Y(data_out));
endmodule
