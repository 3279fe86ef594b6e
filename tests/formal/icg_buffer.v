// The kit's clock gate as a plain clock buffer, for proofs whose property no gated register
// reaches (the dequeue arbiter's return registers in the dequeue pair proof)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  assign GCLK = CLK;
endmodule
