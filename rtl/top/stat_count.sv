// Enqueue and drop counters of one partition
//
// The partition sends count deltas per queue as flush messages. We register each message, read
// both counter words, add the deltas in the next cycle and write the words back. A counter read
// asks the partition for a forced flush of its queue and keeps the word that this flush writes
// for the register map. After reset every word is written to zero. The unit's registers run on
// a clock of their own, which stops once no message, read or clearing is left in them.
module stat_count
  import qm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  output logic                     clear_done,

  input  logic                     flush_valid,
  input  logic                     flush_forced,
  input  logic [QB-1:0]            flush_queue,
  input  logic [DELTA_PKTS_W-1:0]  flush_enq_pkts,
  input  logic [DELTA_PKTS_W-1:0]  flush_drop_pkts,
  input  logic [DELTA_BYTES_W-1:0] flush_enq_bytes,
  input  logic [DELTA_BYTES_W-1:0] flush_drop_bytes,
  output logic                     flush_req_valid,
  output logic [QB-1:0]            flush_req_queue,

  input  logic                     read_valid,
  input  logic                     read_drop,
  input  logic [QB-1:0]            read_queue,
  output logic                     read_done,
  output logic [63:0]              read_word
);

  localparam int BYTES_LSB = 0;
  localparam int PKTS_LSB = COUNT_BYTES_W;

  // unit clock
  // The register files keep their own gates on clk, which the clock tree stage expects at the root.
  logic msg_valid;
  logic add_valid;
  logic clearing;
  logic read_pending;
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = reset | flush_valid | msg_valid | add_valid | clearing | read_valid | read_pending
                     | read_done | flush_req_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // flush message register, read issued from it
  logic                     msg_forced;
  logic [QB-1:0]            msg_queue;
  logic [DELTA_PKTS_W-1:0]  msg_enq_pkts;
  logic [DELTA_PKTS_W-1:0]  msg_drop_pkts;
  logic [DELTA_BYTES_W-1:0] msg_enq_bytes;
  logic [DELTA_BYTES_W-1:0] msg_drop_bytes;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      msg_valid <= 1'b0;
    end else begin
      msg_valid <= flush_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (flush_valid) begin
      msg_forced <= flush_forced;
      msg_queue <= flush_queue;
      msg_enq_pkts <= flush_enq_pkts;
      msg_drop_pkts <= flush_drop_pkts;
      msg_enq_bytes <= flush_enq_bytes;
      msg_drop_bytes <= flush_drop_bytes;
    end
  end

  // add stage
  //
  // When this message follows one for the same queue, our read met that message's write and
  // returned the word from before it, so we add both messages' deltas instead of forwarding the
  // written word. That keeps the mux off the path from the memory's read data.
  logic                       add_forced;
  logic [QB-1:0]              add_queue;
  logic [DELTA_PKTS_W:0]      add_enq_pkts;
  logic [DELTA_PKTS_W:0]      add_drop_pkts;
  logic [DELTA_BYTES_W:0]     add_enq_bytes;
  logic [DELTA_BYTES_W:0]     add_drop_bytes;
  logic [DELTA_PKTS_W-1:0]    last_enq_pkts;
  logic [DELTA_PKTS_W-1:0]    last_drop_pkts;
  logic [DELTA_BYTES_W-1:0]   last_enq_bytes;
  logic [DELTA_BYTES_W-1:0]   last_drop_bytes;
  logic                       follows_same_queue;
  logic [63:0]                enq_rdata;
  logic [63:0]                drop_rdata;
  logic [63:0]                enq_new;
  logic [63:0]                drop_new;

  assign follows_same_queue = add_valid & (msg_queue == add_queue);

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= msg_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (msg_valid) begin
      add_forced <= msg_forced;
      add_queue <= msg_queue;
      add_enq_pkts <= (DELTA_PKTS_W+1)'(msg_enq_pkts) + (follows_same_queue ? (DELTA_PKTS_W+1)'(last_enq_pkts) : '0);
      add_drop_pkts <= (DELTA_PKTS_W+1)'(msg_drop_pkts) + (follows_same_queue ? (DELTA_PKTS_W+1)'(last_drop_pkts) : '0);
      add_enq_bytes <= (DELTA_BYTES_W+1)'(msg_enq_bytes) + (follows_same_queue ? (DELTA_BYTES_W+1)'(last_enq_bytes) : '0);
      add_drop_bytes <= (DELTA_BYTES_W+1)'(msg_drop_bytes) + (follows_same_queue ? (DELTA_BYTES_W+1)'(last_drop_bytes) : '0);
      last_enq_pkts <= msg_enq_pkts;
      last_drop_pkts <= msg_drop_pkts;
      last_enq_bytes <= msg_enq_bytes;
      last_drop_bytes <= msg_drop_bytes;
    end
  end

  assign enq_new[PKTS_LSB +: COUNT_PKTS_W] = enq_rdata[PKTS_LSB +: COUNT_PKTS_W] + COUNT_PKTS_W'(add_enq_pkts);
  assign enq_new[BYTES_LSB +: COUNT_BYTES_W] = enq_rdata[BYTES_LSB +: COUNT_BYTES_W] + COUNT_BYTES_W'(add_enq_bytes);
  assign drop_new[PKTS_LSB +: COUNT_PKTS_W] = drop_rdata[PKTS_LSB +: COUNT_PKTS_W] + COUNT_PKTS_W'(add_drop_pkts);
  assign drop_new[BYTES_LSB +: COUNT_BYTES_W] = drop_rdata[BYTES_LSB +: COUNT_BYTES_W] + COUNT_BYTES_W'(add_drop_bytes);

  // clear after reset
  logic [QB-1:0] clear_index;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_index <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      clearing <= clear_index != QB'(COUNTER_WORDS - 1);
      clear_done <= clear_index == QB'(COUNTER_WORDS - 1);
    end
  end

  // counter memories
  logic          write_enable;
  logic [QB-1:0] write_address;
  logic [63:0]   enq_wdata;
  logic [63:0]   drop_wdata;

  assign write_enable = clearing | add_valid;
  assign write_address = clearing ? clear_index : add_queue;
  assign enq_wdata = clearing ? '0 : enq_new;
  assign drop_wdata = clearing ? '0 : drop_new;

  ram_1r1w_64x64 u_enq_ram (
    .clk   (clk),
    .ren   (msg_valid),
    .raddr (msg_queue),
    .rdata (enq_rdata),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (enq_wdata),
    .wmask ('1)
  );

  ram_1r1w_64x64 u_drop_ram (
    .clk   (clk),
    .ren   (msg_valid),
    .raddr (msg_queue),
    .rdata (drop_rdata),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (drop_wdata),
    .wmask ('1)
  );

  // counter read through a forced flush
  //
  // The word is registered here, next to the memories, because the register map sits at the
  // other end of the spine from two of the four counter units.
  logic          read_select_drop;
  logic [QB-1:0] read_pending_queue;
  logic          read_take;

  assign read_take = read_pending & add_valid & add_forced;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
      flush_req_valid <= 1'b0;
    end else begin
      read_pending <= read_valid | (read_pending & ~read_take);
      read_done <= read_take;
      flush_req_valid <= read_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_valid) begin
      read_select_drop <= read_drop;
      read_pending_queue <= read_queue;
      flush_req_queue <= read_queue;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_take) begin
      read_word <= read_select_drop ? drop_new : enq_new;
    end
  end

  no_flush_while_clearing : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(clearing && add_valid));
  forced_flush_names_read_queue : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    read_take |-> add_queue == read_pending_queue);
  one_read_at_a_time : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_valid && read_pending));

endmodule
