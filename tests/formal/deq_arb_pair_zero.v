// The golden of the dequeue pair proof: deq_arb_pair's ports, with violation always 0
module deq_arb_pair (
  input         clk,
  input         reset,
  input         accept_enable,
  input  [7:0]  deq_valid,
  input  [47:0] deq_queue,
  output        violation
);
  assign violation = 1'b0;
endmodule
