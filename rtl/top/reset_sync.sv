// Reset pin into its own clock domain, active high behind the synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic rst_n_sync;

  sync_bit #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign reset = ~rst_n_sync;

endmodule
