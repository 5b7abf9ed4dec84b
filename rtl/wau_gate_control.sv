// Partition clock gate control
module wau_gate_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] bank_pending,
  input  logic [3:0] bank_granted,
  input  logic [3:0] slice_outstanding,
  input  logic [3:0] slice_wake,
  input  logic [3:0] slice_dispatch,
  input  logic [3:0] slice_transfer,

  output logic [3:0] bank_clock_enable,
  output logic [3:0] slice_clock_enable,
  output logic [3:0] bank_open,
  output logic [3:0] slice_open
);

  // Cycles the bank gates stay enabled after the last grant
  // A read needs three gated edges after its grant. The bank gates of all partitions open together and stay
  // open across the gaps of a token stream or a window's rows, which visit the partitions in turn.
  localparam logic [3:0] BANK_HOLD = 4'd7;

  logic [3:0] recent;
  logic       bank_active;
  logic [3:0] slice_enable_next;

  // Enable every bank gate while any bank is in use
  assign bank_active = (bank_pending != 4'b0) | (bank_granted != 4'b0) | (recent != 4'd0);

  // Enable a slice gate for pending work and hold it while work is in flight
  assign slice_enable_next = slice_outstanding | slice_wake | slice_dispatch;

  // Grant from the first cycle in which the enable register is set
  // A port access one cycle after its grant needs the enable at the port from the grant's cycle on.
  assign bank_open = bank_clock_enable;
  assign slice_open = slice_clock_enable;

  // Enable registers reset to 1 so that the gates stay open through a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_clock_enable <= '1;
      slice_clock_enable <= '1;
      recent <= '0;
    end
    else begin
      bank_clock_enable <= {4{bank_active}};
      slice_clock_enable <= slice_enable_next;
      if (bank_granted != 4'b0) begin
        recent <= BANK_HOLD;
      end
      else if (recent != 4'd0) begin
        recent <= recent - 1'b1;
      end
    end
  end

  // Arm the checks once a reset has been seen
  // Registers start from random values in simulation, so nothing is checked before the first reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Check the partition's enable rule
  // A transfer in cycle g reaches the port in cycle g+1, which needs the enable at the port in cycles g to g+2.
  logic [3:0] bank_granted_before [2];
  logic [3:0] slice_transfer_before [2];
  logic [3:0] bank_enable_before [2];
  logic [3:0] slice_enable_before [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        bank_granted_before[i] <= '0;
        slice_transfer_before[i] <= '0;
        bank_enable_before[i] <= '1;
        slice_enable_before[i] <= '1;
      end
    end
    else begin
      bank_granted_before[0] <= bank_granted;
      bank_granted_before[1] <= bank_granted_before[0];
      slice_transfer_before[0] <= slice_transfer;
      slice_transfer_before[1] <= slice_transfer_before[0];
      bank_enable_before[0] <= bank_clock_enable;
      bank_enable_before[1] <= bank_enable_before[0];
      slice_enable_before[0] <= slice_clock_enable;
      slice_enable_before[1] <= slice_enable_before[0];
      for (int p = 0; p < 4; p++) begin
        if (checking) begin
          assert (!bank_granted[p] || bank_clock_enable[p]);
          assert (!slice_transfer[p] || slice_clock_enable[p]);
          assert (!bank_granted_before[1][p]
            || (bank_enable_before[1][p] && bank_enable_before[0][p] && bank_clock_enable[p]));
          assert (!slice_transfer_before[1][p]
            || (slice_enable_before[1][p] && slice_enable_before[0][p] && slice_clock_enable[p]));
        end
      end
    end
  end

endmodule
