// Dequeue arbitration: a partition whose pins take two dequeues in one cycle takes none in the
// next. The chase unit holds one read at most and relies on this (specification, Link RAM).
// deq_ready is loaded from the number of requests held after the edge and is low once two are
// held, so the two that leave together were the whole buffer.
//
// violation is 1 in a cycle out of reset in which a partition's pins take a dequeue after a
// cycle with two. pair_before is the partition's own input register of deq_valid, reset the
// same way. The proof shows violation equal to deq_arb_pair_zero.v, whose output is 0, from
// one reset cycle, after which every input, reset included, is free. A request offered while
// deq_ready is low is not accepted.
module deq_arb_pair
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     accept_enable,
  input  logic [2*PIPES-1:0]       deq_valid,
  input  logic [2*PIPES*QB-1:0]    deq_queue,
  output logic                     violation
);

  logic [2*PIPES-1:0]         deq_ready;
  logic [2*PIPES-1:0]         ret_valid;
  logic [2*PIPES*PTR_W-1:0]   ret_ptr;
  logic [2*PIPES-1:0]         ret_eop;
  logic [2*PIPES-1:0]         ret_empty;
  logic [PIPES-1:0][1:0]      part_deq_valid;
  logic [PIPES-1:0][2*QB-1:0] part_deq_queue;
  logic [PIPES-1:0]           busy;

  deq_arb u_deq_arb (
    .clk, .reset, .accept_enable, .deq_valid, .deq_queue, .deq_ready,
    .ret_valid, .ret_ptr, .ret_eop, .ret_empty, .part_deq_valid, .part_deq_queue,
    .part_ret_valid ('0), .part_ret_ptr ('0), .part_ret_eop ('0), .part_ret_empty ('0), .busy
  );

  logic [PIPES-1:0] pair_before;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      pair_before[p] <= !reset && part_deq_valid[p] == 2'b11;
    end
  end

  always_comb begin
    violation = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      violation = violation | (!reset && pair_before[p] && part_deq_valid[p] != 2'b00);
    end
  end

endmodule
