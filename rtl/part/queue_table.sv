// Queue table of one partition
//
// Every queue keeps in flops its length, its tail and up to three known cells from the head
// (P0, P1 and the prefetched third), filled by links while the queue is short and by chase
// reads otherwise. Each cycle applies, in this order, the chase data that arrives, up to two
// dequeues of different queues and up to two link operations (a batch to one queue in slot
// order). A dequeue that leaves its queue knowing one or two cells with more behind them asks
// the next chase read itself, and the data comes back before the queue can be dequeued again,
// because a pair of dequeues is always followed by a cycle without one. A parity error in chase
// data, or in the write of a link that fills P1 or P2 directly, cuts the queue at the cell whose
// entry failed.
module queue_table
  import qm_pkg::*;
#(
  parameter int QUEUES = 64
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic [1:0]                   deq_valid,
  input  logic [1:0][QB-1:0]           deq_queue,
  input  logic [1:0][QUEUES-1:0]       deq_select,

  input  logic [1:0]                   link_valid,
  input  logic [1:0][QB-1:0]           link_queue,
  input  logic [1:0][QUEUES-1:0]       link_select,
  input  logic [1:0][PTR_W-1:0]        link_ptr,
  input  logic [1:0]                   link_eop,

  input  logic [1:0]                   arrive_valid,
  input  logic [1:0][QB-1:0]           arrive_queue,
  input  logic [1:0][QUEUES-1:0]       arrive_select,
  input  logic [1:0][PTR_W-1:0]        arrive_addr,
  input  logic [1:0][PTR_W-1:0]        arrive_ptr,
  input  logic [1:0]                   arrive_eop,
  input  logic [1:0]                   arrive_error,

  input  logic                         inject_arm,
  output logic                         inject_pending,

  output logic [1:0]                   ret_empty,
  output logic [1:0]                   ret_eop,
  output logic [1:0][PTR_W-1:0]        ret_ptr,
  output logic [1:0]                   dequeued,

  output logic [1:0]                   read_valid,
  output logic [1:0][QB-1:0]           read_queue,
  output logic [1:0][PTR_W-1:0]        read_addr,
  output logic [1:0]                   read_error,

  output logic [1:0]                   write_valid,
  output logic [1:0][PTR_W-1:0]        write_addr,
  output logic [1:0][15:0]             write_data,

  output logic [1:0]                   error_count,
  output logic [PTR_W-1:0]             error_ptr,
  output logic [1:0][LEN_W-1:0]        cut_lost,
  output logic [1:0]                   discard_lost,
  output logic [1:0]                   fill_lost,

  output logic [QUEUES-1:0][LEN_W-1:0] queue_length
);

  // per-queue state
  logic [QUEUES-1:0][LEN_W-1:0]      length;
  logic [QUEUES-1:0][2:0]            known;
  logic [QUEUES-1:0][2:0][PTR_W-1:0] slot_ptr;
  logic [QUEUES-1:0][2:0]            slot_eop;
  logic [QUEUES-1:0][PTR_W-1:0]      tail_ptr;
  logic [QUEUES-1:0]                 tail_eop;
  logic [QUEUES-1:0]                 discard;

  logic [QUEUES-1:0][LEN_W-1:0]      length_next;
  logic [QUEUES-1:0][2:0]            known_next;
  logic [QUEUES-1:0][2:0][PTR_W-1:0] slot_ptr_next;
  logic [QUEUES-1:0][2:0]            slot_eop_next;
  logic [QUEUES-1:0][PTR_W-1:0]      tail_ptr_next;
  logic [QUEUES-1:0]                 tail_eop_next;
  logic [QUEUES-1:0]                 discard_next;
  logic [QUEUES-1:0]                 entry_enable;
  logic [QUEUES-1:0]                 fill_error;
  logic [QUEUES-1:0][3:0]            at_least;
  logic [QUEUES-1:0][3:0]            at_least_next;

  logic [1:0] write_inject;
  logic       inject_second;

  // Length classes (at least 1, 2, 3 and 4 cells) are kept in flops beside the length, so
  // that every select and decision starts from a register.
  // The classes of the new length come from its low bits and the change, not from the adder.
  function automatic logic [3:0] classes(input logic [LEN_W-1:0] cells, input logic [3:0] change);
    logic [3:0] low;
    low = {1'b0, cells[2:0]} + change;
    if (|cells[LEN_W-1:3]) begin
      classes = 4'b1111;
    end else begin
      classes[0] = |low;
      classes[1] = low[3] | (|low[2:1]);
      classes[2] = low[3] | low[2] | (&low[1:0]);
      classes[3] = low[3] | low[2];
    end
  endfunction

  // Dequeue and links after the chase data, for one outcome of its parity check. The entry
  // forms this step for both outcomes from registers and picks one when the check settles,
  // which keeps the parity tree out of the fill and slot decisions.
  // A link that fills P1 or P2 directly writes the entry of the cell before it, which is never
  // read, so an injected parity error in that write cuts the queue at that cell at once, as a
  // chase read of the entry would. The new cell is lost and the next link follows the cut.
  typedef struct packed {
    logic [2:0] known;
    logic [2:0] fill_0;
    logic [2:0] fill_1;
    logic       kept_0;
    logic       kept_1;
    logic       discard;
    logic       lost_0;
    logic       lost_1;
    logic [1:0] end_mark;
  } step_t;

  function automatic step_t link_step(
    input logic [2:0] known_in,
    input logic [3:0] least_in,
    input logic       discard_in,
    input logic       leave,
    input logic       link_0,
    input logic       link_1,
    input logic       eop_0,
    input logic       inject_0,
    input logic       inject_1
  );
    logic [2:0] left_known;
    logic [2:0] left_least;
    logic [2:0] mid_known;
    logic [2:0] mid_least;
    logic       discard_mid;
    logic       direct_0;
    logic       direct_1;
    logic       fill_0;
    logic       fill_1;

    left_known = leave ? {1'b0, known_in[2:1]} : known_in;
    left_least = leave ? least_in[3:1] : least_in[2:0];

    // a link fills the next slot directly while every cell before it is known
    direct_0 = link_0 & ~discard_in & (left_known[1:0] == left_least[1:0]) & ~left_least[2];
    link_step.lost_0 = direct_0 & left_least[0] & inject_0;
    link_step.kept_0 = link_0 & ~discard_in & ~link_step.lost_0;
    discard_mid = link_0 ? ((discard_in | link_step.lost_0) & ~eop_0) : discard_in;

    fill_0 = direct_0 & ~link_step.lost_0;
    link_step.fill_0 = {3{fill_0}} & {left_least[1], left_least[0] & ~left_least[1], ~left_least[0]};
    mid_known[0] = left_known[0] | fill_0;
    mid_known[1] = left_known[1] | (fill_0 & left_known[0]);
    mid_known[2] = left_known[2] | (fill_0 & left_known[1]);
    mid_least[0] = left_least[0] | link_step.kept_0;
    mid_least[1] = link_step.kept_0 ? left_least[0] : left_least[1];
    mid_least[2] = link_step.kept_0 ? left_least[1] : left_least[2];
    direct_1 = link_1 & ~discard_mid & (mid_known[1:0] == mid_least[1:0]) & ~mid_least[2];
    link_step.lost_1 = direct_1 & mid_least[0] & inject_1;
    link_step.kept_1 = link_1 & ~discard_mid & ~link_step.lost_1;
    link_step.discard = discard_mid;

    // the cell before a lost one ends the queue: P1 when two cells were before it, else P0
    link_step.end_mark[1] = (link_step.lost_0 & left_least[1]) | (link_step.lost_1 & mid_least[1]);
    link_step.end_mark[0] = (link_step.lost_0 & ~left_least[1]) | (link_step.lost_1 & ~mid_least[1]);

    fill_1 = direct_1 & ~link_step.lost_1;
    link_step.fill_1 = {3{fill_1}} & {mid_least[1], mid_least[0] & ~mid_least[1], ~mid_least[0]};
    link_step.known[0] = mid_known[0] | fill_1;
    link_step.known[1] = mid_known[1] | (fill_1 & mid_known[0]);
    link_step.known[2] = mid_known[2] | (fill_1 & mid_known[1]);
  endfunction

  // next state of every entry
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic                  arrive_0;
      logic                  arrive_1;
      logic                  arrive;
      logic                  cut;
      logic [PTR_W-1:0]      data_ptr;
      logic                  data_eop;
      logic [2:0][PTR_W-1:0] after_ptr;
      logic [2:0]            after_eop;
      logic [2:0]            plain_known;
      logic                  dequeue;
      logic                  leave;
      logic [2:0][PTR_W-1:0] left_ptr;
      logic [2:0]            left_eop;
      logic [2:0]            cut_mark;
      logic                  link_0;
      logic                  link_1;
      logic                  cut_discard;
      step_t                 plain;
      step_t                 after_cut;
      logic [2:0]            chosen_known;
      logic [2:0]            chosen_fill_0;
      logic [2:0]            chosen_fill_1;
      logic                  chosen_discard;
      logic                  chosen_lost_0;
      logic                  chosen_lost_1;
      logic [1:0]            chosen_end_mark;
      logic                  chosen_kept_1;
      logic [3:0]            plain_change;
      logic [LEN_W-1:0]      plain_length;
      logic [2:0]            cut_length;
      logic [PTR_W-1:0]      plain_tail;
      logic [PTR_W-1:0]      cut_tail;
      logic                  plain_tail_eop;
      logic                  cut_tail_eop;

      // chase data
      arrive_0 = arrive_valid[0] & arrive_select[0][q];
      arrive_1 = arrive_valid[1] & arrive_select[1][q];
      arrive = arrive_0 | arrive_1;
      cut = (arrive_0 & arrive_error[0]) | (arrive_1 & arrive_error[1]);
      data_ptr = arrive_1 ? arrive_ptr[1] : arrive_ptr[0];
      data_eop = arrive_1 ? arrive_eop[1] : arrive_eop[0];

      // The data is written into the next unknown slot even on a cut, where the known count
      // keeps it invisible.
      after_ptr = slot_ptr[q];
      after_eop = slot_eop[q];
      if (arrive & ~known[q][0]) begin
        after_ptr[0] = data_ptr;
        after_eop[0] = data_eop;
      end
      if (arrive & known[q][0] & ~known[q][1]) begin
        after_ptr[1] = data_ptr;
        after_eop[1] = data_eop;
      end
      if (arrive & known[q][1]) begin
        after_ptr[2] = data_ptr;
        after_eop[2] = data_eop;
      end
      plain_known[0] = known[q][0] | arrive;
      plain_known[1] = known[q][1] | (arrive & known[q][0]);
      plain_known[2] = known[q][2] | (arrive & known[q][1]);

      // dequeue; a cut that would leave no head is excluded by the head assertion
      dequeue = (deq_valid[0] & deq_select[0][q]) | (deq_valid[1] & deq_select[1][q]);
      leave = dequeue & at_least[q][0];
      left_ptr[0] = leave ? after_ptr[1] : after_ptr[0];
      left_ptr[1] = leave ? after_ptr[2] : after_ptr[1];
      left_ptr[2] = after_ptr[2];
      left_eop[0] = leave ? after_eop[1] : after_eop[0];
      left_eop[1] = leave ? after_eop[2] : after_eop[1];
      left_eop[2] = after_eop[2];

      // a cut ends the packet at the last known cell, wherever the dequeue moved it
      cut_mark[0] = leave ? (known[q][1] & ~known[q][2]) : (known[q][0] & ~known[q][1]);
      cut_mark[1] = leave ? known[q][2] : (known[q][1] & ~known[q][2]);
      cut_mark[2] = 1'b0;

      // links, for both outcomes
      link_0 = link_valid[0] & link_select[0][q];
      link_1 = link_valid[1] & link_select[1][q];
      cut_discard = discard[q] | ~tail_eop[q];
      plain = link_step(plain_known, at_least[q], discard[q], leave, link_0, link_1, link_eop[0],
                        inject_pending, inject_second);
      after_cut = link_step(known[q], {1'b0, known[q]}, cut_discard, leave, link_0, link_1, link_eop[0],
                            inject_pending, inject_second);
      chosen_known = cut ? after_cut.known : plain.known;
      chosen_fill_0 = cut ? after_cut.fill_0 : plain.fill_0;
      chosen_fill_1 = cut ? after_cut.fill_1 : plain.fill_1;
      chosen_discard = cut ? after_cut.discard : plain.discard;
      chosen_lost_0 = cut ? after_cut.lost_0 : plain.lost_0;
      chosen_lost_1 = cut ? after_cut.lost_1 : plain.lost_1;
      chosen_end_mark = cut ? after_cut.end_mark : plain.end_mark;
      chosen_kept_1 = cut ? after_cut.kept_1 : plain.kept_1;

      known_next[q] = chosen_known;
      discard_next[q] = link_1 ? ((chosen_discard | chosen_lost_1) & ~link_eop[1]) : chosen_discard;

      slot_ptr_next[q] = left_ptr;
      slot_eop_next[q] = left_eop | (cut ? cut_mark : 3'b000);
      for (int s = 0; s < 3; s++) begin
        if (chosen_fill_0[s]) begin
          slot_ptr_next[q][s] = link_ptr[0];
          slot_eop_next[q][s] = link_eop[0];
        end
        if (chosen_fill_1[s]) begin
          slot_ptr_next[q][s] = link_ptr[1];
          slot_eop_next[q][s] = link_eop[1];
        end
      end
      slot_eop_next[q][1:0] = slot_eop_next[q][1:0] | chosen_end_mark;

      // length and its classes
      plain_change = 4'(plain.kept_0) + 4'(plain.kept_1) - 4'(leave);
      plain_length = length[q] + {{(LEN_W-4){plain_change[3]}}, plain_change};
      cut_length = 3'(known[q][0]) + 3'(known[q][1]) + 3'(known[q][2]) - 3'(leave) + 3'(after_cut.kept_0) + 3'(after_cut.kept_1);
      length_next[q] = cut ? LEN_W'(cut_length) : plain_length;
      at_least_next[q] = cut ? classes(LEN_W'(cut_length), 4'd0)
                             : classes(length[q], plain_change);

      // tail
      plain_tail = plain.kept_1 ? link_ptr[1] : (plain.kept_0 ? link_ptr[0] : tail_ptr[q]);
      cut_tail = after_cut.kept_1 ? link_ptr[1] : (after_cut.kept_0 ? link_ptr[0] : (arrive_1 ? arrive_addr[1] : arrive_addr[0]));
      plain_tail_eop = plain.kept_1 ? link_eop[1] : (plain.kept_0 ? link_eop[0] : tail_eop[q]);
      cut_tail_eop = after_cut.kept_1 ? link_eop[1] : (after_cut.kept_0 ? link_eop[0] : 1'b1);
      tail_ptr_next[q] = cut ? cut_tail : plain_tail;
      tail_eop_next[q] = (cut ? cut_tail_eop : plain_tail_eop) | ((|chosen_end_mark) & ~chosen_kept_1);

      fill_error[q] = chosen_lost_0 | chosen_lost_1;

      entry_enable[q] = reset | arrive | dequeue | link_0 | link_1;
    end
  end

  // entries, each behind its own clock gate
  for (genvar q = 0; q < QUEUES; q++) begin : g_entry
    logic                  entry_clk;
    logic [LEN_W-1:0]      entry_length;
    logic [3:0]            entry_least;
    logic [2:0]            entry_known;
    logic                  entry_discard;
    logic                  entry_tail_eop;
    logic [2:0][PTR_W-1:0] entry_slot_ptr;
    logic [2:0]            entry_slot_eop;
    logic [PTR_W-1:0]      entry_tail_ptr;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[q]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_length <= '0;
        entry_least <= '0;
        entry_known <= '0;
        entry_discard <= 1'b0;
        entry_tail_eop <= 1'b1;
      end else begin
        entry_length <= length_next[q];
        entry_least <= at_least_next[q];
        entry_known <= known_next[q];
        entry_discard <= discard_next[q];
        entry_tail_eop <= tail_eop_next[q];
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_slot_ptr <= slot_ptr_next[q];
      entry_slot_eop <= slot_eop_next[q];
      entry_tail_ptr <= tail_ptr_next[q];
    end

    assign length[q] = entry_length;
    assign at_least[q] = entry_least;
    assign known[q] = entry_known;
    assign discard[q] = entry_discard;
    assign tail_eop[q] = entry_tail_eop;
    assign slot_ptr[q] = entry_slot_ptr;
    assign slot_eop[q] = entry_slot_eop;
    assign tail_ptr[q] = entry_tail_ptr;
  end

  assign queue_length = length;

  // lanes: answer, and the chase read that a dequeue asks for
  for (genvar k = 0; k < 2; k++) begin : g_lane
    logic [3:0]       lane_least;
    logic [2:0]       lane_known;
    logic [PTR_W-1:0] lane_head;
    logic             lane_head_eop;
    logic [PTR_W-1:0] lane_third;
    logic [1:0]       lane_arrive;
    logic             lane_cut;
    logic [1:0]       lane_left;
    logic             lane_empty;

    always_comb begin
      lane_least = '0;
      lane_known = '0;
      lane_head = '0;
      lane_head_eop = 1'b0;
      lane_third = '0;
      for (int q = 0; q < QUEUES; q++) begin
        if (deq_select[k][q]) begin
          lane_least = lane_least | at_least[q];
          lane_known = lane_known | known[q];
          lane_head = lane_head | slot_ptr[q][0];
          lane_head_eop = lane_head_eop | slot_eop[q][0];
          lane_third = lane_third | slot_ptr[q][2];
        end
      end
    end

    assign lane_arrive[0] = arrive_valid[0] & (arrive_queue[0] == deq_queue[k]);
    assign lane_arrive[1] = arrive_valid[1] & (arrive_queue[1] == deq_queue[k]);
    assign lane_cut = (lane_arrive[0] & arrive_error[0]) | (lane_arrive[1] & arrive_error[1]);
    // A cut that leaves no cell under a dequeue would mean the head was unknown, which the
    // assertion below excludes, so the answer takes the length alone and stays off the parity path.
    assign lane_empty = ~lane_least[0];

    assign ret_empty[k] = lane_empty;
    assign ret_eop[k] = ~lane_empty & (lane_head_eop | (lane_cut & ~lane_known[1]));
    assign ret_ptr[k] = lane_empty ? '0 : lane_head;
    assign dequeued[k] = deq_valid[k] & ~lane_empty;

    // known cells after the arrival and the dequeue: one or two
    assign lane_left[0] = (|lane_arrive) ? (lane_known[0] & ~lane_known[1]) : (lane_known[1] & ~lane_known[2]);
    assign lane_left[1] = (|lane_arrive) ? (lane_known[1] & ~lane_known[2]) : lane_known[2];

    assign read_valid[k] = deq_valid[k] & lane_least[0]
                         & ((lane_left[0] & lane_least[2]) | (lane_left[1] & lane_least[3]));
    assign read_queue[k] = deq_queue[k];
    assign read_addr[k] = lane_arrive[1] ? arrive_ptr[1] : (lane_arrive[0] ? arrive_ptr[0] : lane_third);
    assign read_error[k] = lane_cut;

    head_known : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(deq_valid[k] && !lane_empty && !lane_known[0]));
  end

  // link writes: the old tail's entry, or the batch's first cell's
  logic [1:0][PTR_W-1:0] link_tail;
  logic [1:0]            link_tail_eop;
  logic [1:0]            link_discard;
  logic [1:0][2:0]       link_known;
  logic [1:0][3:0]       link_least;
  logic [1:0]            link_dequeue;
  logic [1:0]            link_cut;
  logic [1:0][PTR_W-1:0] link_cut_addr;
  logic [1:0]            link_before;
  logic [1:0]            link_drop;
  logic [1:0]            link_kept;
  logic [1:0][PTR_W-1:0] link_pred;
  logic                  batch;
  logic [1:0]            link_direct;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      link_tail[l] = '0;
      link_tail_eop[l] = 1'b0;
      link_discard[l] = 1'b0;
      link_known[l] = '0;
      link_least[l] = '0;
      for (int q = 0; q < QUEUES; q++) begin
        if (link_select[l][q]) begin
          link_tail[l] = link_tail[l] | tail_ptr[q];
          link_tail_eop[l] = link_tail_eop[l] | tail_eop[q];
          link_discard[l] = link_discard[l] | discard[q];
          link_known[l] = link_known[l] | known[q];
          link_least[l] = link_least[l] | at_least[q];
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [1:0] link_arrive;

    assign link_arrive[0] = arrive_valid[0] & (arrive_queue[0] == link_queue[l]);
    assign link_arrive[1] = arrive_valid[1] & (arrive_queue[1] == link_queue[l]);
    assign link_cut[l] = (link_arrive[0] & arrive_error[0]) | (link_arrive[1] & arrive_error[1]);
    assign link_cut_addr[l] = link_arrive[1] ? arrive_addr[1] : arrive_addr[0];
    assign link_dequeue[l] = (deq_valid[0] & (deq_queue[0] == link_queue[l]))
                           | (deq_valid[1] & (deq_queue[1] == link_queue[l]));

    // a cell stays before the link after this cycle's cut and dequeue
    assign link_before[l] = link_cut[l] ? (link_dequeue[l] ? link_known[l][1] : link_known[l][0])
                                        : (link_dequeue[l] ? link_least[l][1] : link_least[l][0]);

    assign link_drop[l] = link_discard[l] | (link_cut[l] & ~link_tail_eop[l]);
    assign link_pred[l] = link_cut[l] ? link_cut_addr[l] : link_tail[l];

    // Every cell left before this link is known, so a link with a cell before it fills P1 or
    // P2 directly (first link of its queue in the cycle). A cut leaves known cells only.
    logic [2:0] known_count;
    logic [2:0] known_left;
    logic       cells_left_one;
    logic       cells_left_two;

    assign known_count = 3'(link_known[l][0]) + 3'(link_known[l][1]) + 3'(link_known[l][2]);
    assign known_left = known_count + 3'(|link_arrive) - 3'(link_dequeue[l]);
    assign cells_left_one = link_dequeue[l] ? (link_least[l][1] & ~link_least[l][2]) : (link_least[l][0] & ~link_least[l][1]);
    assign cells_left_two = link_dequeue[l] ? (link_least[l][2] & ~link_least[l][3]) : (link_least[l][1] & ~link_least[l][2]);
    assign link_direct[l] = link_cut[l] | ((known_left == 3'd1) & cells_left_one) | ((known_left == 3'd2) & cells_left_two);
  end

  assign batch = link_valid[0] & link_valid[1] & (link_queue[0] == link_queue[1]);

  assign link_kept[0] = link_valid[0] & ~link_drop[0];
  assign link_kept[1] = link_valid[1] & ~(batch ? (link_drop[1] & ~link_eop[0]) : link_drop[1]);

  assign write_valid[0] = link_kept[0] & link_before[0];
  assign write_valid[1] = link_kept[1] & ((batch & link_kept[0]) | link_before[1]);
  assign write_addr[0] = link_pred[0];
  assign write_addr[1] = (batch & link_kept[0]) ? link_ptr[0] : link_pred[1];

  // parity injection takes the first link write after it is armed
  assign write_inject[0] = inject_pending & write_valid[0];
  assign write_inject[1] = inject_pending & ~write_valid[0] & write_valid[1];

  // A direct fill of P1 or P2 always writes, so only the second link needs to know whether
  // the first one took the injection.
  assign inject_second = inject_pending & ~write_valid[0];

  for (genvar l = 0; l < 2; l++) begin : g_write_data
    assign write_data[l] = {2'b00, (^{link_eop[l], link_ptr[l]}) ^ write_inject[l], link_eop[l], link_ptr[l]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_pending <= 1'b0;
    end else begin
      inject_pending <= (inject_pending & ~(|write_valid)) | inject_arm;
    end
  end

  // error and loss events for the registers
  logic                         any_fill_error;
  logic [1:0]                   any_fill_lost;
  logic [1:0][LEN_W-1:0]        arrive_length;
  logic [1:0][2:0]              arrive_known;
  logic [1:0]                   link_fill_error;

  // The second cell of a batch writes the first one's entry, which takes the injection only
  // when the first cell went to an empty queue, so that write always fills P1 directly.
  assign link_fill_error[0] = write_inject[0] & link_direct[0];
  assign link_fill_error[1] = write_inject[1] & ((batch & link_kept[0]) | link_direct[1]);
  assign any_fill_error = |link_fill_error;
  assign any_fill_lost = 2'd1 + 2'(link_fill_error[0] & batch & link_kept[1] & ~link_eop[0]);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      arrive_length[r] = '0;
      arrive_known[r] = '0;
      for (int q = 0; q < QUEUES; q++) begin
        if (arrive_select[r][q]) begin
          arrive_length[r] = arrive_length[r] | length[q];
          arrive_known[r] = arrive_known[r] | known[q];
        end
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_cut
    logic [LEN_W-1:0] cells_cut;

    assign cells_cut = arrive_length[r] - LEN_W'(arrive_known[r][0]) - LEN_W'(arrive_known[r][1]) - LEN_W'(arrive_known[r][2]);
    assign cut_lost[r] = (arrive_valid[r] & arrive_error[r]) ? cells_cut : '0;
  end

  assign error_count = 2'(arrive_valid[0] & arrive_error[0]) + 2'(arrive_valid[1] & arrive_error[1])
                     + 2'(any_fill_error);
  assign error_ptr = (arrive_valid[0] & arrive_error[0]) ? arrive_addr[0]
                   : (arrive_valid[1] & arrive_error[1]) ? arrive_addr[1]
                   : write_inject[0] ? write_addr[0] : write_addr[1];
  assign discard_lost = 2'(link_valid[0] & !link_kept[0]) + 2'(link_valid[1] & !link_kept[1]);
  assign fill_lost = any_fill_error ? any_fill_lost : 2'd0;

  // invariants
  fill_error_agrees : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    any_fill_error == (|fill_error));
  lanes_differ : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(deq_valid[0] && deq_valid[1] && deq_queue[0] == deq_queue[1]));

  // Chase data finds its queue knowing exactly two cells. The data of a read made from corrupt
  // data is cancelled in the chase unit and never raises arrive_valid, so it is not judged here:
  // its queue was cut in the cycle the read was asked and may know fewer cells.
  for (genvar r = 0; r < 2; r++) begin : g_arrive_check
    chase_two_known : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(arrive_valid[r] && arrive_known[r] != 3'b011));
  end

endmodule
