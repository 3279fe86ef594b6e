// Beid-QM top: crossbar, dequeue arbitration, counters, register port and four partitions
module beid_qm
  import qm_pkg::*;
#(
  parameter int QUEUES = QUEUES_DEFAULT
) (
  input  logic                         clk,
  input  logic                         cfg_clk,
  input  logic                         rst_n,
  input  logic                         cfg_rst_n,

  input  logic [PIPES-1:0]             enq_valid,
  output logic [PIPES-1:0]             enq_ready,
  input  logic [2*PIPES-1:0]           enq_dest,
  input  logic [QB*PIPES-1:0]          enq_queue,
  input  logic [PIPES-1:0]             enq_eop,
  input  logic [BYTES_W*PIPES-1:0]     enq_bytes,
  output logic [PIPES-1:0]             enq_rsp_valid,
  output logic [(2+PTR_W)*PIPES-1:0]   enq_rsp_ptr,
  output logic [PIPES-1:0]             enq_rsp_drop,

  input  logic [2*PIPES-1:0]           free_valid,
  input  logic [2*PIPES*PTR_W-1:0]     free_ptr,
  output logic [2*PIPES-1:0]           free_ready,

  input  logic [2*PIPES-1:0]           deq_valid,
  input  logic [2*PIPES*QB-1:0]        deq_queue,
  output logic [2*PIPES-1:0]           deq_ready,
  output logic [2*PIPES-1:0]           ret_valid,
  output logic [2*PIPES*PTR_W-1:0]     ret_ptr,
  output logic [2*PIPES-1:0]           ret_eop,
  output logic [2*PIPES-1:0]           ret_empty,

  input  logic                         reg_req,
  input  logic                         reg_we,
  input  logic [15:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  input  logic                         scan_en,
  input  logic [19:0]                  scan_in,
  output logic [19:0]                  scan_out
);

  // resets
  logic             clk_reset;
  logic             cfg_reset;
  logic             reset;
  logic [PIPES-1:0] part_rst_n;
  logic [2:0]       settle;
  logic             port_open;

  reset_sync u_clk_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (clk_reset)
  );

  reset_sync u_cfg_reset (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .reset (cfg_reset)
  );

  always_ff @(posedge clk) begin
    reset <= clk_reset;
    part_rst_n <= {PIPES{~clk_reset}};
  end

  // Ports open a few cycles after reset so that every partition has seen its own registered
  // reset go inactive before the first transfer reaches it.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign port_open = settle[2];

  // partition interfaces
  logic [PIPES-1:0]                   part_clk;
  logic [PIPES-1:0][1:0]              part_enq_valid;
  logic [PIPES-1:0][2*QB-1:0]         part_enq_queue;
  logic [PIPES-1:0][1:0]              part_enq_sop;
  logic [PIPES-1:0][1:0]              part_enq_eop;
  logic [PIPES-1:0][2*BYTES_W-1:0]    part_enq_bytes;
  logic [PIPES-1:0][3:0]              part_enq_src;
  logic [PIPES-1:0][1:0]              part_rsp_valid;
  logic [PIPES-1:0][1:0]              part_rsp_drop;
  logic [PIPES-1:0][2*PTR_W-1:0]      part_rsp_ptr;
  logic [PIPES-1:0][3:0]              part_rsp_src;
  logic [PIPES-1:0][1:0]              part_free_valid;
  logic [PIPES-1:0][2*PTR_W-1:0]      part_free_ptr;
  logic [PIPES-1:0][1:0]              part_deq_valid;
  logic [PIPES-1:0][2*QB-1:0]         part_deq_queue;
  logic [PIPES-1:0][1:0]              part_ret_valid;
  logic [PIPES-1:0][1:0]              part_ret_eop;
  logic [PIPES-1:0][1:0]              part_ret_empty;
  logic [PIPES-1:0][2*PTR_W-1:0]      part_ret_ptr;
  logic [PIPES-1:0]                   part_flush_req_valid;
  logic [PIPES-1:0][QB-1:0]           part_flush_req_queue;
  logic [PIPES-1:0]                   part_flush_valid;
  logic [PIPES-1:0]                   part_flush_forced;
  logic [PIPES-1:0][QB-1:0]           part_flush_queue;
  logic [PIPES-1:0][DELTA_PKTS_W-1:0] part_flush_enq_pkts;
  logic [PIPES-1:0][DELTA_PKTS_W-1:0] part_flush_drop_pkts;
  logic [PIPES-1:0][DELTA_BYTES_W-1:0] part_flush_enq_bytes;
  logic [PIPES-1:0][DELTA_BYTES_W-1:0] part_flush_drop_bytes;
  logic [PIPES-1:0]                   part_cfg_valid;
  logic                               part_cfg_we;
  logic [2:0]                         part_cfg_addr;
  logic [31:0]                        part_cfg_wdata;
  logic [PIPES-1:0]                   part_cfg_rvalid;
  logic [PIPES-1:0][31:0]             part_cfg_rdata;
  logic [PIPES-1:0]                   part_idle;

  // enqueue crossbar and free pointers
  logic [PIPES-1:0] clear_done;
  logic             counters_ready;

  assign counters_ready = port_open & (&clear_done);

  enq_xbar u_enq_xbar (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .accept_enable  (counters_ready),
    .enq_valid      (enq_valid),
    .enq_dest       (enq_dest),
    .enq_queue      (enq_queue),
    .enq_eop        (enq_eop),
    .enq_bytes      (enq_bytes),
    .enq_ready      (enq_ready),
    .enq_rsp_valid  (enq_rsp_valid),
    .enq_rsp_ptr    (enq_rsp_ptr),
    .enq_rsp_drop   (enq_rsp_drop),
    .part_enq_valid (part_enq_valid),
    .part_enq_queue (part_enq_queue),
    .part_enq_sop   (part_enq_sop),
    .part_enq_eop   (part_enq_eop),
    .part_enq_bytes (part_enq_bytes),
    .part_enq_src   (part_enq_src),
    .part_rsp_valid (part_rsp_valid),
    .part_rsp_drop  (part_rsp_drop),
    .part_rsp_ptr   (part_rsp_ptr),
    .part_rsp_src   (part_rsp_src),
    .pointer_sent   (part_free_valid)
  );

  for (genvar p = 0; p < PIPES; p++) begin : g_free

    free_feed u_free_feed (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .accept_enable   (port_open),
      .free_valid      (free_valid[2*p +: 2]),
      .free_ptr        (free_ptr[2*PTR_W*p +: 2*PTR_W]),
      .free_ready      (free_ready[2*p +: 2]),
      .part_free_valid (part_free_valid[p]),
      .part_free_ptr   (part_free_ptr[p]),
      .part_rsp_valid  (part_rsp_valid[p]),
      .part_rsp_drop   (part_rsp_drop[p]),
      .part_rsp_ptr    (part_rsp_ptr[p])
    );

  end

  // dequeue arbitration
  logic [PIPES-1:0] deq_busy;

  deq_arb u_deq_arb (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .accept_enable  (port_open),
    .deq_valid      (deq_valid),
    .deq_queue      (deq_queue),
    .deq_ready      (deq_ready),
    .ret_valid      (ret_valid),
    .ret_ptr        (ret_ptr),
    .ret_eop        (ret_eop),
    .ret_empty      (ret_empty),
    .part_deq_valid (part_deq_valid),
    .part_deq_queue (part_deq_queue),
    .part_ret_valid (part_ret_valid),
    .part_ret_ptr   (part_ret_ptr),
    .part_ret_eop   (part_ret_eop),
    .part_ret_empty (part_ret_empty),
    .busy           (deq_busy)
  );

  // counters
  logic [PIPES-1:0]       count_read_valid;
  logic                   count_read_drop;
  logic [QB-1:0]          count_read_queue;
  logic [PIPES-1:0]       count_read_done;
  logic [PIPES-1:0][63:0] count_read_word;

  for (genvar p = 0; p < PIPES; p++) begin : g_count

    stat_count u_stat_count (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .clear_done       (clear_done[p]),
      .flush_valid      (part_flush_valid[p]),
      .flush_forced     (part_flush_forced[p]),
      .flush_queue      (part_flush_queue[p]),
      .flush_enq_pkts   (part_flush_enq_pkts[p]),
      .flush_drop_pkts  (part_flush_drop_pkts[p]),
      .flush_enq_bytes  (part_flush_enq_bytes[p]),
      .flush_drop_bytes (part_flush_drop_bytes[p]),
      .flush_req_valid  (part_flush_req_valid[p]),
      .flush_req_queue  (part_flush_req_queue[p]),
      .read_valid       (count_read_valid[p]),
      .read_drop        (count_read_drop),
      .read_queue       (count_read_queue),
      .read_done        (count_read_done[p]),
      .read_word        (count_read_word[p])
    );

  end

  // register port
  logic        access_valid;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  reg_port u_reg_port (
    .cfg_clk       (cfg_clk),
    .cfg_reset     (cfg_reset),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .access_enable (counters_ready),
    .access_valid  (access_valid),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata)
  );

  reg_decode #(
    .QUEUES (QUEUES)
  ) u_reg_decode (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .count_read_valid (count_read_valid),
    .count_read_drop  (count_read_drop),
    .count_read_queue (count_read_queue),
    .count_read_done  (count_read_done),
    .count_read_word  (count_read_word),
    .cfg_valid        (part_cfg_valid),
    .cfg_we           (part_cfg_we),
    .cfg_addr         (part_cfg_addr),
    .cfg_wdata        (part_cfg_wdata),
    .cfg_rvalid       (part_cfg_rvalid),
    .cfg_rdata        (part_cfg_rdata)
  );

  // partition clocks
  logic [PIPES-1:0] transfer;

  for (genvar p = 0; p < PIPES; p++) begin : g_transfer
    assign transfer[p] = (|part_enq_valid[p]) | (|part_free_valid[p]) | deq_busy[p] | part_flush_req_valid[p] | part_cfg_valid[p];
  end

  clock_root u_clock_root (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .transfer (transfer),
    .idle     (part_idle),
    .part_clk (part_clk)
  );

  // partitions
  // Each partition takes the package's count, at which it is hardened, so the top's count must
  // be the same.
  if (QUEUES != QUEUES_DEFAULT) begin : g_queues_differ
    $error("beid_qm: QUEUES is %0d but the partitions are built with %0d; define QM_QUEUES for another count",
           QUEUES, QUEUES_DEFAULT);
  end

  qm_partition u_part0 (
    .clk              (part_clk[0]),
    .rst_n            (part_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .enq_valid        (part_enq_valid[0]),
    .enq_queue        (part_enq_queue[0]),
    .enq_sop          (part_enq_sop[0]),
    .enq_eop          (part_enq_eop[0]),
    .enq_bytes        (part_enq_bytes[0]),
    .enq_src          (part_enq_src[0]),
    .rsp_valid        (part_rsp_valid[0]),
    .rsp_drop         (part_rsp_drop[0]),
    .rsp_ptr          (part_rsp_ptr[0]),
    .rsp_src          (part_rsp_src[0]),
    .free_valid       (part_free_valid[0]),
    .free_ptr         (part_free_ptr[0]),
    .deq_valid        (part_deq_valid[0]),
    .deq_queue        (part_deq_queue[0]),
    .ret_valid        (part_ret_valid[0]),
    .ret_eop          (part_ret_eop[0]),
    .ret_empty        (part_ret_empty[0]),
    .ret_ptr          (part_ret_ptr[0]),
    .flush_req_valid  (part_flush_req_valid[0]),
    .flush_req_queue  (part_flush_req_queue[0]),
    .flush_valid      (part_flush_valid[0]),
    .flush_forced     (part_flush_forced[0]),
    .flush_queue      (part_flush_queue[0]),
    .flush_enq_pkts   (part_flush_enq_pkts[0]),
    .flush_drop_pkts  (part_flush_drop_pkts[0]),
    .flush_enq_bytes  (part_flush_enq_bytes[0]),
    .flush_drop_bytes (part_flush_drop_bytes[0]),
    .cfg_valid        (part_cfg_valid[0]),
    .cfg_we           (part_cfg_we),
    .cfg_addr         (part_cfg_addr),
    .cfg_wdata        (part_cfg_wdata),
    .cfg_rvalid       (part_cfg_rvalid[0]),
    .cfg_rdata        (part_cfg_rdata[0]),
    .idle             (part_idle[0])
  );

  qm_partition u_part1 (
    .clk              (part_clk[1]),
    .rst_n            (part_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .enq_valid        (part_enq_valid[1]),
    .enq_queue        (part_enq_queue[1]),
    .enq_sop          (part_enq_sop[1]),
    .enq_eop          (part_enq_eop[1]),
    .enq_bytes        (part_enq_bytes[1]),
    .enq_src          (part_enq_src[1]),
    .rsp_valid        (part_rsp_valid[1]),
    .rsp_drop         (part_rsp_drop[1]),
    .rsp_ptr          (part_rsp_ptr[1]),
    .rsp_src          (part_rsp_src[1]),
    .free_valid       (part_free_valid[1]),
    .free_ptr         (part_free_ptr[1]),
    .deq_valid        (part_deq_valid[1]),
    .deq_queue        (part_deq_queue[1]),
    .ret_valid        (part_ret_valid[1]),
    .ret_eop          (part_ret_eop[1]),
    .ret_empty        (part_ret_empty[1]),
    .ret_ptr          (part_ret_ptr[1]),
    .flush_req_valid  (part_flush_req_valid[1]),
    .flush_req_queue  (part_flush_req_queue[1]),
    .flush_valid      (part_flush_valid[1]),
    .flush_forced     (part_flush_forced[1]),
    .flush_queue      (part_flush_queue[1]),
    .flush_enq_pkts   (part_flush_enq_pkts[1]),
    .flush_drop_pkts  (part_flush_drop_pkts[1]),
    .flush_enq_bytes  (part_flush_enq_bytes[1]),
    .flush_drop_bytes (part_flush_drop_bytes[1]),
    .cfg_valid        (part_cfg_valid[1]),
    .cfg_we           (part_cfg_we),
    .cfg_addr         (part_cfg_addr),
    .cfg_wdata        (part_cfg_wdata),
    .cfg_rvalid       (part_cfg_rvalid[1]),
    .cfg_rdata        (part_cfg_rdata[1]),
    .idle             (part_idle[1])
  );

  qm_partition u_part2 (
    .clk              (part_clk[2]),
    .rst_n            (part_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .enq_valid        (part_enq_valid[2]),
    .enq_queue        (part_enq_queue[2]),
    .enq_sop          (part_enq_sop[2]),
    .enq_eop          (part_enq_eop[2]),
    .enq_bytes        (part_enq_bytes[2]),
    .enq_src          (part_enq_src[2]),
    .rsp_valid        (part_rsp_valid[2]),
    .rsp_drop         (part_rsp_drop[2]),
    .rsp_ptr          (part_rsp_ptr[2]),
    .rsp_src          (part_rsp_src[2]),
    .free_valid       (part_free_valid[2]),
    .free_ptr         (part_free_ptr[2]),
    .deq_valid        (part_deq_valid[2]),
    .deq_queue        (part_deq_queue[2]),
    .ret_valid        (part_ret_valid[2]),
    .ret_eop          (part_ret_eop[2]),
    .ret_empty        (part_ret_empty[2]),
    .ret_ptr          (part_ret_ptr[2]),
    .flush_req_valid  (part_flush_req_valid[2]),
    .flush_req_queue  (part_flush_req_queue[2]),
    .flush_valid      (part_flush_valid[2]),
    .flush_forced     (part_flush_forced[2]),
    .flush_queue      (part_flush_queue[2]),
    .flush_enq_pkts   (part_flush_enq_pkts[2]),
    .flush_drop_pkts  (part_flush_drop_pkts[2]),
    .flush_enq_bytes  (part_flush_enq_bytes[2]),
    .flush_drop_bytes (part_flush_drop_bytes[2]),
    .cfg_valid        (part_cfg_valid[2]),
    .cfg_we           (part_cfg_we),
    .cfg_addr         (part_cfg_addr),
    .cfg_wdata        (part_cfg_wdata),
    .cfg_rvalid       (part_cfg_rvalid[2]),
    .cfg_rdata        (part_cfg_rdata[2]),
    .idle             (part_idle[2])
  );

  qm_partition u_part3 (
    .clk              (part_clk[3]),
    .rst_n            (part_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .enq_valid        (part_enq_valid[3]),
    .enq_queue        (part_enq_queue[3]),
    .enq_sop          (part_enq_sop[3]),
    .enq_eop          (part_enq_eop[3]),
    .enq_bytes        (part_enq_bytes[3]),
    .enq_src          (part_enq_src[3]),
    .rsp_valid        (part_rsp_valid[3]),
    .rsp_drop         (part_rsp_drop[3]),
    .rsp_ptr          (part_rsp_ptr[3]),
    .rsp_src          (part_rsp_src[3]),
    .free_valid       (part_free_valid[3]),
    .free_ptr         (part_free_ptr[3]),
    .deq_valid        (part_deq_valid[3]),
    .deq_queue        (part_deq_queue[3]),
    .ret_valid        (part_ret_valid[3]),
    .ret_eop          (part_ret_eop[3]),
    .ret_empty        (part_ret_empty[3]),
    .ret_ptr          (part_ret_ptr[3]),
    .flush_req_valid  (part_flush_req_valid[3]),
    .flush_req_queue  (part_flush_req_queue[3]),
    .flush_valid      (part_flush_valid[3]),
    .flush_forced     (part_flush_forced[3]),
    .flush_queue      (part_flush_queue[3]),
    .flush_enq_pkts   (part_flush_enq_pkts[3]),
    .flush_drop_pkts  (part_flush_drop_pkts[3]),
    .flush_enq_bytes  (part_flush_enq_bytes[3]),
    .flush_drop_bytes (part_flush_drop_bytes[3]),
    .cfg_valid        (part_cfg_valid[3]),
    .cfg_we           (part_cfg_we),
    .cfg_addr         (part_cfg_addr),
    .cfg_wdata        (part_cfg_wdata),
    .cfg_rvalid       (part_cfg_rvalid[3]),
    .cfg_rdata        (part_cfg_rdata[3]),
    .idle             (part_idle[3])
  );

  // Top chains are stitched after placement.
  assign scan_out[19:16] = '0;

endmodule
