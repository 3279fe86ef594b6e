// Dequeue arbitration
//
// Each egress pipe keeps its accepted requests in a three-entry buffer in acceptance order,
// lane 0 ahead of lane 1 on one edge. The oldest request leaves every cycle, and the second
// oldest leaves with it when a second token is in the bucket, it comes from the other lane and
// it names another queue. A request for lane k goes to partition slot k. The returned pointers
// are registered once more on the way out, on a clock that runs only while an answer comes in or
// leaves. The partition sends its pointer, eop and empty bits as 0 with no answer, so the output
// register holds exactly what an ungated one would.
module deq_arb
  import qm_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          accept_enable,

  input  logic [2*PIPES-1:0]            deq_valid,
  input  logic [2*PIPES*QB-1:0]         deq_queue,
  output logic [2*PIPES-1:0]            deq_ready,
  output logic [2*PIPES-1:0]            ret_valid,
  output logic [2*PIPES*PTR_W-1:0]      ret_ptr,
  output logic [2*PIPES-1:0]            ret_eop,
  output logic [2*PIPES-1:0]            ret_empty,

  output logic [PIPES-1:0][1:0]         part_deq_valid,
  output logic [PIPES-1:0][2*QB-1:0]    part_deq_queue,
  input  logic [PIPES-1:0][1:0]         part_ret_valid,
  input  logic [PIPES-1:0][2*PTR_W-1:0] part_ret_ptr,
  input  logic [PIPES-1:0][1:0]         part_ret_eop,
  input  logic [PIPES-1:0][1:0]         part_ret_empty,
  output logic [PIPES-1:0]              busy
);

  localparam int ENTRIES = DEQ_BUFFER_ENTRIES;

  // return clock
  logic return_enable;
  logic return_clk;

  assign return_enable = reset | (|part_ret_valid) | (|ret_valid);

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe

    logic [ENTRIES-1:0]         entry_valid;
    logic [ENTRIES-1:0]         entry_lane;
    logic [ENTRIES-1:0][QB-1:0] entry_queue;
    logic [ENTRIES-1:0]         valid_next;
    logic [ENTRIES-1:0]         lane_next;
    logic [ENTRIES-1:0][QB-1:0] queue_next;
    logic                       ready;
    logic                       two_tokens;
    logic                       leave_first;
    logic                       leave_second;
    logic [1:0]                 accept;
    logic [2:0]                 count_next;

    assign deq_ready[2*p +: 2] = {ready, ready};
    assign accept = deq_valid[2*p +: 2] & {ready, ready};

    // leaving requests
    assign leave_first = entry_valid[0];
    assign leave_second = two_tokens & entry_valid[1] & (entry_lane[1] != entry_lane[0]) & (entry_queue[1] != entry_queue[0]);

    assign part_deq_valid[p][0] = (leave_first & ~entry_lane[0]) | (leave_second & ~entry_lane[1]);
    assign part_deq_valid[p][1] = (leave_first & entry_lane[0]) | (leave_second & entry_lane[1]);
    assign part_deq_queue[p][0 +: QB] = entry_lane[0] ? entry_queue[1] : entry_queue[0];
    assign part_deq_queue[p][QB +: QB] = entry_lane[0] ? entry_queue[0] : entry_queue[1];
    assign busy[p] = entry_valid[0];

    // shift out the leavers, append lane 0 then lane 1
    always_comb begin
      int slot;
      valid_next = '0;
      lane_next = '0;
      queue_next = '0;
      slot = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && e >= 32'(leave_first) + 32'(leave_second)) begin
          valid_next[slot] = 1'b1;
          lane_next[slot] = entry_lane[e];
          queue_next[slot] = entry_queue[e];
          slot = slot + 1;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (accept[k] && slot < ENTRIES) begin
          valid_next[slot] = 1'b1;
          lane_next[slot] = 1'(k);
          queue_next[slot] = deq_queue[QB*(2*p+k) +: QB];
        end
        if (accept[k]) begin
          slot = slot + 1;
        end
      end
      count_next = 3'(slot);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid <= '0;
        ready <= 1'b0;
        two_tokens <= 1'b1;
      end else begin
        entry_valid <= valid_next;
        ready <= accept_enable & (count_next <= 3'd1);
        two_tokens <= two_tokens ? ~leave_second : ~leave_first;
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (valid_next[e]) begin
          entry_lane[e] <= lane_next[e];
          entry_queue[e] <= queue_next[e];
        end
      end
    end

    request_buffer_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) count_next <= 3'(ENTRIES));
    lanes_name_two_queues : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (part_deq_valid[p] == 2'b11) |-> (part_deq_queue[p][0 +: QB] != part_deq_queue[p][QB +: QB]));

    // returned pointers
    always_ff @(posedge return_clk) begin
      if (reset) begin
        ret_valid[2*p +: 2] <= '0;
        ret_eop[2*p +: 2] <= '0;
        ret_empty[2*p +: 2] <= '0;
      end else begin
        ret_valid[2*p +: 2] <= part_ret_valid[p];
        ret_eop[2*p +: 2] <= part_ret_eop[p];
        ret_empty[2*p +: 2] <= part_ret_empty[p];
      end
    end

    always_ff @(posedge return_clk) begin
      ret_ptr[2*PTR_W*p +: 2*PTR_W] <= part_ret_ptr[p];
    end

  end

endmodule
