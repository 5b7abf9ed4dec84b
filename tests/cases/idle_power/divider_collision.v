// Flat names that meet after renaming
module wau_partition (clk, result_valid);
 input clk;
 output result_valid;
 wire \u_slice/_0565_ ;
 wire \u_slice._0565_ ;

 BUFx2_ASAP7_75t_R \clkbuf_0_u_slice/_0565_  (.A(clk), .Y(\u_slice/_0565_ ));
 INVx1_ASAP7_75t_R \u_slice/_1200_  (.A(\u_slice/_0565_ ), .Y(\u_slice._0565_ ));
 BUFx2_ASAP7_75t_R \u_slice.result_buffer  (.A(\u_slice._0565_ ), .Y(result_valid));
endmodule
