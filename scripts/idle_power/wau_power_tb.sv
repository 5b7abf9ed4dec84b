// Workload run with an activity dump
module wau_power_tb;

  wau_tb bench ();

  real end_ns;
  string activity_file;

  // Dump the design from time zero and end the run at the given time
  // Without a file the run goes on to the bench's own end.
  initial begin
    if ($value$plusargs("activity_file=%s", activity_file) && $value$plusargs("activity_end_ns=%f", end_ns)) begin
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(end_ns * 1ns);
      $display("power: activity to %0.3f ns written to %s", $realtime / 1ns, activity_file);
      $finish;
    end
  end

  // Write the clock's own value back at each falling edge
  // The trace of Verilator 5.046 leaves out a change that the last statement of a loop makes after a delay,
  // as the bench's clock generator does at each falling edge. Writing the clock here marks that edge again.
  always @(negedge bench.clk) begin
    bench.clk = 1'b0;
  end

endmodule
