// Query input station
module wau_query_station (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         query_valid,
  output logic         query_ready,
  input  logic [127:0] query_data,
  input  logic [4:0]   query_x,
  input  logic [4:0]   query_y,
  input  logic [1:0]   query_dilation,
  input  logic [7:0]   query_tag,
  input  logic         query_last,
  input  logic         query_present,

  input  logic         accepting,
  input  logic         control_enable,
  input  logic [7:0]   score_scale,
  output logic         accept,
  output logic         accept_last,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [4:0]   head_x,
  output logic [4:0]   head_y,
  output logic [1:0]   head_dilation,
  output logic [7:0]   head_tag,
  output logic         head_last,
  output logic         head_present,
  output logic [7:0]   head_scale,
  input  logic         pop,

  output logic         busy
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         space;
  logic         write_pointer;
  logic         read_pointer;

  logic [127:0] entry_data [2];
  logic [4:0]   entry_x [2];
  logic [4:0]   entry_y [2];
  logic [1:0]   entry_dilation [2];
  logic [7:0]   entry_tag [2];
  logic [1:0]   entry_last;
  logic [1:0]   entry_present;
  logic [7:0]   entry_scale [2];

  // Ready comes from registers only
  // The enable bit is a configuration register on the synchronous control clock. The synchronized reset holds
  // ready low from the edge after it is asserted, before the registers clear.
  assign query_ready = space & accepting & control_enable & rst_n;
  assign accept = query_valid & query_ready;
  assign accept_last = accept & query_last;

  // Store the query with the scale in force at acceptance
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_data[write_pointer] <= query_data;
      entry_x[write_pointer] <= query_x;
      entry_y[write_pointer] <= query_y;
      entry_dilation[write_pointer] <= query_dilation;
      entry_tag[write_pointer] <= query_tag;
      entry_last[write_pointer] <= query_last;
      entry_present[write_pointer] <= query_present;
      entry_scale[write_pointer] <= score_scale;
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
  assign head_data = entry_data[read_pointer];
  assign head_x = entry_x[read_pointer];
  assign head_y = entry_y[read_pointer];
  assign head_dilation = entry_dilation[read_pointer];
  assign head_tag = entry_tag[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_present = entry_present[read_pointer];
  assign head_scale = entry_scale[read_pointer];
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
