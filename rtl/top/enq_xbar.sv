// Enqueue crossbar
//
// Every ingress pipe has a two-entry skid buffer at its port. On the way in we mark a cell as
// the first of its packet when its ingress has no open packet, and give later cells the open
// packet's destination and queue, so the select stage needs no packet state beyond the open
// packets that have already left. Per partition and cycle a rotating priority takes up to two
// head cells into the crossbar register, as far as the token bucket and the pointer credit
// allow, and the partition's answers are routed back to their ingress pipes. Only the skid
// buffers and the open-packet marks at the ports see every edge. The rest runs on a clock that
// stops while no head cell waits, no pointer or answer arrives and no register holds a valid.
module enq_xbar
  import qm_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              accept_enable,

  input  logic [PIPES-1:0]                  enq_valid,
  input  logic [2*PIPES-1:0]                enq_dest,
  input  logic [QB*PIPES-1:0]               enq_queue,
  input  logic [PIPES-1:0]                  enq_eop,
  input  logic [BYTES_W*PIPES-1:0]          enq_bytes,
  output logic [PIPES-1:0]                  enq_ready,
  output logic [PIPES-1:0]                  enq_rsp_valid,
  output logic [(2+PTR_W)*PIPES-1:0]        enq_rsp_ptr,
  output logic [PIPES-1:0]                  enq_rsp_drop,

  output logic [PIPES-1:0][1:0]             part_enq_valid,
  output logic [PIPES-1:0][2*QB-1:0]        part_enq_queue,
  output logic [PIPES-1:0][1:0]             part_enq_sop,
  output logic [PIPES-1:0][1:0]             part_enq_eop,
  output logic [PIPES-1:0][2*BYTES_W-1:0]   part_enq_bytes,
  output logic [PIPES-1:0][3:0]             part_enq_src,
  input  logic [PIPES-1:0][1:0]             part_rsp_valid,
  input  logic [PIPES-1:0][1:0]             part_rsp_drop,
  input  logic [PIPES-1:0][2*PTR_W-1:0]     part_rsp_ptr,
  input  logic [PIPES-1:0][3:0]             part_rsp_src,
  input  logic [PIPES-1:0][1:0]             pointer_sent
);

  localparam int CREDIT_MAX = 2 * FREE_PER_PARITY;
  localparam int CREDIT_W = $clog2(CREDIT_MAX + 1);

  typedef struct packed {
    logic               sop;
    logic               eop;
    logic [1:0]         dest;
    logic [PIPES-1:0]   route;
    logic [QB-1:0]      queue_id;
    logic [BYTES_W-1:0] bytes;
  } cell_t;

  // ingress skid buffers
  logic [PIPES-1:0]         push;
  logic [PIPES-1:0]         pop;
  logic [PIPES-1:0]         head_valid;
  cell_t [PIPES-1:0]        in_cell;
  cell_t [PIPES-1:0]        head;
  logic [PIPES-1:0]         accept_open;
  logic [PIPES-1:0][1:0]    accept_dest;
  logic [PIPES-1:0][QB-1:0] accept_queue;

  for (genvar i = 0; i < PIPES; i++) begin : g_ingress

    assign push[i] = enq_valid[i] & enq_ready[i];

    always_comb begin
      in_cell[i].sop = ~accept_open[i];
      in_cell[i].eop = enq_eop[i];
      in_cell[i].dest = accept_open[i] ? accept_dest[i] : enq_dest[2*i +: 2];
      in_cell[i].route = PIPES'(1) << in_cell[i].dest;
      in_cell[i].queue_id = accept_open[i] ? accept_queue[i] : enq_queue[QB*i +: QB];
      in_cell[i].bytes = enq_bytes[BYTES_W*i +: BYTES_W];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        accept_open[i] <= 1'b0;
      end else if (push[i]) begin
        accept_open[i] <= ~enq_eop[i];
      end
    end

    always_ff @(posedge clk) begin
      if (push[i] & ~accept_open[i]) begin
        accept_dest[i] <= enq_dest[2*i +: 2];
        accept_queue[i] <= enq_queue[QB*i +: QB];
      end
    end

    skid_buffer #(
      .WIDTH ($bits(cell_t))
    ) u_skid (
      .clk           (clk),
      .reset         (reset),
      .accept_enable (accept_enable),
      .in_valid      (enq_valid[i]),
      .in_data       (in_cell[i]),
      .in_ready      (enq_ready[i]),
      .out_valid     (head_valid[i]),
      .out_data      (head[i]),
      .out_pop       (pop[i])
    );

  end

  // crossbar clock
  // A second token is missing only in the cycle after a take, while the crossbar register holds
  // that take, so the token bucket needs no term of its own.
  logic             crossbar_enable;
  logic             crossbar_clk;

  assign crossbar_enable = reset | (|head_valid) | (|pointer_sent) | (|part_rsp_valid) | (|part_enq_valid)
                         | (|enq_rsp_valid);

  clock_gate u_crossbar_gate (
    .clk         (clk),
    .enable      (crossbar_enable),
    .test_enable (scan_en),
    .gated_clk   (crossbar_clk)
  );

  // open packets that have left
  logic [PIPES-1:0]         depart_open;
  logic [PIPES-1:0][1:0]    depart_dest;
  logic [PIPES-1:0][QB-1:0] depart_queue;

  for (genvar i = 0; i < PIPES; i++) begin : g_depart

    always_ff @(posedge crossbar_clk) begin
      if (reset) begin
        depart_open[i] <= 1'b0;
      end else if (pop[i]) begin
        depart_open[i] <= ~head[i].eop;
      end
    end

    always_ff @(posedge crossbar_clk) begin
      if (pop[i]) begin
        depart_dest[i] <= head[i].dest;
        depart_queue[i] <= head[i].queue_id;
      end
    end

  end

  // open-packet and batch rules
  logic [PIPES-1:0]            blocked;
  logic [PIPES-1:0][PIPES-1:0] pair_ok;

  always_comb begin
    for (int i = 0; i < PIPES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < PIPES; j++) begin
        if (j != i && depart_open[j] && depart_dest[j] == head[i].dest && depart_queue[j] == head[i].queue_id) begin
          blocked[i] = head[i].sop;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PIPES; i++) begin
      for (int j = 0; j < PIPES; j++) begin
        pair_ok[i][j] = (head[i].queue_id != head[j].queue_id) | head[i].eop;
      end
    end
  end

  // per-partition select
  logic [PIPES-1:0][1:0]               rotate;
  logic [PIPES-1:0]                    two_tokens;
  logic [PIPES-1:0][CREDIT_W-1:0]      credit;
  logic [PIPES-1:0]                    credit_one;
  logic [PIPES-1:0]                    credit_two;
  logic [PIPES-1:0][PIPES-1:0]         candidate;
  logic [PIPES-1:0][PIPES-1:0]         grant_first;
  logic [PIPES-1:0][PIPES-1:0]         grant_second;
  logic [PIPES-1:0]                    take_first;
  logic [PIPES-1:0]                    take_second;
  logic [PIPES-1:0][1:0]               rotate_next;
  cell_t [PIPES-1:0]                   first_cell;
  cell_t [PIPES-1:0]                   second_cell;
  logic [PIPES-1:0][1:0]               first_src;
  logic [PIPES-1:0][1:0]               second_src;

  for (genvar p = 0; p < PIPES; p++) begin : g_select

    for (genvar i = 0; i < PIPES; i++) begin : g_candidate
      assign candidate[p][i] = head_valid[i] & head[i].route[p] & ~blocked[i] & credit_one[p];
    end

    always_comb begin
      logic [1:0] index;
      logic [1:0] first_index;
      grant_first[p] = '0;
      grant_second[p] = '0;
      take_first[p] = 1'b0;
      take_second[p] = 1'b0;
      first_index = '0;
      rotate_next[p] = rotate[p];
      for (int offset = 0; offset < PIPES; offset++) begin
        index = rotate[p] + 2'(offset);
        if (candidate[p][index]) begin
          if (!take_first[p]) begin
            grant_first[p][index] = 1'b1;
            take_first[p] = 1'b1;
            first_index = index;
            rotate_next[p] = index + 2'd1;
          end else if (!take_second[p] && two_tokens[p] && credit_two[p] && pair_ok[first_index][index]) begin
            grant_second[p][index] = 1'b1;
            take_second[p] = 1'b1;
            rotate_next[p] = index + 2'd1;
          end
        end
      end
    end

    always_comb begin
      first_cell[p] = '0;
      second_cell[p] = '0;
      for (int i = 0; i < PIPES; i++) begin
        if (grant_first[p][i]) begin
          first_cell[p] = first_cell[p] | head[i];
        end
        if (grant_second[p][i]) begin
          second_cell[p] = second_cell[p] | head[i];
        end
      end
    end

    assign first_src[p] = {grant_first[p][3] | grant_first[p][2], grant_first[p][3] | grant_first[p][1]};
    assign second_src[p] = {grant_second[p][3] | grant_second[p][2], grant_second[p][3] | grant_second[p][1]};

    always_ff @(posedge crossbar_clk) begin
      if (reset) begin
        rotate[p] <= '0;
      end else begin
        rotate[p] <= rotate_next[p];
      end
    end

  end

  always_comb begin
    for (int i = 0; i < PIPES; i++) begin
      pop[i] = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        pop[i] = pop[i] | grant_first[p][i] | grant_second[p][i];
      end
    end
  end

  // crossbar register
  for (genvar p = 0; p < PIPES; p++) begin : g_crossbar

    always_ff @(posedge crossbar_clk) begin
      if (reset) begin
        part_enq_valid[p] <= '0;
      end else begin
        part_enq_valid[p] <= {take_second[p], take_first[p]};
      end
    end

    always_ff @(posedge crossbar_clk) begin
      if (take_first[p]) begin
        part_enq_queue[p][0 +: QB] <= first_cell[p].queue_id;
        part_enq_sop[p][0] <= first_cell[p].sop;
        part_enq_eop[p][0] <= first_cell[p].eop;
        part_enq_bytes[p][0 +: BYTES_W] <= first_cell[p].bytes;
        part_enq_src[p][1:0] <= first_src[p];
      end
    end

    always_ff @(posedge crossbar_clk) begin
      if (take_second[p]) begin
        part_enq_queue[p][QB +: QB] <= second_cell[p].queue_id;
        part_enq_sop[p][1] <= second_cell[p].sop;
        part_enq_eop[p][1] <= second_cell[p].eop;
        part_enq_bytes[p][BYTES_W +: BYTES_W] <= second_cell[p].bytes;
        part_enq_src[p][3:2] <= second_src[p];
      end
    end

  end

  // token bucket and pointer credit
  logic [PIPES-1:0][CREDIT_W:0] credit_sum;
  logic [PIPES-1:0][1:0]        cells_sent;
  logic [PIPES-1:0][CREDIT_W:0] credit_next;

  for (genvar p = 0; p < PIPES; p++) begin : g_credit

    assign credit_sum[p] = (CREDIT_W+1)'(credit[p])
                         + (CREDIT_W+1)'(pointer_sent[p][0]) + (CREDIT_W+1)'(pointer_sent[p][1])
                         + (CREDIT_W+1)'(part_rsp_valid[p][0] & part_rsp_drop[p][0])
                         + (CREDIT_W+1)'(part_rsp_valid[p][1] & part_rsp_drop[p][1]);
    assign cells_sent[p] = 2'(take_first[p]) + 2'(take_second[p]);
    assign credit_next[p] = credit_sum[p] - (CREDIT_W+1)'(cells_sent[p]);

    always_ff @(posedge crossbar_clk) begin
      if (reset) begin
        two_tokens[p] <= 1'b1;
        credit[p] <= '0;
        credit_one[p] <= 1'b0;
        credit_two[p] <= 1'b0;
      end else begin
        two_tokens[p] <= two_tokens[p] ? ~take_second[p] : ~take_first[p];
        credit[p] <= credit_next[p][CREDIT_W-1:0];
        credit_one[p] <= credit_next[p] >= (CREDIT_W+1)'(1);
        credit_two[p] <= credit_next[p] >= (CREDIT_W+1)'(2);
      end
    end

    credit_never_negative : assert property (@(posedge clk) disable iff (reset !== 1'b0) credit_sum[p] >= (CREDIT_W+1)'(cells_sent[p]));
    credit_within_pool : assert property (@(posedge clk) disable iff (reset !== 1'b0) credit_next[p] <= (CREDIT_W+1)'(CREDIT_MAX));
    tokens_cover_cells : assert property (@(posedge clk) disable iff (reset !== 1'b0) take_second[p] |-> two_tokens[p]);
    batch_ends_packet : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (part_enq_valid[p] == 2'b11 && part_enq_queue[p][0 +: QB] == part_enq_queue[p][QB +: QB]) |-> part_enq_eop[p][0]);

  end

  // responses back to their ingress pipes
  logic [PIPES-1:0][2*PIPES-1:0] rsp_hit;
  logic [PIPES-1:0]              rsp_valid_next;
  logic [PIPES-1:0]              rsp_drop_next;
  logic [PIPES-1:0][1+PTR_W:0]   rsp_ptr_next;

  always_comb begin
    for (int i = 0; i < PIPES; i++) begin
      rsp_valid_next[i] = 1'b0;
      rsp_drop_next[i] = 1'b0;
      rsp_ptr_next[i] = '0;
      for (int p = 0; p < PIPES; p++) begin
        for (int k = 0; k < 2; k++) begin
          rsp_hit[i][2*p+k] = part_rsp_valid[p][k] && part_rsp_src[p][2*k +: 2] == 2'(i);
          if (rsp_hit[i][2*p+k]) begin
            rsp_valid_next[i] = 1'b1;
            rsp_drop_next[i] = rsp_drop_next[i] | part_rsp_drop[p][k];
            rsp_ptr_next[i][PTR_W +: 2] = rsp_ptr_next[i][PTR_W +: 2] | 2'(p);
            if (!part_rsp_drop[p][k]) begin
              rsp_ptr_next[i][0 +: PTR_W] = rsp_ptr_next[i][0 +: PTR_W] | part_rsp_ptr[p][PTR_W*k +: PTR_W];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge crossbar_clk) begin
    if (reset) begin
      enq_rsp_valid <= '0;
      enq_rsp_drop <= '0;
      enq_rsp_ptr <= '0;
    end else begin
      enq_rsp_valid <= rsp_valid_next;
      enq_rsp_drop <= rsp_drop_next;
      enq_rsp_ptr <= rsp_ptr_next;
    end
  end

  for (genvar i = 0; i < PIPES; i++) begin : g_rsp_check
    one_response_per_ingress : assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(rsp_hit[i]));
  end

endmodule
