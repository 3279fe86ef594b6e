// Partition root clock gates
//
// Each partition clock runs while reset is active, while a transfer sits in the top register
// that feeds the partition, for a hold count after the last transfer, and while the partition
// reports work in flight. The hold count also reloads during reset, so that the partition sees
// its own registered reset go inactive before the gate may close.
module clock_root
  import qm_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [PIPES-1:0] transfer,
  input  logic [PIPES-1:0] idle,
  output logic [PIPES-1:0] part_clk
);

  localparam int HOLD_W = $clog2(GATE_HOLD_CYCLES + 1);

  logic [PIPES-1:0][HOLD_W-1:0] hold;
  logic [PIPES-1:0]             enable;

  for (genvar p = 0; p < PIPES; p++) begin : g_gate

    always_ff @(posedge clk) begin
      if (reset | transfer[p]) begin
        hold[p] <= HOLD_W'(GATE_HOLD_CYCLES);
      end else if (hold[p] != '0) begin
        hold[p] <= hold[p] - 1'b1;
      end
    end

    assign enable[p] = reset | transfer[p] | (hold[p] != '0) | ~idle[p];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[p]),
      .test_enable (scan_en),
      .gated_clk   (part_clk[p])
    );

  end

endmodule
