// Admission: drop decision, pointer, response and the delayed link operation
//
// A packet is admitted or dropped at its first cell and the decision is kept per ingress for
// its later cells. An admitted cell takes a free pointer of the parity opposite to the last
// cell of its queue, or the other parity when that buffer is empty, and its link operation
// reaches the table LINK_DELAY cycles after the response. A queue's occupancy is its length in
// the table, where dequeued and lost cells have left, plus its cells on their way to the table.
// The held cells of the partition count admitted cells until their dequeue.
module admit
  import qm_pkg::*;
#(
  parameter int QUEUES = 64
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic [1:0]                   enq_valid,
  input  logic [1:0][QB-1:0]           enq_queue,
  input  logic [1:0][QUEUES-1:0]       enq_select,
  input  logic [1:0]                   enq_sop,
  input  logic [1:0]                   enq_eop,
  input  logic [1:0][BYTES_W-1:0]      enq_bytes,
  input  logic [1:0][1:0]              enq_src,

  input  logic [1:0]                   free_valid,
  input  logic [1:0][PTR_W-1:0]        free_ptr,

  input  logic [LEN_W-1:0]             queue_limit,
  input  logic [LEN_W-1:0]             reserve,

  input  logic [1:0]                   deq_done,
  input  logic [QUEUES-1:0][LEN_W-1:0] queue_length,

  output logic [1:0]                   rsp_drop,
  output logic [1:0][PTR_W-1:0]        rsp_ptr,

  output logic [1:0]                   link_valid,
  output logic [1:0][QB-1:0]           link_queue,
  output logic [1:0][QUEUES-1:0]       link_select,
  output logic [1:0][PTR_W-1:0]        link_ptr,
  output logic [1:0]                   link_eop,

  output logic [1:0][QUEUES-1:0]       count_select,
  output logic [1:0]                   count_drop,
  output logic [1:0]                   count_sop,
  output logic [1:0][BYTES_W-1:0]      count_bytes,
  output logic [BYTES_W:0]             count_pair_bytes,

  output logic [LEN_W-1:0]             held_cells,
  output logic                         busy
);

  // cells admitted and not yet linked, and the preferred parity, per queue
  localparam int PENDING_W = $clog2(2 * LINK_DELAY + 1);

  logic [QUEUES-1:0][PENDING_W-1:0] pending;
  logic [QUEUES-1:0]                prefer;

  logic [1:0][LEN_W-1:0]     slot_length;
  logic [1:0][PENDING_W-1:0] slot_pending;
  logic [1:0]                slot_prefer;
  logic [1:0]                in_range;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_length[s] = '0;
      slot_pending[s] = '0;
      slot_prefer[s] = 1'b0;
      for (int q = 0; q < QUEUES; q++) begin
        if (enq_select[s][q]) begin
          slot_length[s] = slot_length[s] | queue_length[q];
          slot_pending[s] = slot_pending[s] | pending[q];
          slot_prefer[s] = slot_prefer[s] | prefer[q];
        end
      end
      in_range[s] = |enq_select[s];
    end
  end

  // The limit less the cells on their way is formed beside the length's multiplexer, so the
  // length meets a bound straight from registers and no adder follows the table's flops.
  // A negative room (top bit set) means the queue is full.
  logic [1:0][LEN_W:0] room;
  logic [LEN_W:0]      room_after_0;

  assign room[0] = {1'b0, queue_limit} - (LEN_W+1)'(slot_pending[0]);
  assign room[1] = {1'b0, queue_limit} - (LEN_W+1)'(slot_pending[1]);
  assign room_after_0 = {1'b0, queue_limit} - (LEN_W+1)'(slot_pending[1]) - (LEN_W+1)'(1);

  // drop decision
  logic [3:0]       decision;
  logic [LEN_W-1:0] free_cells;
  logic             same_queue;
  logic [1:0]       fresh_drop;
  logic [1:0]       drop;
  logic [1:0]       admitted;
  logic             full_0;
  logic             full_1;
  logic             near_full_1;
  logic             short_0;
  logic             short_1;

  assign free_cells = LEN_W'(POOL_CELLS) - held_cells;
  assign same_queue = enq_queue[0] == enq_queue[1];

  assign full_0 = room[0][LEN_W] | ({1'b0, slot_length[0]} >= room[0]);
  assign short_0 = free_cells < reserve;
  assign fresh_drop[0] = ~in_range[0] | full_0 | short_0;
  assign drop[0] = ~in_range[0] | (enq_sop[0] ? fresh_drop[0] : decision[enq_src[0]]);
  assign admitted[0] = enq_valid[0] & ~drop[0];

  // slot 1 counts a slot 0 cell admitted in the same cycle
  assign near_full_1 = room_after_0[LEN_W] | ({1'b0, slot_length[1]} >= room_after_0);
  assign full_1 = (same_queue & admitted[0]) ? near_full_1 : (room[1][LEN_W] | ({1'b0, slot_length[1]} >= room[1]));
  assign short_1 = admitted[0] ? (free_cells <= reserve) : (free_cells < reserve);
  assign fresh_drop[1] = ~in_range[1] | full_1 | short_1;
  assign drop[1] = ~in_range[1] | (enq_sop[1] ? fresh_drop[1] : decision[enq_src[1]]);
  assign admitted[1] = enq_valid[1] & ~drop[1];

  // A cell of an unknown packet is dropped, so decisions start as drops.
  always_ff @(posedge clk) begin
    if (reset) begin
      decision <= '1;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (enq_valid[s] && enq_sop[s]) begin
          decision[enq_src[s]] <= fresh_drop[s];
        end
      end
    end
  end

  // free pointer buffers, one per parity, with this cycle's arrival behind them
  logic [1:0][FREE_PER_PARITY-1:0][PTR_W-1:0] free_entry;
  logic [1:0][2:0]                            free_count;
  logic [1:0][FREE_PER_PARITY+1:0][PTR_W-1:0] offered;
  logic [1:0][2:0]                            available;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < FREE_PER_PARITY + 2; i++) begin
        if (i < FREE_PER_PARITY && 3'(i) < free_count[p]) begin
          offered[p][i] = free_entry[p][i];
        end else begin
          offered[p][i] = free_ptr[p];
        end
      end
      available[p] = free_count[p] + 3'(free_valid[p]);
    end
  end

  // parity choice
  logic       want_0;
  logic       want_1;
  logic       parity_0;
  logic       parity_1;
  logic [1:0] take_0;
  logic [1:0] take_1;
  logic [1:0] left_after_0;
  logic [1:0][1:0] pops;

  assign want_0 = slot_prefer[0];
  assign parity_0 = (available[want_0] != 3'd0) ? want_0 : ~want_0;
  assign take_0[0] = admitted[0] & ~parity_0;
  assign take_0[1] = admitted[0] & parity_0;
  assign left_after_0[0] = available[0] > 3'(take_0[0]);
  assign left_after_0[1] = available[1] > 3'(take_0[1]);
  assign want_1 = (same_queue & admitted[0]) ? ~parity_0 : slot_prefer[1];
  assign parity_1 = left_after_0[want_1] ? want_1 : ~want_1;
  assign take_1[0] = admitted[1] & ~parity_1;
  assign take_1[1] = admitted[1] & parity_1;
  assign pops[0] = 2'(take_0[0]) + 2'(take_1[0]);
  assign pops[1] = 2'(take_0[1]) + 2'(take_1[1]);

  logic [1:0][PTR_W-1:0] pointer;

  assign pointer[0] = offered[parity_0][0];
  assign pointer[1] = offered[parity_1][take_0[parity_1] ? 1 : 0];

  assign rsp_drop = drop;
  assign rsp_ptr[0] = drop[0] ? '0 : pointer[0];
  assign rsp_ptr[1] = drop[1] ? '0 : pointer[1];

  logic [1:0][3:0] free_count_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      free_count_next[p] = 4'(available[p]) - 4'(pops[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        free_count[p] <= free_count_next[p][2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < FREE_PER_PARITY; i++) begin
        free_entry[p][i] <= offered[p][i + 32'(pops[p])];
      end
    end
  end

  // held cells
  always_ff @(posedge clk) begin
    if (reset) begin
      held_cells <= '0;
    end else begin
      held_cells <= held_cells + LEN_W'(admitted[0]) + LEN_W'(admitted[1]) - LEN_W'(deq_done[0]) - LEN_W'(deq_done[1]);
    end
  end

  // Pending entries, each behind its own clock gate. A cell leaves its entry when its link
  // reaches the table, kept or lost, and from then on the table's length counts it if kept.
  for (genvar q = 0; q < QUEUES; q++) begin : g_entry
    logic                 entry_clk;
    logic [1:0]           added;
    logic [1:0]           linked;
    logic                 last_parity;
    logic [PENDING_W-1:0] entry_pending;
    logic                 entry_prefer;

    assign added = 2'(admitted[0] & enq_select[0][q]) + 2'(admitted[1] & enq_select[1][q]);
    assign linked = 2'(link_valid[0] & link_select[0][q]) + 2'(link_valid[1] & link_select[1][q]);
    assign last_parity = (admitted[1] & enq_select[1][q]) ? parity_1 : parity_0;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (|added) | (|linked)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_pending <= '0;
        entry_prefer <= 1'b0;
      end else begin
        entry_pending <= entry_pending + PENDING_W'(added) - PENDING_W'(linked);
        if (|added) begin
          entry_prefer <= ~last_parity;
        end
      end
    end

    assign pending[q] = entry_pending;
    assign prefer[q] = entry_prefer;
  end

  // link delay: edges 4 to 7 after acceptance, the table acts at edge 8
  logic [LINK_DELAY-2:0][1:0]          delay_valid;
  logic [LINK_DELAY-2:0][1:0][QB-1:0]  delay_queue;
  logic [LINK_DELAY-2:0][1:0][PTR_W-1:0] delay_ptr;
  logic [LINK_DELAY-2:0][1:0]          delay_eop;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
      link_valid <= '0;
    end else begin
      delay_valid[0] <= admitted;
      for (int d = 1; d < LINK_DELAY - 1; d++) begin
        delay_valid[d] <= delay_valid[d-1];
      end
      link_valid <= delay_valid[LINK_DELAY-2];
    end
  end

  always_ff @(posedge clk) begin
    delay_queue[0] <= enq_queue;
    delay_ptr[0] <= pointer;
    delay_eop[0] <= enq_eop;
    for (int d = 1; d < LINK_DELAY - 1; d++) begin
      delay_queue[d] <= delay_queue[d-1];
      delay_ptr[d] <= delay_ptr[d-1];
      delay_eop[d] <= delay_eop[d-1];
    end
    link_queue <= delay_queue[LINK_DELAY-2];
    link_ptr <= delay_ptr[LINK_DELAY-2];
    link_eop <= delay_eop[LINK_DELAY-2];
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < QUEUES; q++) begin
        link_select[s][q] <= delay_queue[LINK_DELAY-2][s] == QB'(q);
      end
    end
  end

  // count events, one cycle behind the decision
  logic [1:0] count_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= '0;
    end else begin
      count_valid <= enq_valid & in_range;
    end
  end

  // The select carries the valid bit, so each queue sees its events straight from a flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_select <= '0;
    end else begin
      count_select[0] <= (enq_valid[0] & in_range[0]) ? enq_select[0] : '0;
      count_select[1] <= (enq_valid[1] & in_range[1]) ? enq_select[1] : '0;
    end
  end

  always_ff @(posedge clk) begin
    count_drop <= drop;
    count_sop <= enq_sop;
    count_bytes <= enq_bytes;
    count_pair_bytes <= {1'b0, enq_bytes[0]} + {1'b0, enq_bytes[1]};
  end

  assign busy = (|delay_valid) | (|link_valid) | (|count_valid);

  // invariants
  pointer_available : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !((admitted[0] && available[0] == 3'd0 && available[1] == 3'd0)
      || (admitted[1] && !left_after_0[0] && !left_after_0[1])));
  free_buffer_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(free_count_next[0] > 4'(FREE_PER_PARITY) || free_count_next[1] > 4'(FREE_PER_PARITY)));

endmodule
