// Queue partition of one egress pipe: admission, queue table, link RAM and chase reads
//
// Every port is registered here. An enqueue is answered one cycle after its input register
// and linked LINK_DELAY cycles later, and a dequeue is answered one cycle after its input
// register. Two dequeues in one cycle must be followed by a cycle without a dequeue.
module qm_partition
  import qm_pkg::*;
#(
  parameter int QUEUES = QUEUES_DEFAULT
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,

  input  logic [1:0]                 enq_valid,
  input  logic [2*QB-1:0]            enq_queue,
  input  logic [1:0]                 enq_sop,
  input  logic [1:0]                 enq_eop,
  input  logic [2*BYTES_W-1:0]       enq_bytes,
  input  logic [3:0]                 enq_src,
  output logic [1:0]                 rsp_valid,
  output logic [1:0]                 rsp_drop,
  output logic [2*PTR_W-1:0]         rsp_ptr,
  output logic [3:0]                 rsp_src,

  input  logic [1:0]                 free_valid,
  input  logic [2*PTR_W-1:0]         free_ptr,

  input  logic [1:0]                 deq_valid,
  input  logic [2*QB-1:0]            deq_queue,
  output logic [1:0]                 ret_valid,
  output logic [1:0]                 ret_eop,
  output logic [1:0]                 ret_empty,
  output logic [2*PTR_W-1:0]         ret_ptr,

  input  logic                       flush_req_valid,
  input  logic [QB-1:0]              flush_req_queue,
  output logic                       flush_valid,
  output logic                       flush_forced,
  output logic [QB-1:0]              flush_queue,
  output logic [DELTA_PKTS_W-1:0]    flush_enq_pkts,
  output logic [DELTA_PKTS_W-1:0]    flush_drop_pkts,
  output logic [DELTA_BYTES_W-1:0]   flush_enq_bytes,
  output logic [DELTA_BYTES_W-1:0]   flush_drop_bytes,

  input  logic                       cfg_valid,
  input  logic                       cfg_we,
  input  logic [2:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic                       cfg_rvalid,
  output logic [31:0]                cfg_rdata,

  output logic                       idle
);

  // Scan chains are stitched after placement.
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = '0;

  // reset, registered once more
  logic rst_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  // input registers
  logic [1:0]                 enq_valid_q;
  logic [1:0][QB-1:0]         enq_queue_q;
  logic [1:0][QUEUES-1:0]     enq_select_q;
  logic [1:0]                 enq_sop_q;
  logic [1:0]                 enq_eop_q;
  logic [1:0][BYTES_W-1:0]    enq_bytes_q;
  logic [1:0][1:0]            enq_src_q;
  logic [1:0]                 free_valid_q;
  logic [1:0][PTR_W-1:0]      free_ptr_q;
  logic [1:0]                 deq_valid_q;
  logic [1:0][QB-1:0]         deq_queue_q;
  logic [1:0][QUEUES-1:0]     deq_select_q;
  logic                       flush_req_valid_q;
  logic [QB-1:0]              flush_req_queue_q;
  logic                       cfg_valid_q;
  logic                       cfg_we_q;
  logic [2:0]                 cfg_addr_q;
  logic [31:0]                cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      enq_valid_q <= '0;
      free_valid_q <= '0;
      deq_valid_q <= '0;
      flush_req_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      enq_valid_q <= enq_valid;
      free_valid_q <= free_valid;
      deq_valid_q <= deq_valid;
      flush_req_valid_q <= flush_req_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  // The chase unit holds one read at most, so two dequeues must never be followed by a
  // dequeue in the next cycle (the top's arbiter keeps this). deq_valid_q holds the pins of
  // the cycle before and is reset, so the check is off until the first cycle after reset.
  pair_then_idle : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(deq_valid_q == 2'b11 && deq_valid != 2'b00));

  // Queue numbers are decoded behind the input registers. Out-of-range numbers decode to no
  // queue at all.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < QUEUES; q++) begin
        enq_select_q[s][q] = enq_queue_q[s] == QB'(q);
        deq_select_q[s][q] = deq_queue_q[s] == QB'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    enq_queue_q <= enq_queue;
    enq_sop_q <= enq_sop;
    enq_eop_q <= enq_eop;
    enq_bytes_q <= enq_bytes;
    enq_src_q <= enq_src;
    free_ptr_q <= free_ptr;
    deq_queue_q <= deq_queue;
    flush_req_queue_q <= flush_req_queue;
    cfg_we_q <= cfg_we;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // registers
  logic [LEN_W-1:0]      queue_limit;
  logic [LEN_W-1:0]      reserve;
  logic                  inject_arm;
  logic                  inject_pending;
  logic [LEN_W-1:0]      held_cells;
  logic [1:0]            error_count;
  logic [PTR_W-1:0]      error_ptr;
  logic [1:0][LEN_W-1:0] cut_lost;
  logic [1:0]            discard_lost;
  logic [1:0]            fill_lost;
  logic                  regs_busy;

  part_regs u_regs (
    .clk            (clk),
    .reset          (reset),
    .cfg_valid      (cfg_valid_q),
    .cfg_we         (cfg_we_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .queue_limit    (queue_limit),
    .reserve        (reserve),
    .inject_arm     (inject_arm),
    .inject_pending (inject_pending),
    .held_cells     (held_cells),
    .error_count    (error_count),
    .error_ptr      (error_ptr),
    .cut_lost       (cut_lost),
    .discard_lost   (discard_lost),
    .fill_lost      (fill_lost),
    .busy           (regs_busy)
  );

  // admission
  logic [1:0]              rsp_drop_d;
  logic [1:0][PTR_W-1:0]   rsp_ptr_d;
  logic [1:0]              link_valid;
  logic [1:0][QB-1:0]      link_queue;
  logic [1:0][QUEUES-1:0]  link_select;
  logic [1:0][PTR_W-1:0]   link_ptr;
  logic [1:0]              link_eop;
  logic [1:0][QUEUES-1:0]  count_select;
  logic [1:0]              count_drop;
  logic [1:0]              count_sop;
  logic [1:0][BYTES_W-1:0] count_bytes;
  logic [BYTES_W:0]        count_pair_bytes;
  logic [1:0]              dequeued;
  logic [QUEUES-1:0][LEN_W-1:0] queue_length;
  logic                    admit_busy;

  admit #(
    .QUEUES (QUEUES)
  ) u_admit (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .enq_valid        (enq_valid_q),
    .enq_queue        (enq_queue_q),
    .enq_select       (enq_select_q),
    .enq_sop          (enq_sop_q),
    .enq_eop          (enq_eop_q),
    .enq_bytes        (enq_bytes_q),
    .enq_src          (enq_src_q),
    .free_valid       (free_valid_q),
    .free_ptr         (free_ptr_q),
    .queue_limit      (queue_limit),
    .reserve          (reserve),
    .deq_done         (dequeued),
    .queue_length     (queue_length),
    .rsp_drop         (rsp_drop_d),
    .rsp_ptr          (rsp_ptr_d),
    .link_valid       (link_valid),
    .link_queue       (link_queue),
    .link_select      (link_select),
    .link_ptr         (link_ptr),
    .link_eop         (link_eop),
    .count_select     (count_select),
    .count_drop       (count_drop),
    .count_sop        (count_sop),
    .count_bytes      (count_bytes),
    .count_pair_bytes (count_pair_bytes),
    .held_cells       (held_cells),
    .busy             (admit_busy)
  );

  // count deltas
  logic count_busy;

  count_delta #(
    .QUEUES (QUEUES)
  ) u_count (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .count_select     (count_select),
    .count_drop       (count_drop),
    .count_sop        (count_sop),
    .count_bytes      (count_bytes),
    .count_pair_bytes (count_pair_bytes),
    .request_valid    (flush_req_valid_q),
    .request_queue    (flush_req_queue_q),
    .flush_valid      (flush_valid),
    .flush_forced     (flush_forced),
    .flush_queue      (flush_queue),
    .flush_enq_pkts   (flush_enq_pkts),
    .flush_drop_pkts  (flush_drop_pkts),
    .flush_enq_bytes  (flush_enq_bytes),
    .flush_drop_bytes (flush_drop_bytes),
    .busy             (count_busy)
  );

  // queue table
  logic [1:0]                   arrive_valid;
  logic [1:0][QB-1:0]           arrive_queue;
  logic [1:0][QUEUES-1:0]       arrive_select;
  logic [1:0][PTR_W-1:0]        arrive_addr;
  logic [1:0][PTR_W-1:0]        arrive_ptr;
  logic [1:0]                   arrive_eop;
  logic [1:0]                   arrive_error;
  logic [1:0]                   ret_empty_d;
  logic [1:0]                   ret_eop_d;
  logic [1:0][PTR_W-1:0]        ret_ptr_d;
  logic [1:0]                   read_valid;
  logic [1:0][QB-1:0]           read_queue;
  logic [1:0][PTR_W-1:0]        read_addr;
  logic [1:0]                   read_error;
  logic [1:0]                   write_valid;
  logic [1:0][PTR_W-1:0]        write_addr;
  logic [1:0][LINK_ENTRY_W-1:0] write_data;

  queue_table #(
    .QUEUES (QUEUES)
  ) u_table (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .deq_valid      (deq_valid_q),
    .deq_queue      (deq_queue_q),
    .deq_select     (deq_select_q),
    .link_valid     (link_valid),
    .link_queue     (link_queue),
    .link_select    (link_select),
    .link_ptr       (link_ptr),
    .link_eop       (link_eop),
    .arrive_valid   (arrive_valid),
    .arrive_queue   (arrive_queue),
    .arrive_select  (arrive_select),
    .arrive_addr    (arrive_addr),
    .arrive_ptr     (arrive_ptr),
    .arrive_eop     (arrive_eop),
    .arrive_error   (arrive_error),
    .inject_arm     (inject_arm),
    .inject_pending (inject_pending),
    .ret_empty      (ret_empty_d),
    .ret_eop        (ret_eop_d),
    .ret_ptr        (ret_ptr_d),
    .dequeued       (dequeued),
    .read_valid     (read_valid),
    .read_queue     (read_queue),
    .read_addr      (read_addr),
    .read_error     (read_error),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .error_count    (error_count),
    .error_ptr      (error_ptr),
    .cut_lost       (cut_lost),
    .discard_lost   (discard_lost),
    .fill_lost      (fill_lost),
    .queue_length   (queue_length)
  );

  // link RAM and chase reads
  logic [LINK_MACROS-1:0]                    ram_ren;
  logic [LINK_MACROS-1:0][6:0]               ram_raddr;
  logic [LINK_MACROS-1:0][63:0]              ram_rdata;
  logic [WRITE_PENDING-1:0]                  pending_valid;
  logic [WRITE_PENDING-1:0][PTR_W-1:0]       pending_addr;
  logic [WRITE_PENDING-1:0][LINK_ENTRY_W-1:0] pending_data;
  logic                                      ram_busy;
  logic                                      chase_busy;

  link_ram u_ram (
    .clk           (clk),
    .reset         (reset),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .ram_ren       (ram_ren),
    .ram_raddr     (ram_raddr),
    .ram_rdata     (ram_rdata),
    .pending_valid (pending_valid),
    .pending_addr  (pending_addr),
    .pending_data  (pending_data),
    .busy          (ram_busy)
  );

  link_chase #(
    .QUEUES (QUEUES)
  ) u_chase (
    .clk           (clk),
    .reset         (reset),
    .read_valid    (read_valid),
    .read_queue    (read_queue),
    .read_addr     (read_addr),
    .read_error    (read_error),
    .pending_valid (pending_valid),
    .pending_addr  (pending_addr),
    .pending_data  (pending_data),
    .ram_ren       (ram_ren),
    .ram_raddr     (ram_raddr),
    .ram_rdata     (ram_rdata),
    .arrive_valid  (arrive_valid),
    .arrive_queue  (arrive_queue),
    .arrive_select (arrive_select),
    .arrive_addr   (arrive_addr),
    .arrive_ptr    (arrive_ptr),
    .arrive_eop    (arrive_eop),
    .arrive_error  (arrive_error),
    .busy          (chase_busy)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= '0;
      ret_valid <= '0;
      idle <= 1'b0;
    end else begin
      rsp_valid <= enq_valid_q;
      ret_valid <= deq_valid_q;
      idle <= ~((|enq_valid_q) | (|free_valid_q) | (|deq_valid_q) | flush_req_valid_q | cfg_valid_q
              | (|rsp_valid) | (|ret_valid) | admit_busy | count_busy | regs_busy | ram_busy | chase_busy);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      rsp_drop[s] <= enq_valid_q[s] & rsp_drop_d[s];
      rsp_ptr[s*PTR_W +: PTR_W] <= enq_valid_q[s] ? rsp_ptr_d[s] : '0;
      rsp_src[2*s +: 2] <= enq_src_q[s];
      ret_empty[s] <= deq_valid_q[s] & ret_empty_d[s];
      ret_eop[s] <= deq_valid_q[s] & ret_eop_d[s];
      ret_ptr[s*PTR_W +: PTR_W] <= deq_valid_q[s] ? ret_ptr_d[s] : '0;
    end
  end

endmodule
