// Chase reads of the queue table on a run of the sign-off bench
//
// Dequeue arbitration lets two dequeues reach a partition in one cycle only with none in the
// next (proved on the arbiter by tests/formal/deq_arb_pair.sv). From that the queue table's
// chase reads keep three rules, which this bench holds in every cycle of each partition's clock:
//   * a read is held by a collision at most one at a time, and no dequeue meets its queue's
//     held read;
//   * chase data always arrives at a queue that knows two cells, so it never asks for a read
//     without a dequeue of its queue (the table's follow reads stay idle);
//   * two dequeues at the table are never followed by a dequeue in the next cycle.
`timescale 1ns/1ps

module chase_check_tb;

  import qm_pkg::*;

  beid_qm_tb tb ();

  // checking starts when the first reset at the pins ends
  logic checking = 1'b0;

  initial begin
    wait (tb.rst_n === 1'b0);
    wait (tb.rst_n === 1'b1);
    checking = 1'b1;
  end

  int unsigned table_cycles [PIPES];
  int unsigned dequeue_cycles [PIPES];
  int unsigned pair_cycles [PIPES];
  int unsigned held_cycles [PIPES];
  int unsigned arrivals [PIPES];
  int unsigned follow_reads [PIPES];
  int unsigned second_held [PIPES];
  int unsigned behind_held [PIPES];
  int unsigned after_pair [PIPES];
  int unsigned short_arrivals [PIPES];

  `define CHASE_RULES(P) \
  logic pair_before_``P`` = 1'b0; \
  always @(posedge tb.dut.part_clk[P]) begin \
    if (checking && tb.dut.u_part``P``.u_table.reset === 1'b0) begin \
      table_cycles[P]++; \
      if (|tb.dut.u_part``P``.u_table.deq_valid) dequeue_cycles[P]++; \
      if (&tb.dut.u_part``P``.u_table.deq_valid) pair_cycles[P]++; \
      if (tb.dut.u_part``P``.u_chase.held_valid[0]) held_cycles[P]++; \
      if (|tb.dut.u_part``P``.u_table.read_valid[3:2]) begin \
        follow_reads[P]++; \
        $error("chase check: partition %0d asks a read after chase data without a dequeue", P); \
      end \
      if (|tb.dut.u_part``P``.u_chase.held_valid[READ_HELD-1:1]) begin \
        second_held[P]++; \
        $error("chase check: partition %0d holds more than one read", P); \
      end \
      for (int k = 0; k < 2; k++) begin \
        if (tb.dut.u_part``P``.u_table.deq_valid[k] && tb.dut.u_part``P``.u_chase.held_valid[0] \
            && tb.dut.u_part``P``.u_table.deq_queue[k] == tb.dut.u_part``P``.u_chase.held_queue[0]) begin \
          behind_held[P]++; \
          $error("chase check: partition %0d dequeues queue %0d behind its held read", P, tb.dut.u_part``P``.u_table.deq_queue[k]); \
        end \
      end \
      if (pair_before_``P`` && |tb.dut.u_part``P``.u_table.deq_valid) begin \
        after_pair[P]++; \
        $error("chase check: partition %0d dequeues in the cycle after two dequeues", P); \
      end \
      for (int r = 0; r < 2; r++) begin \
        if (tb.dut.u_part``P``.u_chase.arrive_valid[r]) begin \
          arrivals[P]++; \
          if (tb.dut.u_part``P``.u_table.known[tb.dut.u_part``P``.u_chase.arrive_queue[r]] !== 3'b011) begin \
            short_arrivals[P]++; \
            $error("chase check: partition %0d chase data of queue %0d finds known cells %b", P, \
                   tb.dut.u_part``P``.u_chase.arrive_queue[r], \
                   tb.dut.u_part``P``.u_table.known[tb.dut.u_part``P``.u_chase.arrive_queue[r]]); \
          end \
        end \
      end \
      pair_before_``P`` <= &tb.dut.u_part``P``.u_table.deq_valid; \
    end else begin \
      pair_before_``P`` <= 1'b0; \
    end \
  end

  `CHASE_RULES(0)
  `CHASE_RULES(1)
  `CHASE_RULES(2)
  `CHASE_RULES(3)

  // A run passes only when its partitions' tables saw dequeues to judge. Runs of shallow queues
  // have no chase data, and say so.
  final begin
    int failures;
    int unsigned judged_dequeues;
    int unsigned judged_arrivals;

    failures = 0;
    judged_dequeues = 0;
    judged_arrivals = 0;

    for (int p = 0; p < PIPES; p++) begin
      $display("chase check: partition %0d: %0d table cycles, %0d with dequeues (%0d with two), %0d with a held read, %0d chase data; %0d follow reads, %0d second held reads, %0d dequeues behind a held read, %0d dequeues after two, %0d chase data short of two known cells",
               p, table_cycles[p], dequeue_cycles[p], pair_cycles[p], held_cycles[p], arrivals[p],
               follow_reads[p], second_held[p], behind_held[p], after_pair[p], short_arrivals[p]);
      failures += follow_reads[p] + second_held[p] + behind_held[p] + after_pair[p] + short_arrivals[p];
      judged_dequeues += dequeue_cycles[p];
      judged_arrivals += arrivals[p];
    end
    if (!checking) begin
      $error("chase check: the bench never released its reset");
      failures++;
    end
    if (judged_dequeues == 0) begin
      $error("chase check: no dequeue to judge");
      failures++;
    end
    if (judged_arrivals == 0) begin
      $display("chase check: no chase data in this run, so the rule on arrivals is not judged in it");
    end
    if (failures == 0) begin
      $display("CHASE CHECK PASS");
    end else begin
      $display("CHASE CHECK FAIL: %0d", failures);
    end
  end

endmodule
