// Free pointers of one partition, one skid buffer per parity
//
// A pointer is forwarded only while the partition holds fewer than FREE_PER_PARITY of its
// parity. The held count rises when we forward and falls when an admitted cell of that parity
// is answered, which is later than the partition takes it, so the count never underestimates.
// The skid buffers see every edge, and the count and the forward register run on a clock that
// stops while nothing is forwarded or answered.
module free_feed
  import qm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  accept_enable,

  input  logic [1:0]            free_valid,
  input  logic [2*PTR_W-1:0]    free_ptr,
  output logic [1:0]            free_ready,

  output logic [1:0]            part_free_valid,
  output logic [2*PTR_W-1:0]    part_free_ptr,
  input  logic [1:0]            part_rsp_valid,
  input  logic [1:0]            part_rsp_drop,
  input  logic [2*PTR_W-1:0]    part_rsp_ptr
);

  localparam int HELD_W = $clog2(FREE_PER_PARITY + 1);

  logic [1:0]              head_valid;
  logic [1:0][PTR_W-1:0]   head_ptr;
  logic [1:0]              forward;
  logic [1:0][HELD_W-1:0]  held;
  logic [1:0][HELD_W:0]    held_sum;
  logic [1:0][1:0]         consumed;
  logic                    feed_enable;
  logic                    feed_clk;

  // feed clock
  assign feed_enable = reset | (|forward) | (|part_rsp_valid) | (|part_free_valid);

  clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (feed_enable),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_parity

    skid_buffer #(
      .WIDTH (PTR_W)
    ) u_skid (
      .clk           (clk),
      .reset         (reset),
      .accept_enable (accept_enable),
      .in_valid      (free_valid[k]),
      .in_data       (free_ptr[PTR_W*k +: PTR_W]),
      .in_ready      (free_ready[k]),
      .out_valid     (head_valid[k]),
      .out_data      (head_ptr[k]),
      .out_pop       (forward[k])
    );

    assign forward[k] = head_valid[k] & (held[k] < HELD_W'(FREE_PER_PARITY));

    // answered admissions of this parity
    always_comb begin
      consumed[k] = '0;
      for (int s = 0; s < 2; s++) begin
        if (part_rsp_valid[s] && !part_rsp_drop[s] && part_rsp_ptr[PTR_W*s] == 1'(k)) begin
          consumed[k] = consumed[k] + 2'd1;
        end
      end
    end

    assign held_sum[k] = (HELD_W+1)'(held[k]) + (HELD_W+1)'(forward[k]);

    always_ff @(posedge feed_clk) begin
      if (reset) begin
        held[k] <= '0;
        part_free_valid[k] <= 1'b0;
      end else begin
        held[k] <= HELD_W'(held_sum[k] - (HELD_W+1)'(consumed[k]));
        part_free_valid[k] <= forward[k];
      end
    end

    always_ff @(posedge feed_clk) begin
      if (forward[k]) begin
        part_free_ptr[PTR_W*k +: PTR_W] <= head_ptr[k];
      end
    end

    pointer_has_parity : assert property (@(posedge clk) disable iff (reset !== 1'b0) head_valid[k] |-> head_ptr[k][0] == 1'(k));
    held_never_negative : assert property (@(posedge clk) disable iff (reset !== 1'b0) held_sum[k] >= (HELD_W+1)'(consumed[k]));
    held_within_buffer : assert property (@(posedge clk) disable iff (reset !== 1'b0) held[k] <= HELD_W'(FREE_PER_PARITY));

  end

endmodule
