// SLVT over the limit once taps, fill and decaps are left out
// Three SLVT cells of ten standard cells give 30%. Counting the seven physical-only cells too would give 17.6%,
// and counting the lane module once instead of twice would give 25%.
module lane (a, b, y);
  input a;
  input b;
  output y;
  wire n;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_R u_inv (.A(n), .Y(y));
endmodule

module slvt_over_limit (clk, a, b, y);
  input clk;
  input a;
  input b;
  output [1:0] y;
  wire [3:0] n;
  lane u_lane_0 (.a(a), .b(b), .y(n[0]));
  lane u_lane_1 (.a(b), .b(a), .y(n[1]));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(n[0]), .QN(n[2]));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(n[1]), .QN(n[3]));
  INVx2_ASAP7_75t_SL u_out_0 (.A(n[2]), .Y(y[0]));
  INVx2_ASAP7_75t_L u_out_1 (.A(n[3]), .Y(y[1]));
  BUFx2_ASAP7_75t_R u_spare_0 (.A(a), .Y());
  BUFx2_ASAP7_75t_R u_spare_1 (.A(b), .Y());
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TAPCELL_ASAP7_75t_L u_tap_1 ();
  TAPCELL_ASAP7_75t_L u_tap_2 ();
  TAPCELL_ASAP7_75t_L u_tap_3 ();
  FILLERxp5_ASAP7_75t_R u_fill_0 ();
  FILLER_ASAP7_75t_R u_fill_1 ();
  DECAPx2_ASAP7_75t_R u_decap_0 ();
  fakeram_256x128 u_macro ();
endmodule
