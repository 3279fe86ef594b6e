// Scan shift through every chain of the top's netlist with the partitions' own netlists
`timescale 1ns/1ps

module beid_qm_shift_tb;

  localparam int CHAINS = 20;

  // A chain that mixed the two clocks would lose or repeat bits, because they run at different periods.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] chain_clock;
  logic [CHAINS-1:0] on_cfg_clk;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

  always #5.0 clk = ~clk;
  always #6.5 cfg_clk = ~cfg_clk;

  beid_qm dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (1'bx),
    .cfg_rst_n (1'bx),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    string name;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("scan_clock%0d=%%s", i), name)) name = "";
      if (name != "clk" && name != "cfg_clk") $error("chain %0d: clock '%s' is neither clk nor cfg_clk", i, name);
      on_cfg_clk[i] = name == "cfg_clk";
    end
  end

  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    assign chain_clock[i] = on_cfg_clk[i] ? cfg_clk : clk;

    scan_chain_check #(.INDEX(i)) u_check (
      .clock    (chain_clock[i]),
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
