// Thirsk-WAU top-level testbench
module wau_tb;
  import wau_tb_pkg::*;

  // Reset lengths and clear time at the ports
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 32;

  // The synchronized core reset reaches the port registers within this many clk edges.
  // Transfers and results in these edges may still happen and are ignored.
  localparam int CORE_RESET_GRACE = 4;

  // Tags dropped by a core reset are not reused for this many cycles, so a stale result is seen as such
  localparam int TAG_QUARANTINE = 2000;

  // Cycles between the starts of two windows of one slice
  localparam int WINDOW_INTERVAL = 16;

  localparam int TILE_SLOTS = 4;
  localparam int MAX_ERRORS = 10;

  // Register map
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] SCALE = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] LANES = 8'h0C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [7:0] SCALE_DEFAULT = 8'h10;

  // STATUS fields
  localparam logic [31:0] STATUS_READY = 32'h01;
  localparam logic [31:0] STATUS_CURRENT_VALID = 32'h02;
  localparam logic [31:0] STATUS_CURRENT_TILE = 32'h04;
  localparam logic [31:0] STATUS_NEXT_COMPLETE = 32'h08;
  localparam logic [31:0] STATUS_BUSY = 32'h10;

  // result_ready patterns
  localparam int READY_MANUAL = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;

  // Ports of the design
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic token_valid;
  logic token_ready;
  logic [127:0] token_key;
  logic [127:0] token_value;
  logic [4:0] token_x;
  logic [4:0] token_y;
  logic token_last;
  logic token_present;
  logic query_valid;
  logic query_ready;
  logic [127:0] query_data;
  logic [4:0] query_x;
  logic [4:0] query_y;
  logic [1:0] query_dilation;
  logic [7:0] query_tag;
  logic query_last;
  logic query_present;
  logic result_valid;
  logic result_ready;
  logic [127:0] result_data;
  logic [7:0] result_tag;
  logic result_empty;
  logic axi_awvalid;
  logic axi_awready;
  logic [7:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [7:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  wau_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token_key(token_key),
    .token_value(token_value),
    .token_x(token_x),
    .token_y(token_y),
    .token_last(token_last),
    .token_present(token_present),
    .query_valid(query_valid),
    .query_ready(query_ready),
    .query_data(query_data),
    .query_x(query_x),
    .query_y(query_y),
    .query_dilation(query_dilation),
    .query_tag(query_tag),
    .query_last(query_last),
    .query_present(query_present),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_tag(result_tag),
    .result_empty(result_empty),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // cfg_clk toggles on every clk rising edge, so its rising edges fall on every other clk rising edge.
  real period_ns;
  int period_ps;
  int high_ps;
  int low_ps;

  initial begin : clock_generator
    clk = 1'b0;
    cfg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Run state
  string test_name;
  int unsigned seed;
  random_source generator = new;
  random_source noise = new;
  longint cycle;
  longint watchdog_limit;
  int errors;

  // Reset state
  int core_epoch;
  int core_low_edges;
  int core_high_edges;
  int cfg_reset_count;
  int cfg_low_edges;
  int cfg_high_edges;
  int cfg_last_low_edges;

  // Tile model, indexed by tile number since reset modulo TILE_SLOTS
  logic [127:0] tile_key [TILE_SLOTS][POSITIONS];
  logic [127:0] tile_value [TILE_SLOTS][POSITIONS];
  bit tile_occupied [TILE_SLOTS][POSITIONS];
  int token_group;
  int query_group;

  // Register model
  // enable_model is 2 while a write or a reset may or may not have changed ENABLE yet.
  int enable_model;
  int control_writes;
  logic [7:0] scale_value;
  logic [7:0] scale_options[$];

  // Expected results by tag
  expectation pending [256][$];
  int pending_count;
  int tag_use [256];
  longint tag_free_cycle [256];
  int next_tag;
  bit tag_reuse;

  // Counters
  longint keys_scored;
  int queries_accepted;
  int tokens_accepted;
  int results_received;
  int results_dropped;
  longint first_query_cycle;
  longint last_result_cycle;
  realtime first_query_time;
  realtime last_result_time;
  longint result_start_cycle;
  int last_latency;
  longint result_cycle [256];

  // Result port history
  bit result_held;
  logic [127:0] held_data;
  logic [7:0] held_tag;
  logic held_empty;
  bit query_last_taken;

  // AXI history
  bit write_response_held;
  logic [1:0] held_bresp;
  bit read_data_held;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  // Transfer queues
  typedef struct packed {
    int epoch;
    token_t token;
  } token_item_t;

  typedef struct packed {
    int epoch;
    query_t query;
  } query_item_t;

  token_item_t token_queue[$];
  query_item_t query_queue[$];
  bit token_busy;
  bit query_busy;
  int token_gap_percent;
  int query_gap_percent;
  int ready_mode;
  int ready_percent;
  logic ready_manual;

  // Scratch lists
  int position_list[$];

  // Transfer edges, kept while record_edges is 1
  bit record_edges = 1'b0;
  longint token_edges[$];
  longint query_edges[$];

  // Sources keep an item offered across a core reset while this is 1
  bit hold_across_reset = 1'b0;

  // Core reset entry checks, on in every run
  // Declared with their values, because the reset runs start from random register values.
  bit entry_checks = 1'b1;
  int entry_low_edges = 0;
  int entry_high_edges = 0;
  bit entry_closed = 1'b0;
  int entry_resets = 0;
  int entry_checked_edges = 0;
  int entry_recovery[$];
  bit entry_token_held = 1'b0;
  bit entry_query_held = 1'b0;
  token_t entry_token;
  query_t entry_query;
  int entry_items_held = 0;

  // Configuration reset entry checks, on in every run
  bit cfg_entry_checks = 1'b1;
  longint cfg_edge = 0;
  int cfg_entry_low_edges = 0;
  int cfg_entry_high_edges = 0;
  longint cfg_entry_start = -1;
  int cfg_entry_checked_edges = 0;
  bit cfg_write_open = 1'b0;
  bit cfg_read_open = 1'b0;

  // Errors
  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", now_ns(), cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  // Random numbers
  function automatic int unsigned random_word();
    return generator.word();
  endfunction

  // Idle port values come from their own generator, so the scenarios do not depend on them
  function automatic int unsigned noise_word();
    return noise.word();
  endfunction

  function automatic logic [127:0] noise_vector();
    return {noise_word(), noise_word(), noise_word(), noise_word()};
  endfunction

  function automatic int random_below(input int limit);
    return generator.below(limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return generator.range(low, high);
  endfunction

  function automatic logic [127:0] random_vector(input int kind);
    return generator.vector(kind);
  endfunction

  function automatic logic [127:0] filled_vector(input logic [7:0] channel);
    return {16{channel}};
  endfunction

  // Pick count distinct positions in random order
  function automatic void pick_positions(input int count);
    int all [POSITIONS];
    int other;
    int swap;
    for (int n = 0; n < POSITIONS; n++)
      all[n] = n;
    position_list.delete();
    for (int n = 0; n < count; n++) begin
      other = n + random_below(POSITIONS - n);
      swap = all[n];
      all[n] = all[other];
      all[other] = swap;
      position_list.push_back(all[n]);
    end
  endfunction

  // Shuffle position_list
  function automatic void shuffle_positions();
    int other;
    int swap;
    for (int n = position_list.size() - 1; n > 0; n--) begin
      other = random_below(n + 1);
      swap = position_list[n];
      position_list[n] = position_list[other];
      position_list[other] = swap;
    end
  endfunction

  // Tag allocation
  function automatic int allocate_tag();
    int candidate;
    for (int n = 0; n < 256; n++) begin
      candidate = (next_tag + n) % 256;
      if (tag_free_cycle[candidate] <= cycle && (tag_reuse || tag_use[candidate] == 0)) begin
        next_tag = (candidate + 1) % 256;
        tag_use[candidate]++;
        return candidate;
      end
    end
    return -1;
  endfunction

  // Release a tag whose result will never come
  function automatic void quarantine_tag(input logic [7:0] tag);
    tag_use[tag]--;
    tag_free_cycle[tag] = cycle + TAG_QUARANTINE;
  endfunction

  // Token and query sources
  function automatic void push_token(input int x, input int y, input logic [127:0] key, input logic [127:0] value,
                                     input bit last);
    token_item_t item;
    item.epoch = core_epoch;
    item.token.key = key;
    item.token.value = value;
    item.token.x = 5'(x);
    item.token.y = 5'(y);
    item.token.last = last;
    item.token.present = 1'b1;
    token_queue.push_back(item);
  endfunction

  // A marker carries garbage that the design must ignore
  function automatic void push_token_marker(input bit last);
    token_item_t item;
    item.epoch = core_epoch;
    item.token.key = random_vector(VECTOR_RANDOM);
    item.token.value = random_vector(VECTOR_RANDOM);
    item.token.x = 5'(random_word());
    item.token.y = 5'(random_word());
    item.token.last = last;
    item.token.present = 1'b0;
    token_queue.push_back(item);
  endfunction

  // Push a tile of random positions; the last flag rides on the last token or on a marker
  function automatic void push_random_tile(input int percent, input int kind, input bit marker_last);
    int count;
    count = (percent * POSITIONS + 50) / 100;
    pick_positions(count);
    foreach (position_list[n])
      push_token(position_list[n] % SIDE, position_list[n] / SIDE, random_vector(kind), random_vector(kind),
                 !marker_last && n == count - 1);
    if (marker_last || count == 0)
      push_token_marker(1'b1);
  endfunction

  // Push position_list as a tile
  function automatic void push_listed_tile(input int kind, input bit marker_last);
    foreach (position_list[n])
      push_token(position_list[n] % SIDE, position_list[n] / SIDE, random_vector(kind), random_vector(kind),
                 !marker_last && n == position_list.size() - 1);
    if (marker_last || position_list.size() == 0)
      push_token_marker(1'b1);
  endfunction

  task automatic push_query(input int x, input int y, input int code, input logic [127:0] data, input bit last);
    query_item_t item;
    int tag;
    int waited;
    tag = allocate_tag();
    waited = 0;
    while (tag < 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail("no free query tag");
        return;
      end
      tag = allocate_tag();
    end
    item.epoch = core_epoch;
    item.query.data = data;
    item.query.x = 5'(x);
    item.query.y = 5'(y);
    item.query.dilation = 2'(code);
    item.query.tag = 8'(tag);
    item.query.last = last;
    item.query.present = 1'b1;
    query_queue.push_back(item);
  endtask

  function automatic void push_query_marker(input bit last);
    query_item_t item;
    item.epoch = core_epoch;
    item.query.data = random_vector(VECTOR_RANDOM);
    item.query.x = 5'(random_word());
    item.query.y = 5'(random_word());
    item.query.dilation = 2'(random_word());
    item.query.tag = 8'(random_word());
    item.query.last = last;
    item.query.present = 1'b0;
    query_queue.push_back(item);
  endfunction

  // Query whose window lies inside the tile
  task automatic push_centred_query(input int code, input int kind, input bit last);
    int step;
    step = dilation_step(2'(code));
    push_query(random_range(4 * step, 31 - 3 * step), random_range(4 * step, 31 - 3 * step), code,
               random_vector(kind), last);
  endtask

  task automatic push_anywhere_query(input int kind, input bit last);
    push_query(random_below(SIDE), random_below(SIDE), random_below(4), random_vector(kind), last);
  endtask

  // Drop everything queued before a core reset
  function automatic void purge_queues();
    foreach (query_queue[n])
      if (query_queue[n].query.present)
        quarantine_tag(query_queue[n].query.tag);
    query_queue.delete();
    token_queue.delete();
  endfunction

  // Token driver
  initial begin : token_driver
    token_item_t item;
    token_valid = 1'b0;
    token_key = '0;
    token_value = '0;
    token_x = '0;
    token_y = '0;
    token_last = 1'b0;
    token_present = 1'b0;
    token_busy = 1'b0;
    forever begin
      @(negedge clk);
      token_busy = 1'b0;
      if (token_queue.size() == 0 || random_below(100) < token_gap_percent) begin
        token_valid = 1'b0;

        // Drive noise on the fields while valid is low
        token_key = noise_vector();
        token_value = noise_vector();
        token_x = 5'(noise_word());
        token_y = 5'(noise_word());
        token_last = noise_word() % 2 == 0;
        token_present = noise_word() % 2 == 0;
        continue;
      end
      item = token_queue.pop_front();
      token_busy = 1'b1;
      token_valid = 1'b1;
      token_key = item.token.key;
      token_value = item.token.value;
      token_x = item.token.x;
      token_y = item.token.y;
      token_last = item.token.last;
      token_present = item.token.present;
      forever begin
        @(posedge clk);
        if (token_ready || (item.epoch != core_epoch && !hold_across_reset))
          break;
      end
    end
  end

  // Query driver
  initial begin : query_driver
    query_item_t item;
    query_valid = 1'b0;
    query_data = '0;
    query_x = '0;
    query_y = '0;
    query_dilation = '0;
    query_tag = '0;
    query_last = 1'b0;
    query_present = 1'b0;
    query_busy = 1'b0;
    forever begin
      @(negedge clk);
      query_busy = 1'b0;
      if (query_queue.size() == 0 || random_below(100) < query_gap_percent) begin
        query_valid = 1'b0;

        // Drive noise on the fields while valid is low
        query_data = noise_vector();
        query_x = 5'(noise_word());
        query_y = 5'(noise_word());
        query_dilation = 2'(noise_word());
        query_tag = 8'(noise_word());
        query_last = noise_word() % 2 == 0;
        query_present = noise_word() % 2 == 0;
        continue;
      end
      item = query_queue.pop_front();
      query_busy = 1'b1;
      query_valid = 1'b1;
      query_data = item.query.data;
      query_x = item.query.x;
      query_y = item.query.y;
      query_dilation = item.query.dilation;
      query_tag = item.query.tag;
      query_last = item.query.last;
      query_present = item.query.present;
      forever begin
        @(posedge clk);
        if (query_ready)
          break;
        if (item.epoch != core_epoch && !hold_across_reset) begin
          if (item.query.present)
            quarantine_tag(item.query.tag);
          break;
        end
      end
    end
  end

  // result_ready driver
  initial begin : result_ready_driver
    int segment;
    int segment_kind;
    result_ready = 1'b0;
    segment = 0;
    segment_kind = 0;
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_RANDOM: result_ready = random_below(100) < ready_percent;
        READY_BURSTY: begin
          if (segment == 0) begin
            segment_kind = random_below(4);
            segment = (segment_kind == 2) ? random_range(40, 300) : random_range(10, 60);
          end
          segment--;
          case (segment_kind)
            0: result_ready = !result_ready && random_below(2) == 0;
            1: result_ready = !result_ready || random_below(3) != 0;
            2: result_ready = 1'b0;
            default: result_ready = 1'b1;
          endcase
        end
        default: result_ready = ready_manual;
      endcase
    end
  end

  // Tile model
  function automatic void clear_slot(input int slot);
    for (int n = 0; n < POSITIONS; n++)
      tile_occupied[slot][n] = 1'b0;
  endfunction

  function automatic void model_core_reset();
    token_group = 0;
    query_group = 0;
    for (int s = 0; s < TILE_SLOTS; s++)
      clear_slot(s);
  endfunction

  // Drop every result outstanding when the core reset took hold
  function automatic void drop_pending();
    for (int t = 0; t < 256; t++) begin
      foreach (pending[t][n]) begin
        quarantine_tag(8'(t));
        results_dropped++;
      end
      pending[t].delete();
    end
    pending_count = 0;
  endfunction

  function automatic void model_token(input token_t token);
    int slot;
    int position;
    if (token_group > query_group + 1)
      fail($sformatf("token of tile %0d accepted before the queries of tile %0d ended (both tiles full)",
                     token_group, token_group - 2));
    slot = token_group % TILE_SLOTS;
    if (token.present) begin
      position = int'(token.y) * SIDE + int'(token.x);
      tile_key[slot][position] = token.key;
      tile_value[slot][position] = token.value;
      tile_occupied[slot][position] = 1'b1;
    end
    tokens_accepted++;
    if (token.last) begin
      token_group++;
      clear_slot(token_group % TILE_SLOTS);
    end
  endfunction

  // Occupied positions of a window in score order
  function automatic void window_positions(input int slot, input query_t query, output int ordered[$]);
    int step;
    int x;
    int y;
    int position;
    int keys[$];
    step = dilation_step(query.dilation);
    for (int j = -4; j < 4; j++) begin
      for (int i = -4; i < 4; i++) begin
        x = int'(query.x) + step * i;
        y = int'(query.y) + step * j;
        if (x >= 0 && x < SIDE && y >= 0 && y < SIDE) begin
          position = y * SIDE + x;
          if (tile_occupied[slot][position])
            keys.push_back(order_key(x, y) * POSITIONS + position);
        end
      end
    end
    keys.sort();
    ordered.delete();
    foreach (keys[n])
      ordered.push_back(keys[n] % POSITIONS);
  endfunction

  function automatic void model_query(input query_t query);
    expectation entry;
    int slot;
    int ordered[$];
    logic [127:0] keys[$];
    logic [127:0] values[$];
    logic [128:0] outcome;
    bit known;

    if (enable_model == 0)
      fail("query accepted while CONTROL.ENABLE is 0");
    if (query_group >= token_group)
      fail($sformatf("query of tile %0d accepted before that tile was complete", query_group));
    if (query.present) begin
      slot = query_group % TILE_SLOTS;
      window_positions(slot, query, ordered);
      foreach (ordered[n]) begin
        keys.push_back(tile_key[slot][ordered[n]]);
        values.push_back(tile_value[slot][ordered[n]]);
      end
      entry = new;
      entry.tag = query.tag;
      entry.query = query;
      entry.keys = ordered.size();
      entry.accept_cycle = cycle;
      foreach (scale_options[s]) begin
        outcome = attend(query.data, scale_options[s], keys, values);
        known = 1'b0;
        foreach (entry.outcomes[k])
          if (entry.outcomes[k] === outcome)
            known = 1'b1;
        if (!known)
          entry.outcomes.push_back(outcome);
      end
      pending[query.tag].push_back(entry);
      pending_count++;
      keys_scored += ordered.size();
      queries_accepted++;
      if (first_query_cycle < 0) begin
        first_query_cycle = cycle;
        first_query_time = $realtime;
      end
    end
    if (query.last)
      query_group++;
  endfunction

  function automatic void model_result(input logic [127:0] data, input logic [7:0] tag, input logic empty);
    logic [128:0] outcome;
    expectation entry;
    outcome = {empty, data};
    if (pending[tag].size() == 0) begin
      fail($sformatf("unexpected result: tag %02h empty %b data %032h", tag, empty, data));
      return;
    end
    foreach (pending[tag][n]) begin
      entry = pending[tag][n];
      foreach (entry.outcomes[k]) begin
        if (entry.outcomes[k] === outcome) begin
          last_latency = int'(result_start_cycle - entry.accept_cycle);
          result_cycle[tag] = result_start_cycle;
          pending[tag].delete(n);
          pending_count--;
          tag_use[tag]--;
          results_received++;
          last_result_cycle = cycle;
          last_result_time = $realtime;
          return;
        end
      end
    end
    entry = pending[tag][0];
    fail($sformatf("result mismatch: tag %02h query (%0d,%0d) code %0d keys %0d: expected empty %b data %032h, got empty %b data %032h",
                   tag, entry.query.x, entry.query.y, entry.query.dilation, entry.keys,
                   entry.outcomes[0][128], entry.outcomes[0][127:0], empty, data));
    pending[tag].delete(0);
    pending_count--;
    tag_use[tag]--;
    results_received++;
  endfunction

  // Port monitor
  // Values are sampled as they were just before the edge, so a transfer happened on this edge when valid and
  // ready are both seen high.
  always @(posedge clk) begin : port_monitor
    bit core_quiet;
    bit token_taken;
    bit query_taken;
    bit result_taken;
    token_t token;
    query_t query;

    cycle++;
    if (cycle > watchdog_limit) begin
      $display("ERROR at %0.3f ns: watchdog expired after %0d cycles in test %s", now_ns(), cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // Track the core reset
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1)
        model_core_reset();
      if (core_low_edges == CORE_RESET_GRACE + 1)
        drop_pending();
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end

    // Hold the ports shut during reset and the bitmap clear
    core_quiet = (!rst_n && core_low_edges > CORE_RESET_GRACE) || (rst_n && core_high_edges <= CLEAR_CYCLES);
    if (core_quiet && (token_ready || query_ready || result_valid))
      fail($sformatf("port open during core reset or bitmap clear: token_ready %b query_ready %b result_valid %b",
                     token_ready, query_ready, result_valid));

    // Keep query_ready low after query_last and while ENABLE is 0
    if (rst_n && query_last_taken && query_ready)
      fail("query_ready high in the cycle after query_last was accepted");
    if (rst_n && enable_model == 0 && query_ready)
      fail("query_ready high while CONTROL.ENABLE is 0");

    // Hold a result until it is taken
    if (result_held && rst_n && core_high_edges > 1) begin
      if (!result_valid || result_data !== held_data || result_tag !== held_tag || result_empty !== held_empty)
        fail($sformatf("result tag %02h changed or withdrawn before it was taken", held_tag));
    end
    if (result_valid && !result_held)
      result_start_cycle = cycle;

    token_taken = token_valid && token_ready;
    query_taken = query_valid && query_ready;
    result_taken = result_valid && result_ready;
    if (record_edges && token_taken)
      token_edges.push_back(cycle);
    if (record_edges && query_taken)
      query_edges.push_back(cycle);
    token = '{key: token_key, value: token_value, x: token_x, y: token_y, last: token_last, present: token_present};
    query = '{data: query_data, x: query_x, y: query_y, dilation: query_dilation, tag: query_tag, last: query_last,
              present: query_present};

    // Apply the transfers of this edge, queries first, because a query cannot meet its tile's last token
    query_last_taken = 1'b0;
    if (!rst_n) begin
      if (query_taken && query.present)
        quarantine_tag(query.tag);
    end else begin
      if (query_taken) begin
        model_query(query);
        query_last_taken = query.last;
      end
      if (token_taken)
        model_token(token);
    end
    if (result_taken)
      model_result(result_data, result_tag, result_empty);

    result_held = result_valid && !result_ready;
    held_data = result_data;
    held_tag = result_tag;
    held_empty = result_empty;
  end

  // AXI4-Lite monitor
  always @(posedge cfg_clk) begin : axi_monitor
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      if (cfg_high_edges == 0)
        cfg_last_low_edges = cfg_low_edges;
      cfg_low_edges = 0;
      if (cfg_high_edges < 1000000)
        cfg_high_edges++;
    end

    // Hold the slave quiet once the reset has acted
    if ((!cfg_rst_n && cfg_low_edges > CFG_RESET_CYCLES)
        || (cfg_rst_n && cfg_high_edges == 1 && cfg_last_low_edges >= CFG_RESET_CYCLES)) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
        fail($sformatf("AXI outputs active during configuration reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                       axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
    end

    // Check the slave's handshake rules
    if (cfg_rst_n && cfg_high_edges > 1) begin
      if (axi_awready !== axi_wready)
        fail("axi_awready and axi_wready differ");
      if (write_response_held && (!axi_bvalid || axi_bresp !== held_bresp))
        fail("write response changed or withdrawn before it was taken");
      if (read_data_held && (!axi_rvalid || axi_rdata !== held_rdata || axi_rresp !== held_rresp))
        fail("read data changed or withdrawn before it was taken");
    end
    write_response_held = cfg_rst_n && axi_bvalid && !axi_bready;
    held_bresp = axi_bresp;
    read_data_held = cfg_rst_n && axi_rvalid && !axi_rready;
    held_rdata = axi_rdata;
    held_rresp = axi_rresp;
  end

  // Core reset entry monitor
  // Counting from the first edge E at which rst_n is sampled low, no token, query or result transfer may take place
  // from E+2 until token_ready rises after the bitmap clear. An item offered at E+2 must be the first one taken
  // after the clear, so a source that held it was not answered during the reset.
  always @(posedge clk) begin : reset_entry_monitor
    token_t token;
    query_t query;
    if (entry_checks) begin
      token = '{key: token_key, value: token_value, x: token_x, y: token_y, last: token_last, present: token_present};
      query = '{data: query_data, x: query_x, y: query_y, dilation: query_dilation, tag: query_tag, last: query_last,
                present: query_present};

      // Count the edges of the reset and of the clear after it
      if (!rst_n) begin
        entry_low_edges++;
        entry_high_edges = 0;
        if (entry_low_edges == 1)
          entry_resets++;
        if (entry_low_edges == 3) begin
          entry_closed = 1'b1;
          entry_token_held = token_valid;
          entry_token = token;
          entry_query_held = query_valid;
          entry_query = query;
          entry_items_held += int'(token_valid) + int'(query_valid);
        end
      end else begin
        entry_low_edges = 0;
        if (entry_closed)
          entry_high_edges++;
      end

      // Check the ports while they must be shut
      if (entry_closed) begin
        entry_checked_edges++;
        if (rst_n && token_ready) begin
          entry_closed = 1'b0;
          entry_recovery.push_back(entry_high_edges);
          if (query_ready || result_valid)
            fail($sformatf("reset entry: query_ready %b result_valid %b at the edge at which token_ready rose after the reset",
                           query_ready, result_valid));
        end else if (token_ready || query_ready || result_valid) begin
          if (!rst_n)
            fail($sformatf("reset entry: token_ready %b query_ready %b result_valid %b at E+%0d of core reset %0d (valid: token %b query %b)",
                           token_ready, query_ready, result_valid, entry_low_edges - 1, entry_resets, token_valid,
                           query_valid));
          else
            fail($sformatf("reset entry: query_ready %b result_valid %b at edge %0d after rst_n rose, before token_ready rose",
                           query_ready, result_valid, entry_high_edges));
        end
        if (entry_closed && entry_high_edges > 64) begin
          fail("reset entry: token_ready not up 64 clk cycles after rst_n rose");
          entry_closed = 1'b0;
        end
      end

      // Check that the items held through the reset are taken first
      if (!entry_closed && rst_n) begin
        if (entry_token_held && token_valid && token_ready) begin
          entry_token_held = 1'b0;
          if (token !== entry_token)
            fail($sformatf("reset entry: token (%0d,%0d) offered at E+2 was not the first taken after the clear, (%0d,%0d) was",
                           entry_token.x, entry_token.y, token.x, token.y));
        end
        if (entry_query_held && query_valid && query_ready) begin
          entry_query_held = 1'b0;
          if (query !== entry_query)
            fail($sformatf("reset entry: query tag %02h offered at E+2 was not the first taken after the reset, tag %02h was",
                           entry_query.tag, query.tag));
        end
      end
    end
  end

  // Configuration reset entry monitor
  // Counting from the first cfg_clk edge C at which cfg_rst_n is sampled low, the five AXI4-Lite handshake outputs
  // must be 0 from C+2 until the reset ends, and no transfer may take place at the first two edges after it. A
  // transaction taken before C+2 is dropped, so no response may follow it.
  always @(posedge cfg_clk) begin : config_entry_monitor
    cfg_edge++;
    if (cfg_entry_checks) begin
      if (!cfg_rst_n) begin
        cfg_entry_low_edges++;
        cfg_entry_high_edges = 0;
        if (cfg_entry_low_edges == 1)
          cfg_entry_start = cfg_edge;
        if (cfg_entry_low_edges >= 3) begin
          cfg_entry_checked_edges++;
          if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
            fail($sformatf("configuration reset entry: awready %b wready %b arready %b bvalid %b rvalid %b at C+%0d",
                           axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, cfg_entry_low_edges - 1));
        end
        cfg_write_open = 1'b0;
        cfg_read_open = 1'b0;
      end else begin
        cfg_entry_low_edges = 0;
        if (cfg_entry_high_edges < 1000000)
          cfg_entry_high_edges++;
        if (cfg_entry_high_edges <= 2 && cfg_entry_start >= 0
            && ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready)))
          fail($sformatf("configuration reset entry: transfer at edge %0d after cfg_rst_n rose (awvalid %b awready %b arvalid %b arready %b)",
                         cfg_entry_high_edges, axi_awvalid, axi_awready, axi_arvalid, axi_arready));

        // Responses follow only the transactions taken outside the reset
        if (axi_bvalid && !cfg_write_open)
          fail("configuration reset entry: write response with no write taken since the reset");
        if (axi_rvalid && !cfg_read_open)
          fail("configuration reset entry: read data with no read taken since the reset");
        if (axi_bvalid && axi_bready)
          cfg_write_open = 1'b0;
        if (axi_rvalid && axi_rready)
          cfg_read_open = 1'b0;
        if (axi_awvalid && axi_awready)
          cfg_write_open = 1'b1;
        if (axi_arvalid && axi_arready)
          cfg_read_open = 1'b1;
      end
    end
  end

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Every queued transfer taken and every result returned
  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (token_queue.size() != 0 || query_queue.size() != 0 || token_busy || query_busy || pending_count != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not finished after %0d cycles (tokens queued %0d, queries queued %0d, results outstanding %0d)",
                       what, limit, token_queue.size(), query_queue.size(), pending_count));
        return;
      end
    end
  endtask

  task automatic wait_results(input int limit, input string what);
    int waited;
    waited = 0;
    while (query_queue.size() != 0 || query_busy || pending_count != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: results outstanding %0d after %0d cycles", what, pending_count, limit));
        return;
      end
    end
  endtask

  task automatic wait_token_group(input int group, input int limit);
    int waited;
    waited = 0;
    while (token_group < group) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tile %0d not complete after %0d cycles", group - 1, limit));
        return;
      end
    end
  endtask

  task automatic wait_core_ready(input int limit);
    int waited;
    waited = 0;
    while (!(rst_n && token_ready)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("token_ready did not rise after the core reset");
        return;
      end
    end
  endtask

  // AXI4-Lite master
  // Every step starts on the clk falling edge that follows a cfg_clk rising edge.
  task automatic cfg_align();
    if (cfg_clk !== 1'b1) begin
      @(posedge cfg_clk);
      @(negedge clk);
    end
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    @(negedge clk);
  endtask

  function automatic void add_scale_option(input logic [7:0] value);
    foreach (scale_options[n])
      if (scale_options[n] == value)
        return;
    scale_options.push_back(value);
  endfunction

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int response_delay, output logic [1:0] response, output bit done);
    int waited;
    int start_reset;
    bit address_done;
    bit data_done;
    int previous_enable;
    logic [5:0] register;

    done = 1'b0;
    response = 2'bxx;
    cfg_align();
    start_reset = cfg_reset_count;
    register = address[7:2];
    previous_enable = enable_model;

    // Let the register model accept either value until the response
    if (register == 0)
      control_writes++;
    if (register == 0 && strobe[0] && enable_model != int'(data[0]))
      enable_model = 2;
    if (register == 1 && strobe[0])
      add_scale_option(data[7:0]);

    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (cfg_reset_count != start_reset)
        break;
      if (axi_awvalid && axi_awready)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready)
        data_done = 1'b1;
      @(negedge clk);
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI write to %02h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end

    // Take the response
    if (cfg_reset_count == start_reset) begin
      repeat (response_delay)
        cfg_step();
      axi_bready = 1'b1;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_reset_count != start_reset)
          break;
        if (axi_bvalid) begin
          response = axi_bresp;
          done = 1'b1;
          break;
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("AXI write to %02h got no response", address));
          break;
        end
      end
    end

    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;

    // Settle the register model
    if (done && response === OKAY) begin
      if (register == 0 && strobe[0])
        enable_model = int'(data[0]);
      if (register == 1 && strobe[0]) begin
        scale_value = data[7:0];
        scale_options = '{scale_value};
      end
    end else if (done) begin
      if (register == 0)
        enable_model = previous_enable;
      if (register == 1)
        scale_options = '{scale_value};
    end
  endtask

  task automatic axi_read(input logic [7:0] address, input int data_delay, output logic [31:0] data,
                          output logic [1:0] response, output bit done);
    int waited;
    int start_reset;

    done = 1'b0;
    data = 'x;
    response = 2'bxx;
    cfg_align();
    start_reset = cfg_reset_count;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_reset_count != start_reset)
        break;
      if (axi_arready) begin
        @(negedge clk);
        axi_arvalid = 1'b0;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI read of %02h not accepted", address));
        break;
      end
    end

    // Take the data
    if (cfg_reset_count == start_reset && !axi_arvalid) begin
      repeat (data_delay)
        cfg_step();
      axi_rready = 1'b1;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_reset_count != start_reset)
          break;
        if (axi_rvalid) begin
          data = axi_rdata;
          response = axi_rresp;
          done = 1'b1;
          break;
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("AXI read of %02h returned no data", address));
          break;
        end
      end
    end

    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, random_below(3), response, done);
    if (!done)
      fail($sformatf("AXI write to %02h did not finish", address));
    else if (response !== expected)
      fail($sformatf("AXI write to %02h: response %b, expected %b", address, response, expected));
  endtask

  task automatic read_register(input logic [7:0] address, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, random_below(3), data, response, done);
    if (!done)
      fail($sformatf("AXI read of %02h did not finish", address));
    else if (response !== expected)
      fail($sformatf("AXI read of %02h: response %b, expected %b", address, response, expected));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_register(address, OKAY, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic set_enable(input bit enable);
    write_register(CONTROL, {31'b0, enable}, 4'hF, OKAY);
  endtask

  task automatic set_scale(input logic [7:0] scale);
    write_register(SCALE, {24'b0, scale}, 4'hF, OKAY);
  endtask

  task automatic read_lanes(output int lanes);
    logic [31:0] data;
    read_register(LANES, OKAY, data);
    lanes = int'(data[4:0]);
    if (data[31:5] != 0 || lanes < 8 || lanes > 16)
      fail($sformatf("LANES reads %08h, expected 8 to 16 in bits 4:0", data));
  endtask

  // Resets
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    core_epoch++;
    purge_queues();
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Queries that were being accepted around the reset may carry either scale.
  // ENABLE is taken as 0 one clk cycle after the reset's minimum length, the time the query station needs to see it.
  task automatic cfg_reset_pulse();
    int writes;
    cfg_rst_n = 1'b0;
    cfg_reset_count++;
    enable_model = 2;
    add_scale_option(SCALE_DEFAULT);
    repeat (CFG_RESET_CYCLES)
      @(posedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
    scale_value = SCALE_DEFAULT;
    scale_options = '{SCALE_DEFAULT};
    writes = control_writes;
    fork
      begin
        @(negedge clk);
        if (control_writes == writes)
          enable_model = 0;
      end
    join_none
  endtask

  // Both resets from the first instant, at their minimum lengths
  task automatic reset_at_start();
    fork
      core_reset_pulse();
      cfg_reset_pulse();
    join
  endtask

  task automatic start_core(input logic [7:0] scale);
    wait_core_ready(400);
    set_enable(1'b1);
    if (scale != SCALE_DEFAULT)
      set_scale(scale);
  endtask

  // R8, R12: sustained workload
  // Five tiles at 40% occupancy, 410 tokens each in random order, stream in while the queries of the current
  // tile run. Each of the first four tiles gets as many queries as it has tokens (+queries overrides), with
  // windows centred on positions uniform over the tile and dilation 1, 2 and 4 in equal shares, offered back to
  // back. The rate is occupied keys over the cycles from the first accepted query to the last result. The idle
  // window that follows gives the idle power.
  task automatic run_workload();
    int lanes;
    real rate;
    real peak;
    longint busy_cycles;
    realtime idle_start;
    int queries;

    if (!$value$plusargs("queries=%d", queries))
      queries = (40 * POSITIONS + 50) / 100;
    watchdog_limit = 30000 + 40 * 4 * queries;
    start_core(8'h0C);
    read_lanes(lanes);
    peak = 4.0 * lanes / 16.0;
    ready_mode = READY_RANDOM;
    ready_percent = 95;

    for (int t = 0; t < 5; t++)
      push_random_tile(40, VECTOR_RANDOM, t == 2);
    for (int t = 0; t < 4; t++)
      for (int n = 0; n < queries; n++)
        push_query(random_below(SIDE), random_below(SIDE), random_below(3), random_vector(VECTOR_RANDOM),
                   n == queries - 1);
    wait_quiet(20000 + 20 * 4 * queries, "workload");

    busy_cycles = last_result_cycle - first_query_cycle;
    rate = (busy_cycles > 0) ? real'(keys_scored) / real'(busy_cycles) : 0.0;
    $display("workload: %0d queries, %0d keys in %0d cycles", queries_accepted, keys_scored, busy_cycles);
    $display("FIGURE keys_per_cycle %0.3f", rate);
    $display("FIGURE peak_keys_per_cycle %0.3f", peak);
    $display("FIGURE busy_start_ns %0.3f", first_query_time / 1ns);
    $display("FIGURE busy_end_ns %0.3f", last_result_time / 1ns);

    // Let the gates close, then hold the block idle
    ready_mode = READY_MANUAL;
    ready_manual = 1'b1;
    wait_cycles(100);
    expect_register(STATUS, STATUS_READY | STATUS_BUSY, STATUS_READY, "idle status");
    wait_cycles(100);
    idle_start = $realtime;
    wait_cycles(2100);
    $display("FIGURE idle_start_ns %0.3f", idle_start / 1ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime / 1ns);
  endtask

  // Tile edges and every dilation
  // A full tile is queried at every combination of clipped, aligned and inside references for each dilation code,
  // so every edge and corner clips a window. A second tile at 55% takes references anywhere.
  task automatic run_edges();
    int references[$];
    int step;

    watchdog_limit = 30000;
    start_core(8'h14);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    push_random_tile(100, VECTOR_RANDOM, 1'b0);
    push_random_tile(55, VECTOR_MIXED, 1'b1);

    for (int code = 0; code < 4; code++) begin
      step = dilation_step(2'(code));
      references = '{0, 4 * step - 1, 4 * step, 31 - 3 * step, 32 - 3 * step, 31};
      if (code == 3)
        references = '{0, 16, 31};
      foreach (references[i])
        foreach (references[j])
          push_query(references[i], references[j], code, random_vector(VECTOR_RANDOM), 1'b0);
    end
    push_query_marker(1'b1);
    for (int n = 0; n < 100; n++)
      push_anywhere_query(VECTOR_MIXED, n == 99);
    wait_quiet(25000, "edges");
  endtask

  // R4, R6: empty tiles, empty windows and duplicate tokens
  task automatic run_empty();
    int block_positions[$];
    int x;
    int y;

    watchdog_limit = 30000;
    start_core(SCALE_DEFAULT);
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // Tile 0: ignored markers, then an empty tile closed by a marker
    push_token_marker(1'b0);
    push_token_marker(1'b0);
    push_token_marker(1'b1);
    for (int n = 0; n < 6; n++) begin
      push_anywhere_query(VECTOR_RANDOM, 1'b0);
      push_query_marker(1'b0);
    end
    push_query_marker(1'b1);

    // Tile 1: tokens in one 8 by 8 block, ignored markers elsewhere
    position_list.delete();
    for (int n = 0; n < 64; n++)
      if (random_below(2) == 0)
        position_list.push_back((n / 8) * SIDE + (n % 8));
    shuffle_positions();
    foreach (position_list[n]) begin
      push_token(position_list[n] % SIDE, position_list[n] / SIDE, random_vector(VECTOR_RANDOM),
                 random_vector(VECTOR_RANDOM), 1'b0);
      if (n % 8 == 0)
        push_token_marker(1'b0);
    end
    push_token(3, 3, random_vector(VECTOR_RANDOM), random_vector(VECTOR_RANDOM), 1'b1);
    for (int n = 0; n < 8; n++)
      push_query(random_range(12, 31), random_range(12, 31), 0, random_vector(VECTOR_RANDOM), 1'b0);
    for (int n = 0; n < 8; n++)
      push_query(random_range(0, 11), random_range(0, 11), random_below(4), random_vector(VECTOR_RANDOM), 1'b0);
    push_query(16, 16, 2, random_vector(VECTOR_RANDOM), 1'b0);
    push_query(28, 28, 0, random_vector(VECTOR_RANDOM), 1'b1);

    // Tile 2: one position in each 8 by 8 block written 0x0F then 0xF0, some a third time
    block_positions.delete();
    for (int b = 0; b < 16; b++) begin
      x = (b % 4) * 8 + random_below(8);
      y = (b / 4) * 8 + random_below(8);
      block_positions.push_back(y * SIDE + x);
      push_token(x, y, filled_vector(8'h0F), filled_vector(8'h0F), 1'b0);
    end
    foreach (block_positions[b])
      push_token(block_positions[b] % SIDE, block_positions[b] / SIDE, filled_vector(8'hF0), filled_vector(8'hF0),
                 1'b0);
    for (int b = 0; b < 16; b += 3)
      push_token(block_positions[b] % SIDE, block_positions[b] / SIDE, random_vector(VECTOR_RANDOM),
                 random_vector(VECTOR_RANDOM), 1'b0);
    push_token_marker(1'b1);
    for (int b = 0; b < 16; b++)
      push_query((b % 4) * 8 + 4, (b / 4) * 8 + 4, 0, random_vector(VECTOR_RANDOM), 1'b0);
    for (int n = 0; n < 4; n++)
      push_query(random_range(16, 19), random_range(16, 19), 2, random_vector(VECTOR_RANDOM), n == 3);

    // Tile 3: full, over the storage of tile 1
    push_random_tile(100, VECTOR_RANDOM, 1'b0);
    for (int n = 0; n < 16; n++)
      push_anywhere_query(VECTOR_RANDOM, n == 15);

    // Tile 4: half of tile 2's positions again with new values; the rest must read empty
    position_list.delete();
    for (int b = 0; b < 16; b += 2)
      position_list.push_back(block_positions[b]);
    push_listed_tile(VECTOR_RANDOM, 1'b0);
    for (int b = 0; b < 16; b++)
      push_query((b % 4) * 8 + 4, (b / 4) * 8 + 4, 0, random_vector(VECTOR_RANDOM), 1'b0);
    push_query(16, 16, 2, random_vector(VECTOR_RANDOM), 1'b1);

    // Tile 5: empty, over the storage of the full tile 3
    push_token_marker(1'b1);
    for (int n = 0; n < 8; n++)
      push_anywhere_query(VECTOR_RANDOM, 1'b0);
    push_query_marker(1'b1);
    wait_quiet(25000, "empty");
  endtask

  // R3, R6: three or more tiles, slow tokens, back-to-back queries and a long gap inside one tile's queries
  // Tiles 2 and 3 rewrite part of tiles 0 and 1, which share their storage, with new values.
  task automatic run_tiles();
    int earlier [2][$];

    watchdog_limit = 40000;
    start_core(8'h18);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    token_gap_percent = 70;

    for (int t = 0; t < 4; t++) begin
      if (t < 2) begin
        pick_positions(POSITIONS * 3 / 10);
        earlier[t] = position_list;
      end else begin
        position_list.delete();
        foreach (earlier[t - 2][n])
          if (random_below(2) == 0)
            position_list.push_back(earlier[t - 2][n]);
        for (int n = 0; n < 60; n++)
          position_list.push_back(random_below(POSITIONS));
        shuffle_positions();
      end
      push_listed_tile(VECTOR_RANDOM, t == 3);
    end

    // Tile 0, then half of tile 1
    for (int n = 0; n < 24; n++)
      push_centred_query(random_below(4), VECTOR_RANDOM, n == 23);
    for (int n = 0; n < 12; n++)
      push_centred_query(random_below(4), VECTOR_RANDOM, 1'b0);

    // Hold the rest of tile 1 back until tile 2 is complete
    wait_token_group(3, 20000);
    wait_results(5000, "first half of tile 1");
    wait_cycles(100);
    expect_register(STATUS, 32'h1F, STATUS_READY | STATUS_CURRENT_VALID | STATUS_CURRENT_TILE | STATUS_NEXT_COMPLETE,
                    "status in the gap");
    wait_cycles(300);
    if (token_group != 3)
      fail("tokens of tile 3 accepted while tiles 1 and 2 were both held");

    // Rest of tile 1, then tiles 2 and 3 with no gap after each last query
    for (int n = 0; n < 12; n++)
      push_centred_query(random_below(4), VECTOR_RANDOM, n == 11);
    for (int t = 2; t < 4; t++)
      for (int n = 0; n < 24; n++)
        push_anywhere_query(VECTOR_RANDOM, n == 23);
    wait_quiet(20000, "tiles");

    // Send a tile's last query alone, with the next tile complete and the tile after it waiting
    // Its window covers eight bitmap words of a full tile, eight keys each, so the generator is still reading
    // the tile's words while the issuer works through the first ones. The swap must wait for those reads,
    // because the clear that follows it empties the same words.
    token_gap_percent = 0;
    push_random_tile(100, VECTOR_RANDOM, 1'b0);
    push_random_tile(100, VECTOR_RANDOM, 1'b0);
    for (int t = 0; t < 3; t++) begin
      wait_token_group(6 + t, 5000);
      for (int n = 0; n < 6; n++)
        push_anywhere_query(VECTOR_RANDOM, 1'b0);
      wait_results(3000, "queries ahead of a lone last query");
      wait_cycles(20);
      push_query(random_range(4, 28), 8 * (t + 1), 0, random_vector(VECTOR_RANDOM), 1'b1);
      if (t < 2)
        push_random_tile(100, VECTOR_RANDOM, 1'b0);
      wait_results(3000, "lone last query");
    end
    wait_quiet(5000, "tiles after the lone last queries");
  endtask

  // R5, R7: random back pressure on result_ready, then every output buffer filled and drained, then a tile's
  // last query held in the query station while the buffers are full
  task automatic run_backpressure();
    int stalled;
    int held;

    watchdog_limit = 60000;
    start_core(SCALE_DEFAULT);
    ready_mode = READY_BURSTY;

    // Bursty result_ready with single-cycle pulses, single-cycle drops and long stalls
    for (int t = 0; t < 3; t++)
      push_random_tile(30, VECTOR_RANDOM, 1'b0);
    push_random_tile(10, VECTOR_MIXED, 1'b0);
    for (int t = 0; t < 3; t++)
      for (int n = 0; n < 80; n++)
        push_anywhere_query(VECTOR_MIXED, n == 79);
    wait_quiet(25000, "bursty result_ready");

    // Hold result_ready low until no query is taken any more
    // More results are then outstanding than there are tags, so a tag is matched together with its data.
    ready_mode = READY_MANUAL;
    ready_manual = 1'b0;
    tag_reuse = 1'b1;
    held = queries_accepted;
    for (int n = 0; n < 600; n++)
      push_query(random_below(SIDE), random_below(SIDE), 0, random_vector(VECTOR_MIXED), 1'b0);
    push_query_marker(1'b1);
    stalled = 0;
    while (stalled < 400) begin
      @(negedge clk);
      stalled = (query_busy && !query_ready) ? stalled + 1 : 0;
      if (query_queue.size() == 0) begin
        fail("every query was taken while result_ready was held low");
        break;
      end
    end
    held = queries_accepted - held;
    $display("backpressure: %0d results held with result_ready low", held);
    if (held < 4 * 128)
      fail($sformatf("only %0d results held before query_ready stayed low, four buffers hold %0d", held, 4 * 128));
    expect_register(STATUS, STATUS_BUSY, STATUS_BUSY, "status with full buffers");

    // Drain
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_quiet(15000, "drain of full buffers");
    tag_reuse = 1'b0;

    // Hold a tile's last query in the query station behind an older one, with the next tile complete
    // Every buffer is reserved, so the station keeps the tile's last two queries. One result is then taken,
    // which lets only the older one go, and the tiles must not swap before the last one has gone too. The
    // second round takes one more marker, so the older query sits in the other station entry.
    push_random_tile(50, VECTOR_RANDOM, 1'b0);
    for (int round = 0; round < 2; round++) begin
      push_random_tile(50, VECTOR_RANDOM, 1'b0);
      ready_mode = READY_MANUAL;
      ready_manual = 1'b0;
      tag_reuse = 1'b1;
      if (round == 1)
        push_query_marker(1'b0);
      for (int n = 0; n < 4 * 128 + 1; n++)
        push_centred_query(random_below(3), VECTOR_RANDOM, 1'b0);
      push_centred_query(random_below(3), VECTOR_RANDOM, 1'b1);
      stalled = 0;
      while (query_queue.size() != 0 || query_busy) begin
        @(negedge clk);
        stalled++;
        if (stalled > 10000) begin
          fail("the last query of a tile was not taken while the buffers filled");
          break;
        end
      end
      wait_token_group(6 + round, 5000);
      wait_cycles(300);

      // Take exactly one result
      // ready_manual changes just after a rising edge, so the result_ready driver applies it at the next falling
      // edge without a race.
      held = results_received;
      @(posedge clk);
      #1ps;
      ready_manual = 1'b1;
      while (results_received == held) begin
        @(posedge clk);
        #1ps;
      end
      ready_manual = 1'b0;
      @(negedge clk);
      wait_cycles(300);
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      wait_quiet(10000, "drain after a held last query");
      tag_reuse = 1'b0;
    end
  endtask

  // One reset case in mid-traffic, with an AXI transfer running
  // kind 0: rst_n alone during a SCALE write, kind 1: cfg_rst_n alone during a write or read,
  // kind 2: both together. offset is the clk cycle of the transfer at which the reset starts.
  task automatic reset_case(input int kind, input int offset);
    logic [7:0] new_scale;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    bit write_done;
    int accepted;

    // Start traffic
    new_scale = 8'(random_range(1, 255));
    push_random_tile(12, VECTOR_RANDOM, random_below(2) == 0);
    push_random_tile(12, VECTOR_RANDOM, 1'b0);
    for (int n = 0; n < 16; n++)
      push_centred_query(random_below(3), VECTOR_RANDOM, n == 15);
    for (int n = 0; n < 6; n++)
      push_anywhere_query(VECTOR_RANDOM, 1'b0);
    wait_cycles(random_range(60, 160));
    if (offset % 2 == 1)
      wait_cycles(1);
    cfg_align();

    // Run the transfer and the reset together
    write_done = 1'b0;
    fork
      begin
        if (kind == 1 && offset % 2 == 1) begin
          axi_read(STATUS, 1, data, response, done);
        end else begin
          axi_write(SCALE, {24'b0, new_scale}, 4'hF, 1, response, done);
          write_done = done;
        end
      end
      begin
        wait_cycles(offset);
        case (kind)
          0: begin
            core_reset_pulse();
          end
          1: begin
            cfg_reset_pulse();
          end
          default: begin
            fork
              core_reset_pulse();
              cfg_reset_pulse();
            join
          end
        endcase
      end
      begin
        if (kind != 1) begin
          wait_cycles(offset + CORE_RESET_GRACE + 1);
          push_token_marker(1'b1);
          push_random_tile(10, VECTOR_RANDOM, 1'b0);
          push_centred_query(0, VECTOR_RANDOM, 1'b0);
        end
      end
    join

    // Access the registers in the first cycle after the reset
    if (kind == 0) begin
      if (!write_done)
        fail("SCALE write did not finish across a core reset");
      expect_register(STATUS, STATUS_READY, 32'h0, "status in the bitmap clear");
      expect_register(SCALE, 32'hFF, {24'b0, new_scale}, "SCALE after a core reset");
      expect_register(CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after a core reset");
    end else begin
      if (kind == 2)
        expect_register(STATUS, STATUS_READY, 32'h0, "status in the bitmap clear");
      if (kind == 1 && offset % 2 == 0) begin
        axi_write(SCALE, {24'b0, new_scale}, 4'hF, 0, response, done);
        if (!done || response !== OKAY)
          fail("SCALE write in the first cycle after a configuration reset failed");
        expect_register(SCALE, 32'hFFFF_FFFF, {24'b0, new_scale}, "SCALE written after a configuration reset");
      end else begin
        expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after a configuration reset");
        expect_register(SCALE, 32'hFFFF_FFFF, {24'b0, SCALE_DEFAULT}, "SCALE after a configuration reset");
      end

      // No query is taken until ENABLE is written again
      accepted = queries_accepted;
      wait_cycles(120);
      if (queries_accepted != accepted)
        fail("query accepted after a configuration reset before ENABLE was written");
      set_enable(1'b1);
    end
    wait_quiet(12000, "traffic after a reset");

    // Close the current tile so that the next case starts from a known tile
    push_query_marker(1'b1);
    wait_quiet(2000, "tile close after a reset");
  endtask

  // R1: each reset alone and both together, started in each cycle of an AXI transfer, in mid-traffic
  // The run starts from random register values (+verilator+rand+reset+2 in its plusargs).
  task automatic run_reset();
    watchdog_limit = 60000;
    start_core(8'h22);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int offset = 0; offset < 8; offset++) begin
      reset_case(0, offset);
      reset_case(1, offset);
      if (offset < 6)
        reset_case(2, offset);
    end
  endtask

  // Send one query to an idle block and take its result late, which leaves its latency in last_latency
  task automatic isolated_query(input int x, input int y, input bit last);
    int waited;
    wait_cycles(150);
    push_query(x, y, 0, random_vector(VECTOR_RANDOM), last);
    waited = 0;
    while (!result_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 500) begin
        fail("isolated query gave no result");
        break;
      end
    end
    wait_cycles(random_range(20, 80));
    ready_manual = 1'b1;
    wait_results(200, "isolated query");
    ready_manual = 1'b0;
  endtask

  // Send one query to idle slices while a token stream into another bank holds every bank gate open
  // The stream starts 16 transfers ahead of the query and must still be running when the result is offered, so
  // a grant falls in every cycle of the query's life. It writes the next tile in a bank that the window does not
  // read, so it never meets the window's read at an arbiter.
  task automatic streamed_query(input int x, input int y, input int stream_bank);
    int columns[$];
    int start;
    int waited;

    // Pick the stream's columns
    for (int column = 0; column < SIDE; column++)
      if (bank_at(column) == stream_bank)
        columns.push_back(column);
    wait_cycles(150);

    // Start the stream, then send the query
    start = tokens_accepted;
    for (int n = 0; n < 96; n++)
      push_token(columns[random_below(columns.size())], random_below(SIDE), random_vector(VECTOR_RANDOM),
                 random_vector(VECTOR_RANDOM), 1'b0);
    waited = 0;
    while (tokens_accepted < start + 16) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("token stream into bank %0d: %0d of 16 tokens taken in %0d cycles", stream_bank,
                       tokens_accepted - start, waited));
        break;
      end
    end
    push_query(x, y, 0, random_vector(VECTOR_RANDOM), 1'b0);

    // Take the result late, with the stream still running when it is offered
    wait_result_valid(500, "streamed query");
    if (token_queue.size() == 0)
      fail($sformatf("token stream into bank %0d ended before the streamed query's result", stream_bank));
    wait_cycles(random_range(20, 80));
    ready_manual = 1'b1;
    wait_results(200, "streamed query");
    ready_manual = 1'b0;
    wait_quiet(500, "token stream");
  endtask

  // Hold four empty windows' results at the port while the next queries arrive
  // A slice stays clocked while it holds a result reservation, so the queries that follow are dispatched one a
  // cycle, without the gate wake-up that the issue model leaves out. The caller raises result_ready once its
  // queries are taken, long before their first result.
  task automatic hold_slices_open();
    ready_manual = 1'b0;
    for (int n = 0; n < 4; n++)
      push_query(28, 28, 0, random_vector(VECTOR_RANDOM), 1'b0);
    wait_cycles(100);
  endtask

  task automatic wait_queries_taken();
    int waited;
    waited = 0;
    while (query_queue.size() != 0 || query_busy) begin
      @(negedge clk);
      waited++;
      if (waited > 500) begin
        fail("queries of a timing case not taken");
        return;
      end
    end
  endtask

  // Four windows of one shape, dispatched one a cycle to four clocked slices
  // Each window spans eight bitmap words (rows 4 to 11 of one 8-column block) with one key in each, and each
  // window reads the two banks of a different partition, so no two slices meet at a bank. An issuer holds a
  // word's last key until the next word is queued, so every issuer waits on the generator, which reads one word
  // a cycle round robin over the slices with words left. The slices' words are then read in turn, each window's
  // last word one cycle after the previous window's, and the results leave one cycle apart in dispatch order.
  // The issue model grants the four last keys 33, 34, 35 and 36 cycles after the tile swap.
  task automatic rotation_case();
    int columns [4][2];
    int tags [4];
    int group;
    longint offset;

    // Columns of partitions 0 to 3 in blocks 0 to 3
    columns = '{'{0, 1}, '{10, 11}, '{22, 23}, '{28, 29}};
    position_list.delete();
    for (int w = 0; w < 4; w++)
      for (int y = 4; y < 12; y++)
        position_list.push_back(y * SIDE + columns[w][y % 2]);
    shuffle_positions();
    group = token_group + 1;
    push_listed_tile(VECTOR_RANDOM, 1'b0);
    wait_token_group(group, 3000);

    hold_slices_open();
    for (int w = 0; w < 4; w++) begin
      push_query(8 * w + 4, 8, 0, random_vector(VECTOR_RANDOM), 1'b0);
      tags[w] = int'(query_queue[$].query.tag);
    end
    wait_queries_taken();
    ready_manual = 1'b1;
    wait_results(2000, "windows of one shape in four slices");

    $display("idle: windows of one shape in four slices, results at %0d, %0d and %0d cycles after the first",
             result_cycle[tags[1]] - result_cycle[tags[0]], result_cycle[tags[2]] - result_cycle[tags[0]],
             result_cycle[tags[3]] - result_cycle[tags[0]]);
    for (int w = 1; w < 4; w++) begin
      offset = result_cycle[tags[w]] - result_cycle[tags[0]];
      if (offset != w)
        fail($sformatf("windows of one shape in four slices: query %0d's result %0d cycles after query 0's, expected %0d",
                       w, offset, w));
    end

    push_query_marker(1'b1);
    wait_quiet(2000, "windows of one shape in four slices");
  endtask

  // A one-key window, then a four-key window, in each slice
  // The first four queries fill one slot of every slice. Their windows span 2, 4, 6 and 8 bitmap words with the
  // key in the last word, so they end some cycles apart. The four equal windows behind them (20, 0) at dilation
  // 2 hold four keys in column 16, all in bank 2, in two words that are queued well before they are needed. Each
  // slice's second window must start exactly 16 cycles after its first, and its keys then take one cycle each
  // (two at 8 lanes), so every second result comes exactly 19 cycles (22 at 8 lanes) after the first result of
  // the same slice. The windows end in order of their words, so the sorted first and second results pair up by
  // slice. At 16 lanes the issue model grants the first windows' keys 8, 17, 24 and 29 cycles after the tile
  // swap and the second windows' last keys at 27, 36, 43 and 48.
  task automatic interval_case();
    int first_tags [4];
    int second_tags [4];
    longint first_cycles[$];
    longint second_cycles[$];
    int group;
    longint interval;
    int expected;
    logic [31:0] lanes;
    logic [1:0] response;
    bit done;

    // Read the slice width without a random response delay, which keeps the rest of the run unchanged
    axi_read(LANES, 0, lanes, response, done);
    if (!done || response !== OKAY || (lanes != 32'd8 && lanes != 32'd16))
      fail($sformatf("window start interval: LANES reads %08h with response %b", lanes, response));

    position_list = '{6 * SIDE + 0, 23 * SIDE + 1, 17 * SIDE + 24, 27 * SIDE + 8,
                      0 * SIDE + 16, 2 * SIDE + 16, 4 * SIDE + 16, 6 * SIDE + 16};
    shuffle_positions();
    group = token_group + 1;
    push_listed_tile(VECTOR_RANDOM, 1'b0);
    wait_token_group(group, 3000);

    hold_slices_open();
    push_query(4, 0, 1, random_vector(VECTOR_RANDOM), 1'b0);
    first_tags[0] = int'(query_queue[$].query.tag);
    push_query(4, 20, 0, random_vector(VECTOR_RANDOM), 1'b0);
    first_tags[1] = int'(query_queue[$].query.tag);
    push_query(28, 14, 0, random_vector(VECTOR_RANDOM), 1'b0);
    first_tags[2] = int'(query_queue[$].query.tag);
    push_query(12, 24, 0, random_vector(VECTOR_RANDOM), 1'b0);
    first_tags[3] = int'(query_queue[$].query.tag);
    for (int n = 0; n < 4; n++) begin
      push_query(20, 0, 1, random_vector(VECTOR_RANDOM), 1'b0);
      second_tags[n] = int'(query_queue[$].query.tag);
    end
    wait_queries_taken();
    ready_manual = 1'b1;
    wait_results(2000, "window start interval");

    foreach (first_tags[n]) begin
      first_cycles.push_back(result_cycle[first_tags[n]]);
      second_cycles.push_back(result_cycle[second_tags[n]]);
    end
    first_cycles.sort();
    second_cycles.sort();
    $display("idle: window start interval, second results %0d, %0d, %0d and %0d cycles after the first ones",
             second_cycles[0] - first_cycles[0], second_cycles[1] - first_cycles[1],
             second_cycles[2] - first_cycles[2], second_cycles[3] - first_cycles[3]);
    expected = WINDOW_INTERVAL + 3 * ((lanes == 32'd8) ? 2 : 1);
    foreach (first_cycles[n]) begin
      interval = second_cycles[n] - first_cycles[n];
      if (interval != expected)
        fail($sformatf("window start interval: second result of slice %0d in order %0d cycles after the first, expected %0d",
                       n, interval, expected));
    end

    push_query_marker(1'b1);
    wait_quiet(2000, "window start interval");
  endtask

  // R1, R2: isolated queries to idle slices, result_ready late each time, the same windows with the bank gates
  // held open, a query after a long idle and a query in the first cycle after a core reset
  // Only end-to-end latency is visible here. The RTL's own assertions check the 8-cycle bank read bound. The
  // read path takes exactly six cycles for near and far banks alike, and the isolated windows below come in two
  // shapes (four or five bitmap words, any key in the second). Within a shape every one-key query must therefore
  // take exactly as long as every other, and so must every empty window.
  task automatic run_idle();
    int bank_block [8];
    int block_position [16];
    int latency_low;
    int latency_high;
    int empty_low;
    int empty_high;
    int shut_latency;
    int block;
    int x;
    int y;
    int position;

    watchdog_limit = 40000;

    // Tile 0 and its one query are offered from the first cycle after the reset
    wait_cycles(CORE_RESET_GRACE + 2);
    push_token_marker(1'b1);
    push_query(5, 9, 1, random_vector(VECTOR_RANDOM), 1'b0);
    push_query_marker(1'b1);
    while (!rst_n)
      @(negedge clk);
    set_enable(1'b1);
    ready_mode = READY_MANUAL;
    ready_manual = 1'b1;
    wait_quiet(2000, "query after reset");

    // Tile 1: one key in eight blocks, one block for each bank; the other blocks are empty
    for (int b = 0; b < 16; b++)
      block_position[b] = -1;
    position_list.delete();
    for (int bank = 0; bank < 8; bank++) begin
      block = 2 * bank + (bank / 4 + bank) % 2;
      bank_block[bank] = block;
      y = (block / 4) * 8 + 1;
      for (int offset = 0; offset < 8; offset++) begin
        x = (block % 4) * 8 + offset;
        if (int'(wau_pkg::bank_of(5'(x), 5'(y))) == bank)
          block_position[block] = y * SIDE + x;
      end
      if (block_position[block] < 0)
        block_position[block] = y * SIDE + (block % 4) * 8 + bank;
      position_list.push_back(block_position[block]);
    end
    shuffle_positions();
    push_listed_tile(VECTOR_RANDOM, 1'b0);
    wait_token_group(2, 3000);

    // Isolated queries, each to idle slices, with the result taken late
    latency_low = 1 << 30;
    latency_high = 0;
    empty_low = 1 << 30;
    empty_high = 0;
    ready_manual = 1'b0;
    for (int n = 0; n < 24; n++) begin
      block = (n < 16) ? bank_block[n % 8] : random_below(16);
      if (n >= 8 && n < 16)
        block = (bank_block[n % 8] % 2 == 0) ? bank_block[n % 8] + 1 : bank_block[n % 8] - 1;
      isolated_query((block % 4) * 8 + 4, (block / 4) * 8 + 4, 1'b0);
      if (block_position[block] >= 0) begin
        latency_low = (last_latency < latency_low) ? last_latency : latency_low;
        latency_high = (last_latency > latency_high) ? last_latency : latency_high;
      end else begin
        empty_low = (last_latency < empty_low) ? last_latency : empty_low;
        empty_high = (last_latency > empty_high) ? last_latency : empty_high;
      end
    end
    $display("idle: one-key latency %0d to %0d cycles, empty-window latency %0d to %0d cycles",
             latency_low, latency_high, empty_low, empty_high);
    $display("FIGURE isolated_latency_cycles %0d", latency_high);
    if (latency_high != latency_low)
      fail($sformatf("isolated one-key latency differs by %0d cycles between banks", latency_high - latency_low));
    if (empty_high != empty_low)
      fail($sformatf("isolated empty-window latency differs by %0d cycles", empty_high - empty_low));

    // The same one-key windows with every bank gate held open
    // Each isolated query above came 150 cycles after the block went idle, far beyond the 8 cycles that a grant
    // holds the bank gates, so its read found them shut and waited one cycle while the enable rose. With a
    // token stream holding the gates open, the read is granted at once and the window takes one cycle less.
    shut_latency = latency_low;
    latency_low = 1 << 30;
    latency_high = 0;
    for (int bank = 0; bank < 8; bank++) begin
      block = bank_block[bank];
      streamed_query((block % 4) * 8 + 4, (block / 4) * 8 + 4, (bank + 4) % 8);
      latency_low = (last_latency < latency_low) ? last_latency : latency_low;
      latency_high = (last_latency > latency_high) ? last_latency : latency_high;
    end
    $display("idle: one-key latency %0d to %0d cycles with the bank gates held open, %0d with them shut",
             latency_low, latency_high, shut_latency);
    if (latency_low != shut_latency - 1 || latency_high != shut_latency - 1)
      fail($sformatf("one-key latency %0d to %0d cycles with the bank gates held open, expected %0d, one less than with them shut after an idle",
                     latency_low, latency_high, shut_latency - 1));

    // Isolated windows one row lower, which also cover the first row of the next block row
    // Each spans five bitmap words with its one key in the second. The last block row is left out, because
    // its windows would be clipped.
    latency_low = 1 << 30;
    latency_high = 0;
    empty_low = 1 << 30;
    empty_high = 0;
    for (int n = 0; n < 12; n++) begin
      block = bank_block[n % 6];
      if (n >= 6)
        block = (block % 2 == 0) ? block + 1 : block - 1;
      isolated_query((block % 4) * 8 + 4, (block / 4) * 8 + 5, n == 11);
      if (block_position[block] >= 0) begin
        latency_low = (last_latency < latency_low) ? last_latency : latency_low;
        latency_high = (last_latency > latency_high) ? last_latency : latency_high;
      end else begin
        empty_low = (last_latency < empty_low) ? last_latency : empty_low;
        empty_high = (last_latency > empty_high) ? last_latency : empty_high;
      end
    end
    $display("idle: five-word windows, one-key latency %0d to %0d cycles, empty-window latency %0d to %0d cycles",
             latency_low, latency_high, empty_low, empty_high);
    if (latency_high != latency_low)
      fail($sformatf("isolated five-word one-key latency differs by %0d cycles between banks",
                     latency_high - latency_low));
    if (empty_high != empty_low)
      fail($sformatf("isolated five-word empty-window latency differs by %0d cycles", empty_high - empty_low));

    // A query after a long idle
    ready_manual = 1'b1;
    wait_cycles(1500);
    push_random_tile(20, VECTOR_RANDOM, 1'b0);
    wait_token_group(3, 3000);
    wait_cycles(1000);
    push_centred_query(random_below(3), VECTOR_RANDOM, 1'b0);
    push_centred_query(random_below(3), VECTOR_RANDOM, 1'b1);
    wait_quiet(2000, "query after a long idle");

    // Read order among slices and the window start interval
    rotation_case();
    interval_case();

    // Core reset at minimum length with every gate shut, and a query in the first allowed cycle
    wait_cycles(500);
    fork
      core_reset_pulse();
      begin
        wait_cycles(CORE_RESET_GRACE + 1);
        push_random_tile(5, VECTOR_RANDOM, 1'b0);
        position = position_list[0];
        push_query(position % SIDE, position / SIDE, 0, random_vector(VECTOR_RANDOM), 1'b1);
      end
    join
    wait_quiet(2000, "query after the reset");
  endtask

  function automatic longint floor_divide(input longint dividend, input longint divisor);
    longint quotient;
    quotient = dividend / divisor;
    if (dividend % divisor != 0 && dividend < 0)
      quotient--;
    return quotient;
  endfunction

  // Values of one channel for keys of the given weights, all at one exponent
  // The channel's sum is chosen so that the normalizer's product lands at most margin units below (or, with
  // below at 0, above) a rounding step, where a wrong product bit moves the output. The first two weights must
  // be 256 and 267. Returns 0 when no sum was found.
  function automatic bit near_step_values(input longint weights[$], input bit below, input longint margin,
                                          output logic [7:0] values[$]);
    longint total;
    longint reciprocal;
    longint low;
    longint high;
    longint candidates[$];
    longint accumulator;
    longint rest;
    longint guess;
    longint value;
    longint first;
    longint second;

    total = 0;
    foreach (weights[j])
      total += weights[j];
    reciprocal = (64'sd1 <<< 24) / total;

    // Collect the sums that round near a step
    for (longint step = -96; step <= 96; step++) begin
      low = below ? step * 16777216 - margin : step * 16777216;
      high = below ? step * 16777216 - 1 : step * 16777216 + margin - 1;
      for (longint sum = -floor_divide(-(low - 8388608), reciprocal); sum <= floor_divide(high - 8388608, reciprocal);
           sum++)
        candidates.push_back(sum);
    end
    if (candidates.size() == 0)
      return 1'b0;
    accumulator = candidates[random_below(candidates.size())];

    // Spread the sum over the keys
    // The last two values solve 256 a + 267 b = rest, using 267 = 11 and 11 * 163 = 1 modulo 256.
    guess = accumulator / (total - 523);
    for (int attempt = 0; attempt < 200; attempt++) begin
      values.delete();
      values.push_back(8'h00);
      values.push_back(8'h00);
      rest = accumulator;
      for (int j = 2; j < weights.size(); j++) begin
        value = clamp(guess + random_range(-8, 8), -128, 127);
        values.push_back(8'(value));
        rest -= weights[j] * value;
      end
      second = (((rest % 256) + 256) % 256 * 163) % 256;
      if (second >= 128)
        second -= 256;
      first = (rest - 267 * second) / 256;
      if (first >= -128 && first <= 127) begin
        values[0] = 8'(first);
        values[1] = 8'(second);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // R8: long, one-key and long queries in a row, with empty windows and two-key windows between
  // Keys are fully packed in the left half; the right half holds blocks of zero, one and two keys. A third tile
  // then holds windows whose results round within a few units of a step.
  task automatic run_normalizer();
    int block_keys [8];
    int wanted_keys [4];
    int block;
    int pattern[$];
    int kind;
    logic [127:0] crafted_query;
    logic [127:0] key;
    longint window_weights [16][$];
    int window_fraction [16][16];
    logic [127:0] window_values [16][16];
    logic [7:0] channel_values[$];
    longint worst_margin;
    bit found;
    int position;

    watchdog_limit = 40000;
    start_core(8'h1C);
    ready_mode = READY_RANDOM;
    ready_percent = 95;

    for (int t = 0; t < 2; t++) begin
      kind = (t == 0) ? VECTOR_RANDOM : VECTOR_EXTREME;
      position_list.delete();
      for (int y = 0; y < SIDE; y++)
        for (int x = 0; x < 16; x++)
          position_list.push_back(y * SIDE + x);
      for (int b = 0; b < 8; b++) begin
        block_keys[b] = b % 3;
        for (int k = 0; k < block_keys[b]; k++)
          position_list.push_back(((b / 2) * 8 + 2 + 3 * k) * SIDE + 16 + (b % 2) * 8 + random_below(8));
      end
      shuffle_positions();
      push_listed_tile(kind, 1'b0);

      // 0: long, 1: one key, 2: empty, 3: two keys
      wanted_keys = '{64, 1, 0, 2};
      pattern.delete();
      for (int n = 0; n < 8; n++)
        pattern = {pattern, 0, 1, 0};
      for (int n = 0; n < 4; n++)
        pattern = {pattern, 0, 2, 0};
      for (int n = 0; n < 8; n++)
        pattern.push_back(1);
      for (int n = 0; n < 8; n++)
        pattern.push_back(2);
      for (int n = 0; n < 4; n++)
        pattern = {pattern, 3, 0};
      foreach (pattern[n]) begin
        case (pattern[n])
          0: push_query(random_range(4, 11), random_range(4, 28), 0, random_vector(kind), 1'b0);
          default: begin
            block = 0;
            for (int tries = 0; tries < 64; tries++) begin
              block = random_below(8);
              if (block_keys[block] == wanted_keys[pattern[n]])
                break;
            end
            push_query(16 + (block % 2) * 8 + 4, (block / 2) * 8 + 4, 0, random_vector(kind), 1'b0);
          end
        endcase
      end
      for (int n = 0; n < 6; n++)
        push_query(random_range(8, 9), random_range(8, 23), 1, random_vector(kind), n == 5);
    end
    wait_quiet(25000, "normalizer");

    // Windows whose channels round just below or just above a step
    // Every key of a window scores at exponent 2, since the query is 32 in channel 0 and 0 elsewhere, the key is
    // 32 + f in channel 0 and SCALE is 0x80. The fractions f give the weights, and the values are then chosen per
    // channel. Each channel rounds from below in every other window and from above in the rest. Two tiles hold 16
    // windows each, one in every 8 by 8 block, and the four copies of a window are sent together to an idle block,
    // which spreads them over the slices.
    set_scale(8'h80);
    crafted_query = '0;
    crafted_query[7:0] = 8'd32;
    worst_margin = 0;
    for (int round = 0; round < 2; round++) begin
      for (int w = 0; w < 16; w++) begin
        window_weights[w].delete();
        for (int k = 0; k < 16; k++) begin
          window_fraction[w][k] = (k < 2) ? k : random_below(16);
          window_weights[w].push_back(exp2_fraction(window_fraction[w][k]));
        end
        for (int c = 0; c < CHANNELS; c++) begin
          found = 1'b0;
          for (longint margin = 16; margin <= 4096 && !found; margin *= 2) begin
            found = near_step_values(window_weights[w], (c / 2 + w) % 2 == 0, margin, channel_values);
            if (found && margin > worst_margin)
              worst_margin = margin;
          end
          for (int k = 0; k < 16; k++)
            window_values[w][k][8*c +: 8] = found ? channel_values[k] : 8'(random_word());
        end

        // Place the keys in block w
        position_list.delete();
        for (int n = 0; n < 64; n++)
          position_list.push_back(n);
        shuffle_positions();
        for (int k = 0; k < 16; k++) begin
          position = ((w / 4) * 8 + position_list[k] / 8) * SIDE + (w % 4) * 8 + position_list[k] % 8;
          key = random_vector(VECTOR_RANDOM);
          key[7:0] = 8'(32 + window_fraction[w][k]);
          push_token(position % SIDE, position / SIDE, key, window_values[w][k], w == 15 && k == 15);
        end
      end
      for (int w = 0; w < 16; w++) begin
        for (int copy = 0; copy < 4; copy++)
          push_query((w % 4) * 8 + 4, (w / 4) * 8 + 4, 0, crafted_query, w == 15 && copy == 3);
        wait_results(2000, "windows near a rounding step");
      end
    end
    $display("normalizer: 32 windows with every channel within %0d units of a rounding step", worst_margin);
    wait_quiet(5000, "normalizer");

    // Windows at both ends of the scaled score's range
    // With SCALE 0x80 the scaled score is s >>> 5, and the query is 1 in channel 0 and 127 elsewhere. In each window
    // key A has 127 (or -128) in every channel and clamps to 2047, fraction 15 (or -2048, fraction 0). Key B
    // scores inside the range with the same integer part, 127 (or -128), and another fraction, so that both
    // weights count in full and the result shows the clamped key's weight. Four windows clamp high, four low.
    crafted_query = {{15{8'd127}}, 8'd1};
    for (int w = 0; w < 8; w++) begin
      bit high;
      int fraction;
      int target;
      int total;
      int rest;
      logic [127:0] key_a;
      logic [127:0] key_b;
      high = w < 4;
      fraction = high ? random_below(15) : 1 + random_below(15);
      target = high ? 2032 + fraction : -2048 + fraction;
      // s = k0 + 127 * (k1 + ... + k15) = 32 * target + 15, with k0 in range
      total = (32 * target + 126) / 127;
      if (32 * target + 126 < 0 && (32 * target + 126) % 127 != 0)
        total = total - 1;
      key_b = '0;
      key_b[7:0] = 8'(32 * target + 15 - 127 * total);
      rest = total;
      for (int c = 1; c < CHANNELS; c++) begin
        key_b[8*c +: 8] = 8'(rest / (CHANNELS - c));
        rest -= rest / (CHANNELS - c);
      end
      key_a = high ? {16{8'd127}} : {16{8'h80}};
      // The windows must score where they are meant to
      begin
        longint dot_a;
        longint dot_b;
        dot_a = 0;
        dot_b = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          dot_a += longint'($signed(crafted_query[8*c +: 8])) * longint'($signed(key_a[8*c +: 8]));
          dot_b += longint'($signed(crafted_query[8*c +: 8])) * longint'($signed(key_b[8*c +: 8]));
        end
        if ((high && (dot_a * 128) >>> 12 <= 2047) || (!high && (dot_a * 128) >>> 12 >= -2048)
            || (dot_b * 128) >>> 12 != longint'(target))
          fail($sformatf("score-range window %0d: scores %0d and %0d, expected a clamped one and %0d", w,
                         (dot_a * 128) >>> 12, (dot_b * 128) >>> 12, target));
      end
      position_list.delete();
      for (int n = 0; n < 64; n++)
        position_list.push_back(n);
      shuffle_positions();
      for (int k = 0; k < 2; k++) begin
        position = ((w / 4) * 8 + position_list[k] / 8) * SIDE + (w % 4) * 8 + position_list[k] % 8;
        push_token(position % SIDE, position / SIDE, (k == 0) ? key_a : key_b, random_vector(VECTOR_EXTREME),
                   w == 7 && k == 1);
      end
    end
    for (int w = 0; w < 8; w++) begin
      for (int copy = 0; copy < 4; copy++)
        push_query((w % 4) * 8 + 4, (w / 4) * 8 + 4, 0, crafted_query, w == 7 && copy == 3);
      wait_results(2000, "windows at the ends of the score range");
    end
    $display("normalizer: 8 windows with a clamped key beside one of the same integer part, 4 at 2047 and 4 at -2048");
    wait_quiet(5000, "normalizer");
  endtask

  // A query that reaches a slice in the cycle in which the slice's only query retires
  // Four short windows fill the four slices, so that no slice is idle, and a fifth query follows after a delay
  // that grows by one cycle a round. It goes to a slice that holds one query, and over the rounds it reaches the
  // slice's queue at many offsets from that query's retirement.
  task automatic run_queue();
    int rounds;
    int delays;
    watchdog_limit = 90000;
    start_core(SCALE_DEFAULT);
    ready_mode = READY_RANDOM;
    ready_percent = 100;
    query_gap_percent = 0;
    rounds = 64;
    push_random_tile(10, VECTOR_RANDOM, 1'b0);
    wait_token_group(1, 5000);
    for (int d = 0; d < rounds; d++) begin
      for (int n = 0; n < 4; n++)
        push_anywhere_query(VECTOR_RANDOM, 1'b0);
      while (query_queue.size() != 0 || query_busy)
        @(negedge clk);
      wait_cycles(d);
      push_anywhere_query(VECTOR_RANDOM, d == rounds - 1);
      wait_results(3000, "queue round");
    end
    wait_quiet(5000, "queue");
    $display("queue: %0d rounds of a fifth query behind four short windows, delays 0 to %0d cycles", rounds, rounds - 1);

    // Repeat with windows of one shape, so that the retirement falls in the same cycle of every round
    // Random windows end at scattered times and can miss the cycle. Each slice takes one empty window, and the
    // fifth query goes to the slice that took the first of them, because the dispatcher rotates over slices
    // that are not idle. Each delay is repeated once for every slice.
    delays = 40;
    position_list.delete();
    for (int y = 24; y < 32; y++)
      position_list.push_back(y * SIDE + 28);
    push_listed_tile(VECTOR_RANDOM, 1'b0);
    wait_token_group(2, 5000);
    for (int d = 0; d < delays; d++) begin
      for (int turn = 0; turn < 4; turn++) begin
        wait_cycles(20);
        for (int n = 0; n < 4; n++)
          push_query(4, 4, 0, random_vector(VECTOR_RANDOM), 1'b0);
        while (query_queue.size() != 0 || query_busy)
          @(negedge clk);
        wait_cycles(d);
        push_query(28, 28, 0, random_vector(VECTOR_RANDOM), d == delays - 1 && turn == 3);
        wait_results(3000, $sformatf("queue round of one shape, delay %0d", d));
      end
    end
    wait_quiet(5000, "queue");
    $display("queue: %0d rounds of a fifth query behind four empty windows of one shape, delays 0 to %0d cycles",
             4 * delays, delays - 1);
  endtask

  // SCALE written during traffic; each query keeps the scale captured at its acceptance
  task automatic run_scale();
    bit finished;
    logic [7:0] choices [6];
    logic [1:0] response;
    bit done;

    watchdog_limit = 40000;
    start_core(SCALE_DEFAULT);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    query_gap_percent = 20;
    push_random_tile(50, VECTOR_EXTREME, 1'b0);
    push_random_tile(50, VECTOR_MIXED, 1'b0);
    push_random_tile(30, VECTOR_RANDOM, 1'b1);
    for (int t = 0; t < 3; t++)
      for (int n = 0; n < 100; n++)
        push_anywhere_query((t == 0) ? VECTOR_EXTREME : VECTOR_MIXED, n == 99);

    finished = 1'b0;
    fork
      begin
        wait_quiet(25000, "scale");
        finished = 1'b1;
      end
      begin
        choices = '{8'h00, 8'h01, 8'hFF, 8'h80, 8'h10, 8'h37};
        while (!finished) begin
          wait_cycles(random_range(30, 120));
          if (!finished) begin
            axi_write(SCALE, {24'b0, (random_below(3) == 0) ? 8'(random_word()) : choices[random_below(6)]}, 4'hF,
                      random_below(4), response, done);
            if (!done || response !== OKAY)
              fail("SCALE write during traffic failed");
          end
        end
      end
    join
  endtask

  // Register access, STATUS through a tile's life and ENABLE during traffic
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] other;
    logic [7:0] unmapped [5];
    logic [1:0] response;
    bit done;
    int accepted;
    int lanes;

    watchdog_limit = 30000;
    wait_core_ready(400);

    // Reset values
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reset value");
    expect_register(SCALE, 32'hFFFF_FFFF, {24'b0, SCALE_DEFAULT}, "SCALE reset value");
    expect_register(STATUS, 32'hFFFF_FFFF & ~STATUS_CURRENT_TILE, STATUS_READY, "STATUS after reset");
    read_lanes(lanes);

    // Unmapped offsets answer SLVERR, read zero and change nothing
    unmapped = '{8'h10, 8'h14, 8'h40, 8'h80, 8'hFC};
    foreach (unmapped[n]) begin
      read_register(unmapped[n], SLVERR, data);
      if (data !== 32'h0)
        fail($sformatf("unmapped offset %02h reads %08h", unmapped[n], data));
      write_register(unmapped[n], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after unmapped writes");
    expect_register(SCALE, 32'hFFFF_FFFF, {24'b0, SCALE_DEFAULT}, "SCALE after unmapped writes");

    // Field widths, byte strobes and ignored address bits
    write_register(SCALE, 32'hFFFF_FF5A, 4'hF, OKAY);
    expect_register(SCALE, 32'hFFFF_FFFF, 32'h5A, "SCALE field width");
    write_register(SCALE, 32'h0000_00C3, 4'h0, OKAY);
    expect_register(SCALE, 32'hFFFF_FFFF, 32'h5A, "SCALE after a write without strobes");
    write_register(SCALE, 32'h0000_00C3, 4'hE, OKAY);
    expect_register(SCALE, 32'hFFFF_FFFF, 32'h5A, "SCALE after a write without byte 0");
    write_register(8'h07, 32'h0000_00C3, 4'h1, OKAY);
    expect_register(8'h05, 32'hFFFF_FFFF, 32'hC3, "SCALE through address bits 1:0");
    write_register(CONTROL, 32'hFFFF_FFFE, 4'hF, OKAY);
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL with bit 0 clear");

    // Read-only registers keep their values when written
    // Their write response is not defined, so only the values are checked.
    read_register(LANES, OKAY, data);
    axi_write(LANES, 32'h0000_0003, 4'hF, 0, response, done);
    axi_write(STATUS, 32'hFFFF_FFFF, 4'hF, 0, response, done);
    if (!done)
      fail("write to STATUS did not finish");
    read_register(LANES, OKAY, other);
    if (other !== data)
      fail($sformatf("LANES changed from %08h to %08h by a write", data, other));

    // A read and a write at once
    fork
      write_register(SCALE, 32'h0000_0021, 4'hF, OKAY);
      expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL read during a write");
    join
    expect_register(SCALE, 32'hFFFF_FFFF, 32'h21, "SCALE after a concurrent write");

    // STATUS through a tile's life; tokens are taken while ENABLE is 0 and queries are not
    ready_mode = READY_MANUAL;
    ready_manual = 1'b0;
    push_random_tile(20, VECTOR_RANDOM, 1'b0);
    for (int n = 0; n < 10; n++)
      push_centred_query(random_below(3), VECTOR_RANDOM, n == 9);
    wait_token_group(1, 3000);
    wait_cycles(60);
    expect_register(STATUS, 32'h1F, STATUS_READY | STATUS_CURRENT_VALID, "STATUS with tile 0 current");
    push_random_tile(20, VECTOR_RANDOM, 1'b1);
    wait_token_group(2, 3000);
    wait_cycles(60);
    expect_register(STATUS, 32'h1F, STATUS_READY | STATUS_CURRENT_VALID | STATUS_NEXT_COMPLETE,
                    "STATUS with tile 1 complete");
    if (queries_accepted != 0)
      fail("query accepted while CONTROL.ENABLE is 0");
    set_enable(1'b1);
    while (query_queue.size() != 0 || query_busy)
      @(negedge clk);
    wait_cycles(100);
    expect_register(STATUS, 32'h1F, STATUS_READY | STATUS_CURRENT_VALID | STATUS_CURRENT_TILE | STATUS_BUSY,
                    "STATUS with results held");
    ready_manual = 1'b1;
    wait_quiet(3000, "tile 0 queries");
    wait_cycles(20);
    expect_register(STATUS, 32'h1F, STATUS_READY | STATUS_CURRENT_VALID | STATUS_CURRENT_TILE, "STATUS after tile 0");

    // ENABLE cleared and set again during traffic
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    query_gap_percent = 30;
    for (int n = 0; n < 40; n++)
      push_anywhere_query(VECTOR_RANDOM, n == 39);
    accepted = queries_accepted;
    while (queries_accepted < accepted + 10)
      @(negedge clk);
    set_enable(1'b0);
    accepted = queries_accepted;
    wait_cycles(200);
    if (queries_accepted != accepted)
      fail("query accepted after ENABLE was cleared");
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after clearing ENABLE");
    set_enable(1'b1);
    wait_quiet(5000, "queries after ENABLE was set again");
  endtask

  // Bank of a column under the bank map
  function automatic int bank_at(input int x);
    logic [4:0] column;
    column = 5'(x);
    return int'({column[2], column[1] ^ column[4], column[0] ^ column[3]});
  endfunction

  // Phase offsets within a clk period, none on an edge
  function automatic int clk_phase(input int index);
    case (index % 6)
      0: return 1;
      1: return period_ps / 6;
      2: return high_ps - 1;
      3: return high_ps + 1;
      4: return 2 * period_ps / 3;
      default: return period_ps - 1;
    endcase
  endfunction

  // Pull rst_n low at a phase after a clk edge, hold it for the minimum length and release it at another phase
  task automatic core_entry_pulse(input int fall_ps, input int rise_ps);
    @(posedge clk);
    #(fall_ps * 1ps);
    rst_n = 1'b0;
    core_epoch++;
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    #(rise_ps * 1ps);
    rst_n = 1'b1;
  endtask

  // Close every token group and query group that is still open, so that the block can run dry
  task automatic balance_groups();
    int token_groups;
    int query_groups;
    @(negedge clk);
    #1ps;
    token_groups = token_group + int'(token_busy && token_last);
    foreach (token_queue[n])
      token_groups += int'(token_queue[n].token.last);
    query_groups = query_group + int'(query_busy && query_last);
    foreach (query_queue[n])
      query_groups += int'(query_queue[n].query.last);
    for (int n = token_groups; n < query_groups; n++)
      push_token_marker(1'b1);
    for (int n = query_groups; n < token_groups; n++)
      push_query_marker(1'b1);
  endtask

  task automatic wait_result_valid(input int limit, input string what);
    int waited;
    waited = 0;
    while (!result_valid) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no result offered after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // One core reset in traffic
  // Tile A at 25% with 96 queries, then two full tiles, all offered back to back with result_ready at 0. The reset
  // starts at a point that depends on kind: 0 while tile A streams in, 1 at tile A's completion and swap, 2 just
  // after the first result is offered, 3 with results, queries and tokens held up, 4 while queries and tokens are
  // being taken and a result waits. Items that the sources hold stay offered across the reset and make up the first
  // tiles after it.
  task automatic reset_entry_case(input int index);
    int kind;
    int group;
    int fall_ps;
    int rise_ps;
    int waited;
    string state;

    kind = (index < 10) ? index % 4 : 4;
    fall_ps = clk_phase(index);
    rise_ps = clk_phase(index + 3);
    ready_manual = 1'b0;
    group = token_group;
    push_random_tile(25, VECTOR_RANDOM, index % 3 == 0);
    for (int n = 0; n < 96; n++)
      push_centred_query(random_below(3), VECTOR_RANDOM, n == 95);
    push_random_tile(100, VECTOR_RANDOM, 1'b0);
    push_random_tile(100, VECTOR_RANDOM, 1'b0);

    // Wait for the point of entry
    case (kind)
      0: wait_cycles(random_range(2, 40));
      1: begin
        wait_token_group(group + 1, 3000);
        wait_cycles(random_range(0, 4));
      end
      2: begin
        wait_result_valid(3000, "reset entry");
        wait_cycles(random_range(0, 12));
      end
      3: begin
        wait_result_valid(3000, "reset entry");
        wait_cycles(random_range(200, 500));
      end
      default: begin
        wait_result_valid(3000, "reset entry");
        waited = 0;
        while (!(query_valid && query_ready && token_valid && token_ready) && waited < 2000) begin
          @(negedge clk);
          waited++;
        end
      end
    endcase
    state = $sformatf("token valid %b ready %b, query valid %b ready %b, result valid %b, %0d results outstanding",
                      token_valid, token_ready, query_valid, query_ready, result_valid, pending_count);

    // Reset, then let the held items through
    core_entry_pulse(fall_ps, rise_ps);
    wait_core_ready(200);
    $display("reset_entry: reset %0d (kind %0d), rst_n fell %0d ps and rose %0d ps after an edge, with %s; token_ready rose %0d edges after rst_n",
             index, kind, fall_ps, rise_ps, state, entry_recovery.size() > 0 ? entry_recovery[$] : -1);
    ready_manual = 1'b1;
    balance_groups();
    wait_quiet(30000, "traffic after a core reset");
  endtask

  // Core reset entry in traffic, and from a random power-up state
  task automatic run_reset_entry();
    watchdog_limit = 120000;
    start_core(SCALE_DEFAULT);
    ready_mode = READY_MANUAL;
    ready_manual = 1'b1;
    hold_across_reset = 1'b1;
    for (int n = 0; n < 12; n++)
      reset_entry_case(n);
    $display("reset_entry: %0d core resets with the power-up, %0d edges checked shut, %0d items held across them",
             entry_resets, entry_checked_edges, entry_items_held);
  endtask

  // Edge number relative to the reset's first low edge C
  function automatic string edge_name(input longint number, input longint start);
    if (number >= start)
      return $sformatf("C+%0d", number - start);
    return $sformatf("C-%0d", start - number);
  endfunction

  // One configuration reset with a SCALE write and a CONTROL read presented lead cfg_clk cycles before it
  // The requests are first seen at cfg_clk edge V and the reset at C = V + lead, so a negative lead presents them
  // during the reset. The master holds bready and rready low for 20 cycles and each valid until its transfer.
  task automatic config_entry_case(input int index, input int lead, input bit write_on, input bit read_on,
                                   input int fall_ps, input int rise_ps);
    logic [7:0] new_scale;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint present_edge;
    longint edge_number;
    longint write_edge;
    longint read_edge;
    longint response_edge;
    longint data_edge;
    longint start;
    int responses;
    int read_results;
    bit write_kept;
    bit read_kept;

    new_scale = 8'(random_range(32, 239));
    write_edge = -1;
    read_edge = -1;
    response_edge = -1;
    data_edge = -1;
    responses = 0;
    read_results = 0;
    @(posedge cfg_clk);
    @(negedge clk);
    fork
      begin
        repeat ((lead > 0) ? lead : 0)
          @(posedge cfg_clk);
        #(fall_ps * 1ps);
        cfg_rst_n = 1'b0;
        cfg_reset_count++;
        repeat (CFG_RESET_CYCLES)
          @(posedge cfg_clk);
        #(rise_ps * 1ps);
        cfg_rst_n = 1'b1;
        scale_value = SCALE_DEFAULT;
        scale_options = '{SCALE_DEFAULT};
      end
      begin
        // Present the requests
        repeat ((lead < 0) ? -lead : 0)
          @(posedge cfg_clk);
        if (lead < 0)
          @(negedge clk);
        present_edge = cfg_edge + 1;
        axi_awaddr = SCALE;
        axi_wdata = {24'b0, new_scale};
        axi_wstrb = 4'hF;
        axi_awvalid = write_on;
        axi_wvalid = write_on;
        axi_araddr = CONTROL;
        axi_arvalid = read_on;
        axi_bready = 1'b0;
        axi_rready = 1'b0;

        // Record the transfers
        for (int n = 0; n < 44; n++) begin
          @(posedge cfg_clk);
          edge_number = present_edge + n;
          if (axi_awvalid && axi_awready && axi_wvalid && axi_wready)
            write_edge = edge_number;
          if (axi_arvalid && axi_arready)
            read_edge = edge_number;
          if (axi_bvalid && axi_bready) begin
            responses++;
            response_edge = edge_number;
            write_response = axi_bresp;
          end
          if (axi_rvalid && axi_rready) begin
            read_results++;
            data_edge = edge_number;
            read_data = axi_rdata;
            read_response = axi_rresp;
          end
          @(negedge clk);
          if (write_edge >= 0) begin
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
          end
          if (read_edge >= 0)
            axi_arvalid = 1'b0;
          if (n == 20) begin
            axi_bready = 1'b1;
            axi_rready = 1'b1;
          end
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready = 1'b0;
        axi_rready = 1'b0;
      end
    join

    // Judge the transactions against C
    start = cfg_entry_start;
    if (start - present_edge != lead)
      fail($sformatf("configuration reset entry: reset seen %0d edges after the requests, meant %0d",
                     start - present_edge, lead));
    write_kept = write_on && write_edge >= start + 2;
    read_kept = read_on && read_edge >= start + 2;
    $display("config_reset_entry: reset %0d, requests seen at %s, write %s, read %s",
             index, edge_name(present_edge, start),
             !write_on ? "not sent" : write_edge < 0 ? "never taken"
               : {"taken at ", edge_name(write_edge, start),
                  responses > 0 ? {", response at ", edge_name(response_edge, start)} : ", no response"},
             !read_on ? "not sent" : read_edge < 0 ? "never taken"
               : {"taken at ", edge_name(read_edge, start),
                  read_results > 0 ? {", data at ", edge_name(data_edge, start)} : ", no data"});
    if (write_on && write_edge < 0)
      fail("configuration reset entry: write held valid across the reset was never taken");
    if (read_on && read_edge < 0)
      fail("configuration reset entry: read held valid across the reset was never taken");
    if (write_on && write_edge >= 0 && !write_kept && responses != 0)
      fail($sformatf("configuration reset entry: write taken at %s, before C+2, got a response",
                     edge_name(write_edge, start)));
    if (write_kept && (responses != 1 || write_response !== OKAY))
      fail($sformatf("configuration reset entry: write taken at C+%0d got %0d responses, last %b",
                     write_edge - start, responses, write_response));
    if (read_on && read_edge >= 0 && !read_kept && read_results != 0)
      fail($sformatf("configuration reset entry: read taken at %s, before C+2, returned data",
                     edge_name(read_edge, start)));
    if (read_kept && (read_results != 1 || read_response !== OKAY || read_data !== 32'h0))
      fail($sformatf("configuration reset entry: read of CONTROL taken at C+%0d gave %0d results, last %08h %b",
                     read_edge - start, read_results, read_data, read_response));

    // Only a write taken after the reset leaves its value
    expect_register(SCALE, 32'hFFFF_FFFF, write_kept ? {24'b0, new_scale} : {24'b0, SCALE_DEFAULT},
                    "SCALE after a configuration reset");
    if (write_kept)
      set_scale(SCALE_DEFAULT);
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after a configuration reset");
  endtask

  // Configuration reset entry with AXI4-Lite requests presented 0 to 4 cycles before it, and 1 or 2 cycles after it
  task automatic run_config_reset_entry();
    int phases [5];
    int fall_ps;
    int index;
    watchdog_limit = 20000;
    wait_core_ready(400);

    // Falls within 1415 ps of a cfg_clk edge stay ahead of the next edge for every lead
    phases = '{1, 350, 700, 1100, 1414};
    index = 0;
    for (int round = 0; round < 3; round++)
      for (int lead = -2; lead < 5; lead++) begin
        fall_ps = phases[(lead + 2 + 2 * round) % 5];
        config_entry_case(index, lead, round < 2 || lead % 2 == 0, round < 2 || lead % 2 != 0, fall_ps,
                          phases[(lead + 3 + 3 * round) % 5] + 471);
        index++;
        wait_cycles(random_range(4, 12));
      end
    $display("config_reset_entry: %0d configuration resets, %0d cfg_clk edges checked shut", cfg_reset_count - 1,
             cfg_entry_checked_edges);
  endtask

  // Offer a listed tile back to back and check that it streams in at one token a cycle
  // A gate found shut may cost a cycle, which the bound allows for.
  task automatic token_rate_case(input string order);
    int count;
    int group;
    longint span;
    longint gap;
    longint widest;
    int widest_at;

    count = position_list.size();
    group = token_group + 1;
    token_edges.delete();
    record_edges = 1'b1;
    push_listed_tile(VECTOR_RANDOM, 1'b0);
    wait_token_group(group, 5000);
    record_edges = 1'b0;
    if (token_edges.size() != count) begin
      fail($sformatf("gate rates: %s order, %0d token transfers seen for %0d tokens", order, token_edges.size(), count));
      return;
    end
    span = token_edges[$] - token_edges[0];
    widest = 0;
    widest_at = 0;
    for (int n = 1; n < count; n++) begin
      gap = token_edges[n] - token_edges[n - 1];
      if (gap > widest) begin
        widest = gap;
        widest_at = n;
      end
    end
    $display("gate_rates: %s order, %0d tokens in %0d cycles from the first transfer to the last, widest step %0d cycles before token %0d",
             order, count, span, widest, widest_at);
    $display("FIGURE gate_tokens_%s_cycles %0d", order, span);
    if (span > count + 4)
      fail($sformatf("gate rates: %s order, %0d tokens took %0d cycles, more than %0d", order, count, span, count + 4));
  endtask

  // Queries on the tile just written, then the end of its queries, then a long idle
  task automatic close_rate_tile();
    wait_cycles(400);
    for (int n = 0; n < 8; n++)
      push_anywhere_query(VECTOR_RANDOM, n == 7);
    wait_quiet(5000, "queries on a rate tile");
    wait_cycles(400);
  endtask

  // Transfer rates from an idle block whose gates have shut
  task automatic run_gate_rates();
    int lanes;
    int step;
    int sizes [5];
    int blocks [5];
    int rows [8];
    int order[$];
    int block;
    int size;
    int sample_size[$];
    int sample_latency[$];
    int lowest_one;
    int highest;
    int bound;
    int group;
    longint span;
    string listing;

    watchdog_limit = 40000;
    start_core(SCALE_DEFAULT);
    read_lanes(lanes);
    step = (lanes <= 8) ? 2 : 1;
    ready_mode = READY_MANUAL;
    ready_manual = 1'b1;
    query_gap_percent = 0;
    token_gap_percent = 0;
    wait_cycles(400);

    // Raster order
    position_list.delete();
    for (int n = 0; n < POSITIONS; n++)
      position_list.push_back(n);
    token_rate_case("raster");
    close_rate_tile();

    // Random order
    pick_positions(POSITIONS);
    token_rate_case("random");
    close_rate_tile();

    // Each token in the next partition
    begin
      int columns [4][8];
      int filled [4];
      filled = '{0, 0, 0, 0};
      for (int x = 0; x < SIDE; x++) begin
        columns[bank_at(x) / 2][filled[bank_at(x) / 2]] = x;
        filled[bank_at(x) / 2]++;
      end
      position_list.delete();
      for (int n = 0; n < POSITIONS / 4; n++)
        for (int p = 0; p < 4; p++)
          position_list.push_back((n / 8) * SIDE + columns[p][n % 8]);
    end
    token_rate_case("rotating");
    close_rate_tile();

    // Every token in partition 2, each position twice
    begin
      int repeated[$];
      position_list.delete();
      for (int n = 0; n < POSITIONS; n++)
        if (bank_at(n % SIDE) / 2 == 2)
          position_list.push_back(n);
      repeated = position_list;
      shuffle_positions();
      position_list = {repeated, position_list};
    end
    token_rate_case("partition");
    close_rate_tile();

    // Windows whose k keys are the first k of the key order, one block each
    sizes = '{1, 8, 16, 31, 64};
    blocks = '{0, 5, 10, 15, 6};
    rows = '{0, 4, 1, 5, 2, 6, 3, 7};
    position_list.delete();
    foreach (sizes[s])
      for (int n = 0; n < sizes[s]; n++)
        position_list.push_back(((blocks[s] / 4) * 8 + rows[n / 8]) * SIDE + (blocks[s] % 4) * 8 + n % 8);
    shuffle_positions();
    group = token_group + 1;
    push_listed_tile(VECTOR_RANDOM, 1'b0);
    wait_token_group(group, 3000);
    for (int repeat_count = 0; repeat_count < 3; repeat_count++)
      foreach (sizes[s])
        order.push_back(s);
    for (int n = order.size() - 1; n > 0; n--) begin
      int other;
      int swap;
      other = random_below(n + 1);
      swap = order[n];
      order[n] = order[other];
      order[other] = swap;
    end
    foreach (order[n]) begin
      wait_cycles(random_range(30, 130));
      block = blocks[order[n]];
      push_query((block % 4) * 8 + 4, (block / 4) * 8 + 4, 0, random_vector(VECTOR_RANDOM), 1'b0);
      wait_results(2000, "latency query");
      sample_size.push_back(sizes[order[n]]);
      sample_latency.push_back(last_latency);
    end
    lowest_one = 1 << 30;
    foreach (sample_latency[n])
      if (sample_size[n] == 1 && sample_latency[n] < lowest_one)
        lowest_one = sample_latency[n];
    foreach (sizes[s]) begin
      listing = "";
      highest = 0;
      foreach (sample_latency[n])
        if (sample_size[n] == sizes[s]) begin
          listing = {listing, $sformatf(" %0d", sample_latency[n])};
          highest = (sample_latency[n] > highest) ? sample_latency[n] : highest;
        end
      bound = lowest_one + (sizes[s] - 1) * step + 4;
      $display("gate_rates: %0d-key window latency%s cycles, bound %0d", sizes[s], listing, bound);
      if (highest > bound)
        fail($sformatf("gate rates: %0d-key window took%s cycles, the fastest one-key window %0d, bound %0d at %0d lanes",
                       sizes[s], listing, lowest_one, bound, lanes));
    end
    $display("FIGURE gate_one_key_latency_cycles %0d", lowest_one);
    $display("FIGURE gate_64_key_latency_cycles %0d", highest);

    // Full tile, then 12 queries on 64-key windows offered back to back after a long idle, three times
    pick_positions(POSITIONS);
    group = token_group + 1;
    push_listed_tile(VECTOR_RANDOM, 1'b0);
    wait_token_group(group, 3000);
    push_query_marker(1'b1);
    for (int round = 0; round < 3; round++) begin
      wait_quiet(5000, "queries on the full tile");
      wait_cycles(random_range(300, 500));
      query_edges.delete();
      record_edges = 1'b1;
      for (int n = 0; n < 12; n++)
        push_query(random_range(4, 28), random_range(4, 28), 0, random_vector(VECTOR_RANDOM), 1'b0);
      wait_results(3000, "back-to-back queries");
      record_edges = 1'b0;
      if (query_edges.size() != 12) begin
        fail($sformatf("gate rates: %0d query transfers seen for 12 queries", query_edges.size()));
        continue;
      end
      listing = "";
      foreach (query_edges[n])
        listing = {listing, $sformatf(" %0d", query_edges[n] - query_edges[0])};
      $display("gate_rates: round %0d, 12 queries taken at edges%s after the first", round, listing);
      span = query_edges[7] - query_edges[0];
      if (span > 10)
        fail($sformatf("gate rates: eighth query taken %0d cycles after the first, more than 10 (edges%s)", span,
                       listing));
      for (int n = 1; n < 8; n++)
        if (query_edges[n] - query_edges[n - 1] > 2)
          fail($sformatf("gate rates: query_ready low for %0d cycles before query %0d of 8 (edges%s)",
                         query_edges[n] - query_edges[n - 1] - 1, n + 1, listing));
    end
    push_query_marker(1'b1);
    wait_quiet(3000, "gate rates");
  endtask

  function automatic int unsigned name_hash(input string name);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int n = 0; n < name.len(); n++)
      hash = (hash ^ 32'(name[n])) * 32'd16777619;
    return hash;
  endfunction

  // Scenario
  initial begin : scenario
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    // Bench state
    cycle = 0;
    watchdog_limit = 20000;
    errors = 0;
    core_epoch = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    cfg_reset_count = 0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    cfg_last_low_edges = 0;
    token_group = 0;
    query_group = 0;
    enable_model = 0;
    control_writes = 0;
    scale_value = SCALE_DEFAULT;
    scale_options = '{SCALE_DEFAULT};
    pending_count = 0;
    next_tag = 0;
    tag_reuse = 1'b0;
    for (int t = 0; t < 256; t++) begin
      tag_use[t] = 0;
      tag_free_cycle[t] = 0;
      result_cycle[t] = -1;
    end
    keys_scored = 0;
    queries_accepted = 0;
    tokens_accepted = 0;
    results_received = 0;
    results_dropped = 0;
    first_query_cycle = -1;
    last_result_cycle = 0;
    first_query_time = 0;
    last_result_time = 0;
    result_start_cycle = 0;
    last_latency = 0;
    result_held = 1'b0;
    held_data = '0;
    held_tag = '0;
    held_empty = 1'b0;
    query_last_taken = 1'b0;
    write_response_held = 1'b0;
    held_bresp = '0;
    read_data_held = 1'b0;
    held_rdata = '0;
    held_rresp = '0;
    token_gap_percent = 0;
    query_gap_percent = 0;
    ready_mode = READY_MANUAL;
    ready_percent = 100;
    ready_manual = 1'b0;
    model_core_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    generator.state = name_hash(test_name) ^ (seed * 32'h9E3779B9);
    if (generator.state == 0)
      generator.state = 32'h1234_5678;
    noise.state = generator.state ^ 32'h5A5A_C3C3;
    if (noise.state == 0)
      noise.state = 32'h8765_4321;
    #1ps;
    $display("wau_tb: test %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);

    fork
      reset_at_start();
    join_none

    // Scan (R11) is left to the scan shift simulation
    case (test_name)
      "workload": run_workload();
      "edges": run_edges();
      "empty": run_empty();
      "tiles": run_tiles();
      "backpressure": begin
        run_backpressure();
        generator.state = name_hash(test_name) ^ ((seed + 1) * 32'h9E3779B9);
        run_backpressure();
      end
      "reset": begin
        run_reset();
        run_reset_entry();
      end
      "idle": run_idle();
      "normalizer": run_normalizer();
      "scale": run_scale();
      "registers": begin
        run_registers();
        run_config_reset_entry();
      end
      "queue": run_queue();
      "gate_rates": run_gate_rates();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Finish
    wait_quiet(5000, "end of test");
    if (pending_count != 0)
      fail($sformatf("%0d results never came", pending_count));
    $display("wau_tb: %0d tokens, %0d queries, %0d keys, %0d results, %0d dropped by reset, %0d cycles",
             tokens_accepted, queries_accepted, keys_scored, results_received, results_dropped, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
