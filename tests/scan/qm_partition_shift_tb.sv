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

  // scan_en against the clk edges around each change
  // The flow gives scan_en five clk cycles into clk, so the edge before a change and the first edge
  // after it must lie at least five functional cycles (5.6 ns) apart.
  localparam real ENABLE_GAP_NS = 5.6;
  real last_edge;
  real launch_edge;
  bit clock_seen = 1'b0;
  bit enable_pending = 1'b0;
  int enable_changes = 0;
  int enable_errors = 0;

  always @(scan_en) begin
    if (clock_seen) begin
      enable_changes++;
      launch_edge = last_edge;
      enable_pending = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (enable_pending && $realtime - launch_edge < ENABLE_GAP_NS) begin
      $error("scan_en changed between clk edges %0.3f ns apart, at least %0.3f ns needed",
             $realtime - launch_edge, ENABLE_GAP_NS);
      enable_errors++;
    end
    enable_pending = 1'b0;
    clock_seen = 1'b1;
    last_edge = $realtime;
  end

  initial begin
    int total;
    wait (&done);

    // one capture edge and back to shift, as between two patterns
    @(negedge clk) scan_en = 1'b0;
    @(negedge clk) scan_en = 1'b1;
    @(negedge clk);

    total = 0;
    foreach (errors[i]) total += errors[i];
    $display("scan shift: %0d chains, %0d errors", CHAINS, total);
    $display("scan_en: %0d changes, %0d too close to a clk edge", enable_changes, enable_errors);
    if (enable_changes != 2) begin
      $error("scan_en: %0d changes seen, 2 expected", enable_changes);
      total++;
    end
    total += enable_errors;
    if (total == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
