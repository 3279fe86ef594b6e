// One scan chain: shift a pattern in at scan_in and compare scan_out after the chain's length
`timescale 1ns/1ps

module scan_chain_check #(
  parameter int INDEX = 0
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  // walking 1, alternating bits, then a fixed mix
  localparam logic [63:0] PATTERN = 64'h0040_5555_9E3B_27C5;
  localparam int PATTERN_BITS = 64;

  int length;
  bit inverting;
  int edges;
  bit started = 1'b0;

  function automatic logic sent(int edge_index);
    return (edge_index >= 1 && edge_index <= PATTERN_BITS) ? PATTERN[PATTERN_BITS - edge_index] : 1'b0;
  endfunction

  initial begin
    done = 1'b0;
    errors = 0;
    edges = 0;
    scan_in = sent(1);
    if (!$value$plusargs($sformatf("scan_length%0d=%%d", INDEX), length) || length < 1) begin
      $error("chain %0d: no length given", INDEX);
      errors++;
      done = 1'b1;
    end
    if (!$value$plusargs($sformatf("scan_inverting%0d=%%b", INDEX), inverting)) begin
      $error("chain %0d: no inversion given", INDEX);
      errors++;
      done = 1'b1;
    end
  end

  always @(posedge clock) started = 1'b1;

  // After edge n the chain's last flop holds the bit sent before edge n - length + 1.
  always @(negedge clock) begin
    if (started && !done) begin
      edges++;
      if (edges < length) begin
        if (!$isunknown(scan_out)) begin
          if (errors < 5) $error("chain %0d: scan_out known (%b) after %0d of %0d edges", INDEX, scan_out, edges, length);
          errors++;
        end
      end else if (scan_out !== (sent(edges - length + 1) ^ inverting)) begin
        if (errors < 5) begin
          $error("chain %0d: after %0d edges scan_out is %b, expected %b (bit %0d of the pattern)",
                 INDEX, edges, scan_out, sent(edges - length + 1) ^ inverting, edges - length + 1);
        end
        errors++;
      end
      scan_in = sent(edges + 1);
      if (edges == length + PATTERN_BITS) begin
        $display("chain %0d: %0d flops, %0d pattern bits, %0d errors", INDEX, length, PATTERN_BITS, errors);
        done = 1'b1;
      end
    end
  end

endmodule
