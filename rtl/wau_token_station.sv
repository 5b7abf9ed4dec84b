// Token input station
module wau_token_station
  import wau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         token_valid,
  output logic         token_ready,
  input  logic [127:0] token_key,
  input  logic [127:0] token_value,
  input  logic [4:0]   token_x,
  input  logic [4:0]   token_y,
  input  logic         token_last,
  input  logic         token_present,

  input  logic         accepting,
  output logic         accept_last,

  output logic         head_valid,
  output logic [127:0] head_key,
  output logic [127:0] head_value,
  output logic [4:0]   head_x,
  output logic [4:0]   head_y,
  output logic         head_last,
  output logic         head_present,
  output logic [7:0]   head_bank,
  input  logic         pop,

  output logic         busy
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         space;
  logic         write_pointer;
  logic         read_pointer;
  logic         accept;

  logic [127:0] entry_key [2];
  logic [127:0] entry_value [2];
  logic [4:0]   entry_x [2];
  logic [4:0]   entry_y [2];
  logic [1:0]   entry_last;
  logic [1:0]   entry_present;
  logic [7:0]   entry_bank [2];

  // Ready comes from registers only
  // The synchronized reset holds it low from the edge after it is asserted, before the registers clear.
  assign token_ready = space & accepting & rst_n;
  assign accept = token_valid & token_ready;
  assign accept_last = accept & token_last;

  // Store the accepted token with its bank
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_key[write_pointer] <= token_key;
      entry_value[write_pointer] <= token_value;
      entry_x[write_pointer] <= token_x;
      entry_y[write_pointer] <= token_y;
      entry_last[write_pointer] <= token_last;
      entry_present[write_pointer] <= token_present;
      entry_bank[write_pointer] <= 8'b1 << bank_of(token_x, token_y);
    end
  end

  // Track occupancy
  assign count_next = count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      space <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end
    else begin
      count <= count_next;
      space <= (count_next != 2'd2);
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_key = entry_key[read_pointer];
  assign head_value = entry_value[read_pointer];
  assign head_x = entry_x[read_pointer];
  assign head_y = entry_y[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_present = entry_present[read_pointer];
  assign head_bank = entry_bank[read_pointer];
  assign busy = head_valid;

  // Arm the checks once a reset has been seen
  // Registers start from random values in simulation, so nothing is checked before the first reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Check the queue bounds
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!pop || head_valid);
      assert (!accept || (count != 2'd2));
    end
  end

endmodule
