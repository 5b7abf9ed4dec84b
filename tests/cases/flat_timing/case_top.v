// Flat timing case, top
module case_top (clk, data_in, data_out, spare_out);
  input clk;
  input data_in;
  output data_out;
  output spare_out;
  wire launch_n;
  wire east_1;
  wire east_2;
  wire east_3;
  wire east_4;
  wire block_a_out;
  wire west_1;
  wire west_2;
  wire block_b_out;
  wire capture_n;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(data_in), .QN(launch_n));
  BUFx2_ASAP7_75t_R east_buffer_1 (.A(launch_n), .Y(east_1));
  BUFx2_ASAP7_75t_R east_buffer_2 (.A(east_1), .Y(east_2));
  BUFx2_ASAP7_75t_R east_buffer_3 (.A(east_2), .Y(east_3));
  BUFx2_ASAP7_75t_R east_buffer_4 (.A(east_3), .Y(east_4));
  case_block u_block_a (.clk(clk), .data_in(east_4), .data_out(block_a_out));
  BUFx2_ASAP7_75t_R west_buffer_1 (.A(block_a_out), .Y(west_1));
  BUFx2_ASAP7_75t_R west_buffer_2 (.A(west_1), .Y(west_2));
  case_block u_block_b (.clk(clk), .data_in(west_2), .data_out(block_b_out));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(block_b_out), .QN(capture_n));
  INVx1_ASAP7_75t_R out_inverter (.A(capture_n), .Y(data_out));
  BUFx2_ASAP7_75t_R spare_buffer (.A(capture_n), .Y(spare_out));
endmodule
