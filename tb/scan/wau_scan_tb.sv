// Scan shift testbench
`timescale 1ns/1ps
module wau_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif
  localparam int HEADER = 16;
  localparam int MARGIN = 64;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // The clock ports both get the scan clock in phase, and every other input is held at 0.
`ifdef SCAN_TOP
  wau_top u_dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .cfg_clk        (clk),
    .cfg_rst_n      (1'b0),
    .token_valid    (1'b0),
    .token_ready    (),
    .token_key      ('0),
    .token_value    ('0),
    .token_x        ('0),
    .token_y        ('0),
    .token_last     (1'b0),
    .token_present  (1'b0),
    .query_valid    (1'b0),
    .query_ready    (),
    .query_data     ('0),
    .query_x        ('0),
    .query_y        ('0),
    .query_dilation ('0),
    .query_tag      ('0),
    .query_last     (1'b0),
    .query_present  (1'b0),
    .result_valid   (),
    .result_ready   (1'b0),
    .result_data    (),
    .result_tag     (),
    .result_empty   (),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     ('0),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  wau_partition u_dut (
    .clk                (clk),
    .rst_n              (1'b0),
    .bank_clock_enable  (1'b0),
    .slice_clock_enable (1'b0),
    .bank_address       ('0),
    .bank_chip_enable   ('0),
    .bank_write_enable  ('0),
    .bank_write_data    ('0),
    .bank_read_data     (),
    .slice_valid        (1'b0),
    .slice_last         (1'b0),
    .slice_key          ('0),
    .slice_value        ('0),
    .slice_query_valid  (1'b0),
    .slice_query        ('0),
    .slice_query_tag    ('0),
    .slice_query_scale  ('0),
    .result_valid       (),
    .result_data        (),
    .result_tag         (),
    .result_empty       (),
    .result_credit      (1'b0),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`endif

  // Chain descriptions
  int chain_count;
  int input_index [CHAINS];
  int output_index [CHAINS];
  int expected_length [CHAINS];
  int expected_inversions [CHAINS];
  string label [CHAINS];

  // Shifted and observed bits, one word a cycle
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  int cycles;

  // Give each chain a marker, its own number and then 0011 at its own phase
  // The run 111 of the marker occurs nowhere else in the sequence, so only one delay can match the whole window,
  // and the coded number names the chain that the data came from.
  function automatic logic pattern(int chain, int cycle);
    int position;
    logic value;
    if (cycle < 4) begin
      return cycle != 3;
    end
    if (cycle < HEADER) begin
      position = (cycle - 4) / 2;
      value = chain[5 - position];
      return (cycle % 2 == 0) ? value : !value;
    end
    return 1'(((cycle - HEADER + chain) / 2) % 2);
  endfunction

  // Name a polarity
  function automatic string polarity(logic inverted);
    return inverted ? "inverting" : "non-inverting";
  endfunction

  // Check whether an output repeats one input from a delay on, to the end of the run
  function automatic bit repeats(int out_bit, int in_bit, int delay, logic invert);
    for (int t = delay; t < cycles; t++) begin
      if (seen[t][out_bit] !== (sent[t - delay][in_bit] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Read the chain list written by scan_shift.sh
  task automatic read_chains();
    string path;
    int file;
    int fields;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    chain_count = 0;
    while (chain_count < CHAINS) begin
      fields = $fscanf(file, "%d %d %d %d %s\n", input_index[chain_count], output_index[chain_count],
        expected_length[chain_count], expected_inversions[chain_count], label[chain_count]);
      if (fields != 5) begin
        break;
      end
      chain_count++;
    end
    $fclose(file);
    if (chain_count != CHAINS) begin
      $fatal(1, "scan: %s lists %0d chains, the netlist has %0d", path, chain_count, CHAINS);
    end
  endtask

  initial begin
    int longest;
    int failures;
    int last_delay;

    read_chains();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (expected_length[c] > longest) begin
        longest = expected_length[c];
      end
    end

    // Shift for twice the longest chain, so that a chain joined to another is still measured
    cycles = 2 * longest + HEADER + MARGIN;
    sent = new[cycles];
    seen = new[cycles];
    $display("scan: %0d chains, longest %0d flip-flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Drive each input while the clock is low and sample each output just before the rising edge
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[t][c] = pattern(c, t);
      end
      scan_in = sent[t];
      #(HALF_PERIOD - 1.0);
      seen[t] = scan_out;
      #1.0 clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      if (t % 4096 == 4095) begin
        $display("scan: %0d cycles shifted", t + 1);
      end
    end

    // Measure every chain against every input and both polarities
    failures = 0;
    last_delay = cycles - HEADER - MARGIN / 2;
    for (int c = 0; c < CHAINS; c++) begin
      bit found;
      bit own;
      int measured;
      int source;
      logic inverted;
      logic expected_inverted;
      string chain_text;
      found = 0;
      for (int delay = 0; delay <= last_delay && !found; delay++) begin
        for (int s = 0; s < CHAINS && !found; s++) begin
          for (int invert = 0; invert < 2 && !found; invert++) begin
            if (repeats(output_index[c], input_index[s], delay, 1'(invert))) begin
              found = 1;
              measured = delay;
              source = s;
              inverted = 1'(invert);
            end
          end
        end
      end

      // Report the chain
      expected_inverted = 1'(expected_inversions[c] % 2);
      own = found && input_index[source] == input_index[c];
      chain_text = $sformatf("scan: chain scan_in[%0d] -> scan_out[%0d] (%s): expected %0d %s", input_index[c],
        output_index[c], label[c], expected_length[c], polarity(expected_inverted));
      if (found && own && measured == expected_length[c] && inverted == expected_inverted) begin
        $display("%s, measured %0d %s: pass", chain_text, measured, polarity(inverted));
      end else if (found) begin
        failures++;
        $display("%s, measured %0d %s from scan_in[%0d]: FAIL", chain_text, measured, polarity(inverted),
          input_index[source]);
      end else begin
        failures++;
        $display("%s, measured none (no input repeats at any delay up to %0d): FAIL", chain_text, last_delay);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("scan: %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
