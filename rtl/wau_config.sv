// Configuration registers
module wau_config
  import wau_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        control_enable,
  output logic [7:0]  score_scale,
  input  logic [4:0]  status
);

  localparam logic [5:0] CONTROL_WORD = 6'd0;
  localparam logic [5:0] SCALE_WORD = 6'd1;
  localparam logic [5:0] STATUS_WORD = 6'd2;
  localparam logic [5:0] LANES_WORD = 6'd3;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [7:0] SCALE_DEFAULT = 8'h10;

  logic [5:0] write_word;
  logic [5:0] read_word;
  logic write_transfer;
  logic read_transfer;
  logic write_known;
  logic read_known;
  logic [31:0] read_value;
  logic write_ready;
  logic write_response;
  logic read_ready;
  logic read_response;

  // Decode word addresses
  assign write_word = axi_awaddr[7:2];
  assign read_word = axi_araddr[7:2];
  assign write_known = write_word[5:2] == 4'd0;
  assign read_known = read_word[5:2] == 4'd0;

  // Hold the handshakes low once the synchronized reset is asserted
  // The handshake registers are cleared only by the edge after it, which would still sample them.
  assign axi_awready = write_ready & cfg_rst_n;
  assign axi_bvalid = write_response & cfg_rst_n;
  assign axi_arready = read_ready & cfg_rst_n;
  assign axi_rvalid = read_response & cfg_rst_n;

  // Address and data are taken together
  assign axi_wready = axi_awready;
  assign write_transfer = axi_awvalid & axi_wvalid & axi_awready;
  assign read_transfer = axi_arvalid & axi_arready;

  // Write channel handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      write_ready <= axi_awvalid & axi_wvalid & !write_ready & !write_response;
      if (write_transfer) begin
        write_response <= 1'b1;
        axi_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Write registers
  // Only byte 0 holds register bits, so the other strobes have no effect.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      control_enable <= 1'b0;
      score_scale <= SCALE_DEFAULT;
    end else if (write_transfer && axi_wstrb[0]) begin
      if (write_word == CONTROL_WORD) begin
        control_enable <= axi_wdata[0];
      end
      if (write_word == SCALE_WORD) begin
        score_scale <= axi_wdata[7:0];
      end
    end
  end

  // Select read data
  always_comb begin
    case (read_word)
      CONTROL_WORD: read_value = {31'd0, control_enable};
      SCALE_WORD: read_value = {24'd0, score_scale};
      STATUS_WORD: read_value = {27'd0, status};
      LANES_WORD: read_value = 32'(LANES);
      default: read_value = 32'd0;
    endcase
  end

  // Read channel handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else begin
      read_ready <= axi_arvalid & !read_ready & !read_response;
      if (read_transfer) begin
        read_response <= 1'b1;
        axi_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_transfer) begin
      axi_rdata <= read_value;
    end
  end

endmodule
