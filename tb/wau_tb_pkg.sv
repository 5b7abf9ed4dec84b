// Thirsk-WAU testbench model
package wau_tb_pkg;

  localparam int SIDE = 32;
  localparam int POSITIONS = SIDE * SIDE;
  localparam int CHANNELS = 16;

  typedef struct packed {
    logic [127:0] key;
    logic [127:0] value;
    logic [4:0] x;
    logic [4:0] y;
    logic last;
    logic present;
  } token_t;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0] x;
    logic [4:0] y;
    logic [1:0] dilation;
    logic [7:0] tag;
    logic last;
    logic present;
  } query_t;

  // Vector kinds
  localparam int VECTOR_RANDOM = 0;
  localparam int VECTOR_EXTREME = 1;
  localparam int VECTOR_SMALL = 2;
  localparam int VECTOR_MIXED = 3;

  // Xorshift generator
  // Keep the generator in a class, because Verilator copies a module function into every caller, and the bench's
  // two hundred calls of the vector builder then take minutes to compile.
  class random_source;
    int unsigned state;

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(input int limit);
      if (limit <= 1)
        return 0;
      return int'(word() % limit);
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function logic [127:0] vector(input int kind);
      logic [127:0] result;
      int style;
      style = kind;
      if (style == VECTOR_MIXED)
        style = below(3);
      for (int c = 0; c < CHANNELS; c++) begin
        case (style)
          VECTOR_EXTREME: begin
            case (below(8))
              0: result[8*c +: 8] = 8'h80;
              1: result[8*c +: 8] = 8'h81;
              2: result[8*c +: 8] = 8'h7F;
              3: result[8*c +: 8] = 8'h7E;
              4: result[8*c +: 8] = 8'h00;
              5: result[8*c +: 8] = 8'hFF;
              6: result[8*c +: 8] = 8'h01;
              default: result[8*c +: 8] = 8'(word());
            endcase
          end
          VECTOR_SMALL: result[8*c +: 8] = 8'(range(-8, 7));
          default: result[8*c +: 8] = 8'(word());
        endcase
      end
      return result;
    endfunction
  endclass

  // Expected result of one accepted query
  // Each outcome is {empty, data}. A query accepted while SCALE was changing has one outcome for each value
  // that it may have captured.
  class expectation;
    logic [7:0] tag;
    logic [128:0] outcomes[$];
    int keys;
    longint accept_cycle;
    query_t query;
  endclass

  // Exponent table
  function automatic longint exp2_fraction(input int fraction);
    case (fraction)
      0: return 256;
      1: return 267;
      2: return 279;
      3: return 292;
      4: return 304;
      5: return 318;
      6: return 332;
      7: return 347;
      8: return 362;
      9: return 378;
      10: return 395;
      11: return 412;
      12: return 431;
      13: return 450;
      14: return 470;
      default: return 490;
    endcase
  endfunction

  // Floor of value / 2^amount
  function automatic longint floor_shift(input longint value, input int amount);
    if (amount >= 62)
      return (value < 0) ? -64'sd1 : 64'sd0;
    return value >>> amount;
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint lane(input logic [127:0] vector, input int c);
    logic signed [7:0] channel;
    channel = vector[8*c +: 8];
    return longint'(channel);
  endfunction

  function automatic int dilation_step(input logic [1:0] code);
    case (code)
      2'd0: return 1;
      2'd1: return 2;
      default: return 4;
    endcase
  endfunction

  // Score order of a position: bitmap word, then row y before row y + 4, then x
  function automatic int order_key(input int x, input int y);
    logic [4:0] row;
    logic [4:0] column;
    row = y[4:0];
    column = x[4:0];
    return int'({row[4], row[3], row[1], row[0], row[2], column});
  endfunction

  // Attention of one query over its ordered keys, as {empty, data}
  function automatic logic [128:0] attend(input logic [127:0] query, input logic [7:0] scale,
                                          input logic [127:0] keys[$], input logic [127:0] values[$]);
    longint accumulator [CHANNELS];
    longint total;
    longint score;
    longint scaled;
    longint base;
    longint reciprocal;
    longint rounded;
    int maximum;
    int grown;
    int exponent;
    int fraction;
    int growth;
    int headroom;
    logic [127:0] data;

    if (keys.size() == 0)
      return {1'b1, 128'b0};

    // Run the online softmax
    maximum = -128;
    total = 0;
    for (int c = 0; c < CHANNELS; c++)
      accumulator[c] = 0;
    foreach (keys[j]) begin
      score = 0;
      for (int c = 0; c < CHANNELS; c++)
        score += lane(query, c) * lane(keys[j], c);
      scaled = clamp(floor_shift(score * longint'(scale), 12), -2048, 2047);
      exponent = int'(floor_shift(scaled, 4));
      fraction = int'(scaled & 15);
      grown = (exponent > maximum) ? exponent : maximum;
      growth = grown - maximum;
      headroom = grown - exponent;
      base = exp2_fraction(fraction);
      total = floor_shift(total, growth) + floor_shift(base, headroom);
      for (int c = 0; c < CHANNELS; c++)
        accumulator[c] = floor_shift(accumulator[c], growth) + floor_shift(base * lane(values[j], c), headroom);
      maximum = grown;
    end

    // Normalize and round each channel
    reciprocal = (64'sd1 <<< 24) / total;
    for (int c = 0; c < CHANNELS; c++) begin
      rounded = clamp(floor_shift(accumulator[c] * reciprocal + (64'sd1 <<< 23), 24), -128, 127);
      data[8*c +: 8] = rounded[7:0];
    end
    return {1'b0, data};
  endfunction

endpackage
