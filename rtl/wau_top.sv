// Thirsk-WAU top level
module wau_top
  import wau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         token_valid,
  output logic         token_ready,
  input  logic [127:0] token_key,
  input  logic [127:0] token_value,
  input  logic [4:0]   token_x,
  input  logic [4:0]   token_y,
  input  logic         token_last,
  input  logic         token_present,

  input  logic         query_valid,
  output logic         query_ready,
  input  logic [127:0] query_data,
  input  logic [4:0]   query_x,
  input  logic [4:0]   query_y,
  input  logic [1:0]   query_dilation,
  input  logic [7:0]   query_tag,
  input  logic         query_last,
  input  logic         query_present,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic [7:0]   result_tag,
  output logic         result_empty,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic config_rst_n;
  logic [3:0] partition_rst_n;

  wau_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  wau_sync #(.WIDTH(1)) u_config_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (config_rst_n)
  );

  // Drive each partition reset from its own register
  always_ff @(posedge clk) begin
    partition_rst_n <= {4{core_rst_n}};
  end

  // Configuration registers
  logic       control_enable;
  logic [7:0] score_scale;
  logic [4:0] status;

  wau_config u_config (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (config_rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .control_enable (control_enable),
    .score_scale    (score_scale),
    .status         (status)
  );

  // Tile controller
  logic       token_accepting;
  logic       query_accepting;
  logic       current_tile;
  logic       next_tile;
  logic       clear_valid;
  logic [5:0] clear_address;
  logic       token_accept_last;
  logic       tile_written;
  logic       query_accept;
  logic       query_accept_last;
  logic       last_dispatched;
  logic       window_idle;
  logic       reads_pending;
  logic       core_busy;

  wau_tile_control u_tile_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .token_accept_last (token_accept_last),
    .tile_written      (tile_written),
    .query_accept      (query_accept),
    .query_accept_last (query_accept_last),
    .last_dispatched   (last_dispatched),
    .window_idle       (window_idle),
    .reads_pending     (reads_pending),
    .busy              (core_busy),
    .token_accepting   (token_accepting),
    .query_accepting   (query_accepting),
    .current_tile      (current_tile),
    .next_tile         (next_tile),
    .clear_valid       (clear_valid),
    .clear_address     (clear_address),
    .status            (status)
  );

  // Token input station and scatter unit
  logic         token_head_valid;
  logic [127:0] token_head_key;
  logic [127:0] token_head_value;
  logic [4:0]   token_head_x;
  logic [4:0]   token_head_y;
  logic         token_head_last;
  logic         token_head_present;
  logic [7:0]   token_head_bank;
  logic         token_pop;
  logic         token_busy;

  wau_token_station u_token_station (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .token_valid   (token_valid),
    .token_ready   (token_ready),
    .token_key     (token_key),
    .token_value   (token_value),
    .token_x       (token_x),
    .token_y       (token_y),
    .token_last    (token_last),
    .token_present (token_present),
    .accepting     (token_accepting),
    .accept_last   (token_accept_last),
    .head_valid    (token_head_valid),
    .head_key      (token_head_key),
    .head_value    (token_head_value),
    .head_x        (token_head_x),
    .head_y        (token_head_y),
    .head_last     (token_head_last),
    .head_present  (token_head_present),
    .head_bank     (token_head_bank),
    .pop           (token_pop),
    .busy          (token_busy)
  );

  logic [7:0]   bank_open;
  logic [7:0]   scatter_request;
  logic [7:0]   scatter_pending;
  logic [7:0]   scatter_index;
  logic         scatter_granted;
  logic [255:0] bank_write_data;
  logic         bitmap_write_enable;
  logic [5:0]   bitmap_write_address;
  logic [63:0]  bitmap_write_data;
  logic [63:0]  bitmap_write_mask;
  logic         scatter_busy;

  wau_scatter u_scatter (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .head_valid           (token_head_valid),
    .head_key             (token_head_key),
    .head_value           (token_head_value),
    .head_x               (token_head_x),
    .head_y               (token_head_y),
    .head_last            (token_head_last),
    .head_present         (token_head_present),
    .head_bank            (token_head_bank),
    .pop                  (token_pop),
    .next_tile            (next_tile),
    .bank_open            (bank_open),
    .granted              (scatter_granted),
    .request              (scatter_request),
    .pending              (scatter_pending),
    .request_index        (scatter_index),
    .write_data           (bank_write_data),
    .clear_valid          (clear_valid),
    .clear_address        (clear_address),
    .bitmap_write_enable  (bitmap_write_enable),
    .bitmap_write_address (bitmap_write_address),
    .bitmap_write_data    (bitmap_write_data),
    .bitmap_write_mask    (bitmap_write_mask),
    .tile_written         (tile_written),
    .busy                 (scatter_busy)
  );

  // Query input station and dispatcher
  logic         query_head_valid;
  logic [127:0] query_head_data;
  logic [4:0]   query_head_x;
  logic [4:0]   query_head_y;
  logic [1:0]   query_head_dilation;
  logic [7:0]   query_head_tag;
  logic         query_head_last;
  logic         query_head_present;
  logic [7:0]   query_head_scale;
  logic         query_pop;
  logic         query_busy;

  wau_query_station u_query_station (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .query_valid    (query_valid),
    .query_ready    (query_ready),
    .query_data     (query_data),
    .query_x        (query_x),
    .query_y        (query_y),
    .query_dilation (query_dilation),
    .query_tag      (query_tag),
    .query_last     (query_last),
    .query_present  (query_present),
    .accepting      (query_accepting),
    .control_enable (control_enable),
    .score_scale    (score_scale),
    .accept         (query_accept),
    .accept_last    (query_accept_last),
    .head_valid     (query_head_valid),
    .head_data      (query_head_data),
    .head_x         (query_head_x),
    .head_y         (query_head_y),
    .head_dilation  (query_head_dilation),
    .head_tag       (query_head_tag),
    .head_last      (query_head_last),
    .head_present   (query_head_present),
    .head_scale     (query_head_scale),
    .pop            (query_pop),
    .busy           (query_busy)
  );

  logic [7:0]   slot_free;
  logic [3:0]   slice_open;
  logic [3:0]   result_taken;
  logic [3:0]   slice_query_valid;
  logic [127:0] slice_query;
  logic [7:0]   slice_query_tag;
  logic [7:0]   slice_query_scale;
  logic [3:0]   load_valid;
  logic         load_slot;
  logic [39:0]  load_column;
  logic         load_tile;
  logic         window_push;
  logic [1:0]   window_slice;
  logic         window_slot;
  logic         window_tile;
  logic [4:0]   window_x;
  logic [4:0]   window_y;
  logic [1:0]   window_shift;
  logic [15:0]  window_words;
  logic [3:0]   slice_wake;
  logic [3:0]   slice_outstanding;
  logic         dispatch_busy;
  logic [3:0]   dispatch_transfer;

  wau_dispatcher u_dispatcher (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .head_valid        (query_head_valid),
    .head_data         (query_head_data),
    .head_x            (query_head_x),
    .head_y            (query_head_y),
    .head_dilation     (query_head_dilation),
    .head_tag          (query_head_tag),
    .head_last         (query_head_last),
    .head_present      (query_head_present),
    .head_scale        (query_head_scale),
    .pop               (query_pop),
    .current_tile      (current_tile),
    .slot_free         (slot_free),
    .slice_open        (slice_open),
    .result_taken      (result_taken),
    .slice_query_valid (slice_query_valid),
    .slice_query       (slice_query),
    .slice_query_tag   (slice_query_tag),
    .slice_query_scale (slice_query_scale),
    .load_valid        (load_valid),
    .load_slot         (load_slot),
    .load_column       (load_column),
    .load_tile         (load_tile),
    .window_push       (window_push),
    .window_slice      (window_slice),
    .window_slot       (window_slot),
    .window_tile       (window_tile),
    .window_x          (window_x),
    .window_y          (window_y),
    .window_shift      (window_shift),
    .window_words      (window_words),
    .last_dispatched   (last_dispatched),
    .slice_wake        (slice_wake),
    .slice_outstanding (slice_outstanding),
    .busy              (dispatch_busy)
  );

  assign dispatch_transfer = window_push ? (4'b1 << window_slice) : 4'b0;

  // Window generator, bitmap and mask unit
  logic        bitmap_read_enable;
  logic [5:0]  bitmap_read_address;
  logic [63:0] bitmap_read_data;
  logic        word_valid;
  logic [1:0]  word_slice;
  logic [3:0]  word_address;
  logic        word_final;
  logic [4:0]  word_x;
  logic [4:0]  word_y;
  logic [1:0]  word_shift;
  logic [7:0]  entry_taken;
  logic [3:0]  word_dropped;
  logic        generator_idle;
  logic        mask_idle;

  wau_window_generator u_window_generator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .push         (window_push),
    .push_slice   (window_slice),
    .push_slot    (window_slot),
    .push_tile    (window_tile),
    .push_x       (window_x),
    .push_y       (window_y),
    .push_shift   (window_shift),
    .push_words   (window_words),
    .entry_taken  (entry_taken),
    .word_dropped (word_dropped),
    .read_enable  (bitmap_read_enable),
    .read_address (bitmap_read_address),
    .word_valid   (word_valid),
    .word_slice   (word_slice),
    .word_address (word_address),
    .word_final   (word_final),
    .word_x       (word_x),
    .word_y       (word_y),
    .word_shift   (word_shift),
    .idle         (generator_idle)
  );

  wau_bitmap_ram u_bitmap_ram (
    .clk           (clk),
    .read_enable   (bitmap_read_enable),
    .read_address  (bitmap_read_address),
    .write_enable  (bitmap_write_enable),
    .write_address (bitmap_write_address),
    .write_data    (bitmap_write_data),
    .write_mask    (bitmap_write_mask),
    .read_data     (bitmap_read_data)
  );

  logic [3:0]  entry_valid;
  logic        entry_keep;
  logic [15:0] entry_bits;
  logic [3:0]  entry_word;
  logic        entry_final;

  wau_mask_unit u_mask_unit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .word_valid   (word_valid),
    .word_slice   (word_slice),
    .word_address (word_address),
    .word_final   (word_final),
    .word_x       (word_x),
    .word_y       (word_y),
    .word_shift   (word_shift),
    .read_data    (bitmap_read_data),
    .entry_valid  (entry_valid),
    .entry_keep   (entry_keep),
    .entry_bits   (entry_bits),
    .entry_word   (entry_word),
    .entry_final  (entry_final),
    .word_dropped (word_dropped),
    .idle         (mask_idle)
  );

  assign window_idle = generator_idle & mask_idle;

  // Request issuers
  logic [7:0]  slice_request [4];
  logic [7:0]  slice_pending [4];
  logic [7:0]  slice_index [4];
  logic [3:0]  slice_granted;
  logic [3:0]  issue_key;
  logic [3:0]  issue_last;
  logic [31:0] issue_bank;
  logic [3:0]  slice_reads_pending;

  for (genvar s = 0; s < 4; s++) begin : g_issuer
    wau_issuer u_issuer (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .load_valid    (load_valid[s]),
      .load_slot     (load_slot),
      .load_column   (load_column),
      .load_tile     (load_tile),
      .entry_valid   (entry_valid[s]),
      .entry_keep    (entry_keep),
      .entry_bits    (entry_bits),
      .entry_word    (entry_word),
      .entry_final   (entry_final),
      .entry_taken   (entry_taken[2*s +: 2]),
      .bank_open     (bank_open),
      .granted       (slice_granted[s]),
      .request       (slice_request[s]),
      .pending       (slice_pending[s]),
      .request_index (slice_index[s]),
      .issue_key     (issue_key[s]),
      .issue_last    (issue_last[s]),
      .issue_bank    (issue_bank[8*s +: 8]),
      .slot_free     (slot_free[2*s +: 2]),
      .reads_pending (slice_reads_pending[s])
    );
  end

  assign reads_pending = (slice_reads_pending != 4'b0);

  // Bank arbiters
  // Requesters 0 to 3 are the slices and requester 4 is the scatter writer.
  logic [4:0] bank_grant [8];
  logic [7:0] bank_chip_enable;
  logic [7:0] bank_write_enable;
  logic [7:0] bank_address [8];

  for (genvar b = 0; b < 8; b++) begin : g_arbiter
    wau_bank_arbiter #(.REQUESTERS(5)) u_arbiter (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .request       ({scatter_request[b], slice_request[3][b], slice_request[2][b], slice_request[1][b], slice_request[0][b]}),
      .request_index ({scatter_index, slice_index[3], slice_index[2], slice_index[1], slice_index[0]}),
      .grant         (bank_grant[b]),
      .chip_enable   (bank_chip_enable[b]),
      .write_enable  (bank_write_enable[b]),
      .address       (bank_address[b])
    );
  end

  // Collect the grants of each requester and of each partition
  logic [3:0] bank_pending;
  logic [3:0] bank_granted;

  always_comb begin
    slice_granted = '0;
    scatter_granted = 1'b0;
    for (int b = 0; b < 8; b++) begin
      slice_granted = slice_granted | bank_grant[b][3:0];
      scatter_granted = scatter_granted | bank_grant[b][4];
    end
    for (int p = 0; p < 4; p++) begin
      bank_pending[p] = (scatter_pending[2*p +: 2] != 2'b0);
      for (int s = 0; s < 4; s++) begin
        bank_pending[p] = bank_pending[p] | (slice_pending[s][2*p +: 2] != 2'b0);
      end
      bank_granted[p] = (bank_grant[2*p] != 5'b0) | (bank_grant[2*p + 1] != 5'b0);
    end
  end

  // Return crossbar
  logic [2047:0] bank_read_data;
  logic [3:0]    slice_valid;
  logic [3:0]    slice_last;
  logic [511:0]  slice_key;
  logic [511:0]  slice_value;
  logic [3:0]    slice_loading;

  wau_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .issue_key      (issue_key),
    .issue_last     (issue_last),
    .issue_bank     (issue_bank),
    .bank_read_data (bank_read_data),
    .slice_valid    (slice_valid),
    .slice_last     (slice_last),
    .slice_key      (slice_key),
    .slice_value    (slice_value),
    .slice_loading  (slice_loading)
  );

  // Partition clock gates
  logic [3:0] bank_clock_enable;
  logic [3:0] slice_clock_enable;
  logic [3:0] bank_gate_open;

  wau_gate_control u_gate_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bank_pending       (bank_pending),
    .bank_granted       (bank_granted),
    .slice_outstanding  (slice_outstanding),
    .slice_wake         (slice_wake),
    .slice_dispatch     (dispatch_transfer),
    .slice_transfer     (dispatch_transfer | slice_loading),
    .bank_clock_enable  (bank_clock_enable),
    .slice_clock_enable (slice_clock_enable),
    .bank_open          (bank_gate_open),
    .slice_open         (slice_open)
  );

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_open[b] = bank_gate_open[b / 2];
    end
  end

  // Result drain
  logic [3:0]   part_result_valid;
  logic [511:0] part_result_data;
  logic [31:0]  part_result_tag;
  logic [3:0]   part_result_empty;
  logic [3:0]   part_result_credit;

  wau_drain u_drain (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .part_result_valid  (part_result_valid),
    .part_result_data   (part_result_data),
    .part_result_tag    (part_result_tag),
    .part_result_empty  (part_result_empty),
    .part_result_credit (part_result_credit),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .result_tag         (result_tag),
    .result_empty       (result_empty),
    .result_ready       (result_ready),
    .result_taken       (result_taken)
  );

  assign core_busy = token_busy | scatter_busy | query_busy | dispatch_busy;

  // Partitions
  wau_partition u_partition_nw (
    .clk                (clk),
    .rst_n              (partition_rst_n[0]),
    .bank_clock_enable  (bank_clock_enable[0]),
    .slice_clock_enable (slice_clock_enable[0]),
    .bank_address       ({bank_address[1], bank_address[0]}),
    .bank_chip_enable   (bank_chip_enable[1:0]),
    .bank_write_enable  (bank_write_enable[1:0]),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data[511:0]),
    .slice_valid        (slice_valid[0]),
    .slice_last         (slice_last[0]),
    .slice_key          (slice_key[127:0]),
    .slice_value        (slice_value[127:0]),
    .slice_query_valid  (slice_query_valid[0]),
    .slice_query        (slice_query),
    .slice_query_tag    (slice_query_tag),
    .slice_query_scale  (slice_query_scale),
    .result_valid       (part_result_valid[0]),
    .result_data        (part_result_data[127:0]),
    .result_tag         (part_result_tag[7:0]),
    .result_empty       (part_result_empty[0]),
    .result_credit      (part_result_credit[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0])
  );

  wau_partition u_partition_ne (
    .clk                (clk),
    .rst_n              (partition_rst_n[1]),
    .bank_clock_enable  (bank_clock_enable[1]),
    .slice_clock_enable (slice_clock_enable[1]),
    .bank_address       ({bank_address[3], bank_address[2]}),
    .bank_chip_enable   (bank_chip_enable[3:2]),
    .bank_write_enable  (bank_write_enable[3:2]),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data[1023:512]),
    .slice_valid        (slice_valid[1]),
    .slice_last         (slice_last[1]),
    .slice_key          (slice_key[255:128]),
    .slice_value        (slice_value[255:128]),
    .slice_query_valid  (slice_query_valid[1]),
    .slice_query        (slice_query),
    .slice_query_tag    (slice_query_tag),
    .slice_query_scale  (slice_query_scale),
    .result_valid       (part_result_valid[1]),
    .result_data        (part_result_data[255:128]),
    .result_tag         (part_result_tag[15:8]),
    .result_empty       (part_result_empty[1]),
    .result_credit      (part_result_credit[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2])
  );

  wau_partition u_partition_sw (
    .clk                (clk),
    .rst_n              (partition_rst_n[2]),
    .bank_clock_enable  (bank_clock_enable[2]),
    .slice_clock_enable (slice_clock_enable[2]),
    .bank_address       ({bank_address[5], bank_address[4]}),
    .bank_chip_enable   (bank_chip_enable[5:4]),
    .bank_write_enable  (bank_write_enable[5:4]),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data[1535:1024]),
    .slice_valid        (slice_valid[2]),
    .slice_last         (slice_last[2]),
    .slice_key          (slice_key[383:256]),
    .slice_value        (slice_value[383:256]),
    .slice_query_valid  (slice_query_valid[2]),
    .slice_query        (slice_query),
    .slice_query_tag    (slice_query_tag),
    .slice_query_scale  (slice_query_scale),
    .result_valid       (part_result_valid[2]),
    .result_data        (part_result_data[383:256]),
    .result_tag         (part_result_tag[23:16]),
    .result_empty       (part_result_empty[2]),
    .result_credit      (part_result_credit[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4])
  );

  wau_partition u_partition_se (
    .clk                (clk),
    .rst_n              (partition_rst_n[3]),
    .bank_clock_enable  (bank_clock_enable[3]),
    .slice_clock_enable (slice_clock_enable[3]),
    .bank_address       ({bank_address[7], bank_address[6]}),
    .bank_chip_enable   (bank_chip_enable[7:6]),
    .bank_write_enable  (bank_write_enable[7:6]),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data[2047:1536]),
    .slice_valid        (slice_valid[3]),
    .slice_last         (slice_last[3]),
    .slice_key          (slice_key[511:384]),
    .slice_value        (slice_value[511:384]),
    .slice_query_valid  (slice_query_valid[3]),
    .slice_query        (slice_query),
    .slice_query_tag    (slice_query_tag),
    .slice_query_scale  (slice_query_scale),
    .result_valid       (part_result_valid[3]),
    .result_data        (part_result_data[511:384]),
    .result_tag         (part_result_tag[31:24]),
    .result_empty       (part_result_empty[3]),
    .result_credit      (part_result_credit[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6])
  );

  // Arm the checks once a reset has been seen
  // Registers start from random values in simulation, so nothing is checked before the first reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      checking <= 1'b1;
    end
  end

  // Check the read latency
  // A key or marker issued in cycle t is on the slice port in cycle t + 5 and in the
  // slice input register in cycle t + 6, within the bound of 8.
  localparam int READ_LATENCY = 6;
  localparam int READ_BOUND = 8;

  logic [3:0] issued_key [READ_LATENCY-1];
  logic [3:0] issued_last [READ_LATENCY-1];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < READ_LATENCY - 1; k++) begin
        issued_key[k] <= '0;
        issued_last[k] <= '0;
      end
    end
    else begin
      issued_key[0] <= issue_key;
      issued_last[0] <= issue_last;
      for (int k = 1; k < READ_LATENCY - 1; k++) begin
        issued_key[k] <= issued_key[k-1];
        issued_last[k] <= issued_last[k-1];
      end
      if (checking) begin
        assert (READ_LATENCY <= READ_BOUND);
        assert (slice_valid == issued_key[READ_LATENCY-2]);
        assert (slice_last == issued_last[READ_LATENCY-2]);
      end
    end
  end

endmodule
