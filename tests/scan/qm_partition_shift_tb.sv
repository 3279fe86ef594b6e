// Scan shift through every chain of the partition's netlist
`timescale 1ns/1ps

module qm_partition_shift_tb;

  localparam int CHAINS = 4;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

  always #5.0 clk = ~clk;

  qm_partition dut (
    .clk      (clk),
    .rst_n    (1'bx),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    scan_chain_check #(.INDEX(i)) u_check (
      .clock    (clk),
      .scan_in  (scan_in[i]),
      .scan_out (scan_out[i]),
      .done     (done[i]),
      .errors   (errors[i])
    );
  end

  initial begin
    int total;
    wait (&done);
    total = 0;
    foreach (errors[i]) total += errors[i];
    $display("scan shift: %0d chains, %0d errors", CHAINS, total);
    if (total == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
