// Query dispatcher
module wau_dispatcher (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic [4:0]   head_x,
  input  logic [4:0]   head_y,
  input  logic [1:0]   head_dilation,
  input  logic [7:0]   head_tag,
  input  logic         head_last,
  input  logic         head_present,
  input  logic [7:0]   head_scale,
  output logic         pop,

  input  logic         current_tile,
  input  logic [7:0]   slot_free,
  input  logic [3:0]   slice_open,
  input  logic [3:0]   result_taken,

  output logic [3:0]   slice_query_valid,
  output logic [127:0] slice_query,
  output logic [7:0]   slice_query_tag,
  output logic [7:0]   slice_query_scale,

  output logic [3:0]   load_valid,
  output logic         load_slot,
  output logic [39:0]  load_column,
  output logic         load_tile,

  output logic         window_push,
  output logic [1:0]   window_slice,
  output logic         window_slot,
  output logic         window_tile,
  output logic [4:0]   window_x,
  output logic [4:0]   window_y,
  output logic [1:0]   window_shift,
  output logic [15:0]  window_words,

  output logic         last_dispatched,
  output logic [3:0]   slice_wake,
  output logic [3:0]   slice_outstanding,
  output logic         busy
);

  // Results a slice can hold in its output buffer
  localparam logic [7:0] RESERVATIONS = 8'd128;

  logic [1:0]  shift;
  logic [39:0] column;
  logic [15:0] lower_words;
  logic [15:0] upper_words;

  logic [3:0]  slot_pointer;
  logic [7:0]  reserved [4];
  logic [3:0]  rotate_mask;

  logic [3:0]  candidate;
  logic [3:0]  idle;
  logic [3:0]  preferred;
  logic [3:0]  preferred_open;
  logic [3:0]  pool;
  logic [3:0]  upper_pool;
  logic [3:0]  choice;
  logic [1:0]  choice_index;
  logic        query_head;
  logic        dispatch;

  // Window geometry of the head query
  assign shift = (head_dilation == 2'd0) ? 2'd0 : (head_dilation == 2'd1) ? 2'd1 : 2'd2;

  wau_window_columns u_columns (
    .origin (head_x),
    .shift  (shift),
    .column (column),
    .in_tile ()
  );

  wau_window_rows u_rows (
    .origin      (head_y),
    .shift       (shift),
    .lower_words (lower_words),
    .upper_words (upper_words)
  );

  // Find slices with a free query slot and a free buffer reservation
  // A slice that has just taken a query still shows both slots free for a cycle, so it
  // is not counted as idle then.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      candidate[s] = slot_free[2*s + int'(slot_pointer[s])] & (reserved[s] != RESERVATIONS);
      idle[s] = slot_free[2*s] & slot_free[2*s + 1] & !slice_query_valid[s];
    end
  end

  // Prefer idle slices, then slices whose clock is already running
  assign preferred = ((candidate & idle) != 4'b0) ? (candidate & idle) : candidate;
  assign preferred_open = preferred & slice_open;
  assign pool = (preferred_open != 4'b0) ? preferred_open : preferred;

  // Rotate among the pool
  always_comb begin
    upper_pool = pool & rotate_mask;
    if (upper_pool != 4'b0) begin
      choice = upper_pool & (~upper_pool + 1'b1);
    end
    else begin
      choice = pool & (~pool + 1'b1);
    end
    choice_index = '0;
    for (int s = 0; s < 4; s++) begin
      if (choice[s]) begin
        choice_index = 2'(s);
      end
    end
  end

  // Dispatch when the chosen slice is clocked
  // Every slice that could take the waiting query is held awake, so that a burst of queries finds a shut gate
  // at most once.
  assign query_head = head_valid & head_present;
  assign dispatch = query_head & ((choice & slice_open) != 4'b0);
  assign slice_wake = query_head ? candidate : 4'b0;
  assign pop = dispatch | (head_valid & !head_present);

  // Hand the window to the generator
  assign window_push = dispatch;
  assign window_slice = choice_index;
  assign window_slot = slot_pointer[choice_index];
  assign window_tile = current_tile;
  assign window_x = head_x;
  assign window_y = head_y;
  assign window_shift = shift;
  assign window_words = lower_words | upper_words;

  // Slot pointers, reservations and rotation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pointer <= '0;
      rotate_mask <= '1;
      for (int s = 0; s < 4; s++) begin
        reserved[s] <= '0;
      end
    end
    else begin
      if (dispatch) begin
        slot_pointer[choice_index] <= !slot_pointer[choice_index];
        rotate_mask <= ~(choice | (choice - 1'b1));
      end
      for (int s = 0; s < 4; s++) begin
        reserved[s] <= reserved[s] + 8'(dispatch && choice[s]) - 8'(result_taken[s]);
      end
    end
  end

  // Query and window registers towards the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_query_valid <= '0;
      load_valid <= '0;
      last_dispatched <= 1'b0;
    end
    else begin
      slice_query_valid <= dispatch ? choice : 4'b0;
      load_valid <= dispatch ? choice : 4'b0;
      last_dispatched <= pop & head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      slice_query <= head_data;
      slice_query_tag <= head_tag;
      slice_query_scale <= head_scale;
      load_slot <= slot_pointer[choice_index];
      load_column <= column;
      load_tile <= current_tile;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_outstanding[s] = (reserved[s] != 8'd0);
    end
  end

  assign busy = (slice_outstanding != 4'b0);

  // Arm the checks once a reset has been seen
  // Registers start from random values in simulation, so nothing is checked before the first reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Check the reservation counts
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      for (int s = 0; s < 4; s++) begin
        assert (!(result_taken[s] && (reserved[s] == 8'd0)));
        assert (!(dispatch && choice[s] && (reserved[s] == RESERVATIONS)));
        assert (reserved[s] <= RESERVATIONS);
      end
      assert (!dispatch || slot_free[2*int'(choice_index) + int'(slot_pointer[choice_index])]);
    end
  end

endmodule
