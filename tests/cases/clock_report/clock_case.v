// Clock report case
module clock_case (clk, aux_clk, enable, scan_en, data_in, data_out);
  input clk;
  input aux_clk;
  input enable;
  input scan_en;
  input data_in;
  output data_out;
  wire clk_root;
  wire clk_left;
  wire clk_right;
  wire gated_clk;
  wire free_0_n;
  wire free_1_n;
  wire gated_0_n;
  wire gated_1_n;
  wire gated_2_n;
  wire gated_3_n;

  BUFx4_ASAP7_75t_R root_buffer (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R left_buffer (.A(clk_root), .Y(clk_left));
  BUFx2_ASAP7_75t_R right_buffer (.A(clk_root), .Y(clk_right));
  ICGx2_ASAP7_75t_R gate (.CLK(clk_right), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R free_0 (.CLK(clk_left), .D(data_in), .QN(free_0_n));
  DFFHQNx1_ASAP7_75t_R free_1 (.CLK(clk_left), .D(free_0_n), .QN(free_1_n));
  DFFHQNx1_ASAP7_75t_R gated_0 (.CLK(gated_clk), .D(free_1_n), .QN(gated_0_n));
  DFFHQNx1_ASAP7_75t_R gated_1 (.CLK(gated_clk), .D(gated_0_n), .QN(gated_1_n));
  DFFHQNx1_ASAP7_75t_R gated_2 (.CLK(gated_clk), .D(gated_1_n), .QN(gated_2_n));
  DFFHQNx1_ASAP7_75t_R gated_3 (.CLK(gated_clk), .D(gated_2_n), .QN(gated_3_n));
  INVx1_ASAP7_75t_R out_inverter (.A(gated_3_n), .Y(data_out));
endmodule
