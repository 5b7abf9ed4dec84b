// Result drain
module wau_drain
  import wau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   part_result_valid,
  input  logic [511:0] part_result_data,
  input  logic [31:0]  part_result_tag,
  input  logic [3:0]   part_result_empty,
  output logic [3:0]   part_result_credit,

  output logic         result_valid,
  output logic [127:0] result_data,
  output logic [7:0]   result_tag,
  output logic         result_empty,
  input  logic         result_ready,
  output logic [3:0]   result_taken
);

  localparam int PARTITIONS = 4;

  logic [3:0] input_valid;
  logic [511:0] input_data;
  logic [31:0] input_tag;
  logic [3:0] input_empty;

  logic [2:0] write_pointer [PARTITIONS];
  logic [2:0] read_pointer [PARTITIONS];
  logic [136:0] head [PARTITIONS];
  logic [3:0] occupied;
  logic [3:0] full;
  logic [3:0] grant;
  logic [3:0] pop;

  logic [7:0] occupied_twice;
  logic [3:0] rotated_request;
  logic [3:0] rotated_grant;
  logic [7:0] grant_twice;
  logic [1:0] last_served;
  logic [3:0] result_source;
  logic output_free;
  logic take;
  logic result_held;

  // Register the partition ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= part_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= part_result_data;
    input_tag <= part_result_tag;
    input_empty <= part_result_empty;
  end

  // Result queues
  // The partition holds at most RESULT_CREDITS results in flight, so a queue of that depth never overflows.
  // Arm the checks at the first reset
  // The initial value serves simulation alone; the flop has no load after synthesis removes the assertions.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_queue
    logic [127:0] entry_data [RESULT_CREDITS];
    logic [7:0] entry_tag [RESULT_CREDITS];
    logic entry_empty [RESULT_CREDITS];

    assign full[p] = write_pointer[p] == {!read_pointer[p][2], read_pointer[p][1:0]};

    // Advance the pointers
    // The occupied flag is kept in a register so that arbitration starts from a flop and not from a compare.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[p] <= '0;
        read_pointer[p] <= '0;
        occupied[p] <= 1'b0;
      end else begin
        occupied[p] <= write_pointer[p] + 3'(input_valid[p]) != read_pointer[p] + 3'(pop[p]);
        if (input_valid[p]) begin
          write_pointer[p] <= write_pointer[p] + 3'd1;
        end
        if (pop[p]) begin
          read_pointer[p] <= read_pointer[p] + 3'd1;
        end
      end
    end

    // Store an arriving result
    always_ff @(posedge clk) begin
      if (input_valid[p]) begin
        entry_data[write_pointer[p][1:0]] <= input_data[128*p +: 128];
        entry_tag[write_pointer[p][1:0]] <= input_tag[8*p +: 8];
        entry_empty[write_pointer[p][1:0]] <= input_empty[p];
      end
    end

    assign head[p] = {entry_data[read_pointer[p][1:0]], entry_tag[read_pointer[p][1:0]], entry_empty[read_pointer[p][1:0]]};

    // Check for overflow
    always_ff @(posedge clk) begin
      if (checking && rst_n && input_valid[p]) begin
        assert (!full[p]);
      end
    end
  end

  // Grant the first occupied queue after the last one served
  // The requests are rotated so that a fixed priority applies, and the one-hot grant is rotated back.
  assign occupied_twice = {occupied, occupied};
  assign rotated_request = occupied_twice[3'(last_served) + 3'd1 +: 4];
  assign rotated_grant = rotated_request & ~(rotated_request - 4'd1);
  assign grant_twice = {rotated_grant, rotated_grant};
  assign grant = grant_twice[3'd3 - 3'(last_served) +: 4];

  assign output_free = !result_held | result_ready;
  assign take = output_free & (|occupied);
  assign pop = grant & {4{output_free}};

  logic [136:0] taken;

  assign taken = (head[0] & {137{grant[0]}}) | (head[1] & {137{grant[1]}}) | (head[2] & {137{grant[2]}}) | (head[3] & {137{grant[3]}});

  // Top result port
  // The empty flag is reset with the valid bit because it is a control output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_held <= 1'b0;
      result_empty <= 1'b0;
      last_served <= 2'd3;
    end else begin
      if (output_free) begin
        result_held <= |occupied;
      end
      if (take) begin
        result_empty <= taken[0];
        last_served <= {grant[3] | grant[2], grant[3] | grant[1]};
      end
    end
  end

  // Hold valid low once the synchronized reset is asserted
  // The valid register is cleared only by the edge after it, which would still sample it.
  assign result_valid = result_held & rst_n;

  always_ff @(posedge clk) begin
    if (take) begin
      {result_data, result_tag} <= taken[136:1];
      result_source <= grant;
    end
  end

  // Return credits and report taken results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_result_credit <= '0;
      result_taken <= '0;
    end else begin
      part_result_credit <= pop;
      result_taken <= result_source & {4{result_valid & result_ready}};
    end
  end

endmodule
