// Dequeue pairs and chase reads of every partition on a run of the sign-off bench
//
// The chase unit holds one read at most, and it is enough only because two dequeues at a
// partition's pins are never followed by a dequeue in the next cycle (proved on the arbiter by
// tests/formal/deq_arb_pair.sv). This bench holds every edge of each partition's clock to:
//   * at the pins, a cycle with two dequeues is followed by a cycle with none;
//   * no more than one read is left over for the held entry;
//   * chase data that is not cancelled arrives at a queue that knows exactly two cells.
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

  int unsigned pin_cycles [PIPES];
  int unsigned dequeue_cycles [PIPES];
  int unsigned pair_cycles [PIPES];
  int unsigned held_cycles [PIPES];
  int unsigned arrivals [PIPES];
  int unsigned cancelled [PIPES];
  int unsigned held_after_pair [PIPES];
  int unsigned held_hits [PIPES];
  int unsigned lane_hits [PIPES];
  int unsigned pair_arrivals [PIPES];
  int unsigned after_pair [PIPES];
  int unsigned extra_kept [PIPES];
  int unsigned short_arrivals [PIPES];

  `define CHASE_RULES(P) \
  logic pair_before_``P`` = 1'b0; \
  always @(posedge tb.dut.part_clk[P]) begin \
    if (checking && tb.dut.u_part``P``.reset === 1'b0) begin \
      pin_cycles[P]++; \
      if (|tb.dut.u_part``P``.deq_valid) dequeue_cycles[P]++; \
      if (&tb.dut.u_part``P``.deq_valid) pair_cycles[P]++; \
      if (pair_before_``P`` && tb.dut.u_part``P``.deq_valid !== 2'b00) begin \
        after_pair[P]++; \
        $error("chase check: partition %0d takes dequeues %b in the cycle after two", P, tb.dut.u_part``P``.deq_valid); \
      end \
      if (tb.dut.u_part``P``.u_chase.held_valid) held_cycles[P]++; \
      if (tb.dut.u_part``P``.u_chase.held_valid && tb.dut.u_part``P``.u_table.deq_valid === 2'b00) held_after_pair[P]++; \
      if (tb.dut.u_part``P``.u_chase.held_valid && tb.dut.u_part``P``.u_chase.cand_hit[0]) held_hits[P]++; \
      if (|(tb.dut.u_part``P``.u_chase.cand_valid[2:1] & tb.dut.u_part``P``.u_chase.cand_hit[2:1])) lane_hits[P]++; \
      if (&tb.dut.u_part``P``.u_table.deq_valid && |tb.dut.u_part``P``.u_chase.arrive_valid) pair_arrivals[P]++; \
      if (tb.dut.u_part``P``.u_chase.keep_count > 2'd1) begin \
        extra_kept[P]++; \
        $error("chase check: partition %0d leaves %0d reads for one held entry", P, tb.dut.u_part``P``.u_chase.keep_count); \
      end \
      for (int r = 0; r < 2; r++) begin \
        if (tb.dut.u_part``P``.u_chase.slot_valid[r] && tb.dut.u_part``P``.u_chase.slot_cancel[r]) cancelled[P]++; \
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
      pair_before_``P`` <= tb.dut.u_part``P``.deq_valid === 2'b11; \
    end else begin \
      pair_before_``P`` <= 1'b0; \
    end \
  end

  `CHASE_RULES(0)
  `CHASE_RULES(1)
  `CHASE_RULES(2)
  `CHASE_RULES(3)

  // A run fails without dequeues to judge. Pairs, held reads and chase data may be missing in
  // one run, so the make target adds the CHASE COUNTS lines of all runs and fails on a zero.
  final begin
    int failures;
    int unsigned total_dequeues;
    int unsigned total_pairs;
    int unsigned total_held;
    int unsigned total_arrivals;

    failures = 0;
    total_dequeues = 0;
    total_pairs = 0;
    total_held = 0;
    total_arrivals = 0;

    for (int p = 0; p < PIPES; p++) begin
      $display("chase check: partition %0d: %0d cycles, %0d with dequeues (%0d with two), %0d with a held read (%0d alone at the table, %0d taking a queued write), %0d lane reads taking a queued write, %0d chase data (%0d beside two dequeues), %0d cancelled; %0d dequeues after two, %0d cycles with two reads left over, %0d chase data short of two known cells",
               p, pin_cycles[p], dequeue_cycles[p], pair_cycles[p], held_cycles[p], held_after_pair[p], held_hits[p],
               lane_hits[p], arrivals[p], pair_arrivals[p], cancelled[p], after_pair[p], extra_kept[p], short_arrivals[p]);
      failures += after_pair[p] + extra_kept[p] + short_arrivals[p];
      total_dequeues += dequeue_cycles[p];
      total_pairs += pair_cycles[p];
      total_held += held_cycles[p];
      total_arrivals += arrivals[p];
    end
    $display("CHASE COUNTS dequeues %0d pairs %0d held %0d arrivals %0d", total_dequeues, total_pairs, total_held, total_arrivals);
    if (!checking) begin
      $error("chase check: the bench never released its reset");
      failures++;
    end
    if (total_dequeues == 0) begin
      $error("chase check: no dequeue to judge");
      failures++;
    end
    if (failures == 0) begin
      $display("CHASE CHECK PASS");
    end else begin
      $display("CHASE CHECK FAIL: %0d", failures);
    end
  end

endmodule
