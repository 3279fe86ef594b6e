// Per-queue count deltas and their flush messages to the top's counters
//
// Each queue keeps small deltas of its enqueued and dropped packets and bytes. The queues of
// the two slots are read, added to in two shared adders and written back. A delta with its
// top bit set asks for a flush, and a flush request from the top forces one, which goes first.
// One queue is flushed per cycle and restarts from this cycle's additions.
module count_delta
  import qm_pkg::*;
#(
  parameter int QUEUES = 64
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic [1:0][QUEUES-1:0]         count_select,
  input  logic [1:0]                     count_drop,
  input  logic [1:0]                     count_sop,
  input  logic [1:0][BYTES_W-1:0]        count_bytes,
  input  logic [BYTES_W:0]               count_pair_bytes,

  input  logic                           request_valid,
  input  logic [QB-1:0]                  request_queue,

  output logic                           flush_valid,
  output logic                           flush_forced,
  output logic [QB-1:0]                  flush_queue,
  output logic [DELTA_PKTS_W-1:0]        flush_enq_pkts,
  output logic [DELTA_PKTS_W-1:0]        flush_drop_pkts,
  output logic [DELTA_BYTES_W-1:0]       flush_enq_bytes,
  output logic [DELTA_BYTES_W-1:0]       flush_drop_bytes,

  output logic                           busy
);

  logic [QUEUES-1:0][DELTA_PKTS_W-1:0]  enq_pkts;
  logic [QUEUES-1:0][DELTA_PKTS_W-1:0]  drop_pkts;
  logic [QUEUES-1:0][DELTA_BYTES_W-1:0] enq_bytes;
  logic [QUEUES-1:0][DELTA_BYTES_W-1:0] drop_bytes;
  logic [QUEUES-1:0]                    wanted;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      wanted[q] = enq_pkts[q][DELTA_PKTS_W-1] | drop_pkts[q][DELTA_PKTS_W-1]
                | enq_bytes[q][DELTA_BYTES_W-1] | drop_bytes[q][DELTA_BYTES_W-1];
    end
  end

  // pick: the forced queue, else the lowest queue that asks
  logic [QUEUES-1:0] pick;
  logic [QB-1:0]     pick_queue;
  logic              pick_valid;

  always_comb begin
    pick_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pick[q] = request_valid ? (request_queue == QB'(q)) : (wanted[q] & ~(|(wanted & ((QUEUES'(1) << q) - QUEUES'(1)))));
      if (!request_valid && pick[q]) begin
        pick_queue = pick_queue | QB'(q);
      end
    end
    if (request_valid) begin
      pick_queue = request_queue;
    end
    pick_valid = request_valid | (|wanted);
  end

  // message
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_forced <= request_valid;
    flush_queue <= pick_queue;
    flush_enq_pkts <= '0;
    flush_drop_pkts <= '0;
    flush_enq_bytes <= '0;
    flush_drop_bytes <= '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (pick[q]) begin
        flush_enq_pkts <= enq_pkts[q];
        flush_drop_pkts <= drop_pkts[q];
        flush_enq_bytes <= enq_bytes[q];
        flush_drop_bytes <= drop_bytes[q];
      end
    end
  end

  // Increments per slot, and for a batch the pair, whose byte sum comes registered.
  logic [1:0][DELTA_PKTS_W-1:0]  slot_enq_pkts;
  logic [1:0][DELTA_PKTS_W-1:0]  slot_drop_pkts;
  logic [1:0][DELTA_BYTES_W-1:0] slot_enq_bytes;
  logic [1:0][DELTA_BYTES_W-1:0] slot_drop_bytes;
  logic [DELTA_PKTS_W-1:0]       pair_enq_pkts;
  logic [DELTA_PKTS_W-1:0]       pair_drop_pkts;
  logic [DELTA_BYTES_W-1:0]      pair_enq_bytes;
  logic [DELTA_BYTES_W-1:0]      pair_drop_bytes;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_enq_pkts[s] = DELTA_PKTS_W'(!count_drop[s] && count_sop[s]);
      slot_drop_pkts[s] = DELTA_PKTS_W'(count_drop[s] & count_sop[s]);
      slot_enq_bytes[s] = count_drop[s] ? '0 : DELTA_BYTES_W'(count_bytes[s]);
      slot_drop_bytes[s] = count_drop[s] ? DELTA_BYTES_W'(count_bytes[s]) : '0;
    end
    pair_enq_pkts = slot_enq_pkts[0] + slot_enq_pkts[1];
    pair_drop_pkts = slot_drop_pkts[0] + slot_drop_pkts[1];
    case (count_drop)
      2'b00: begin
        pair_enq_bytes = DELTA_BYTES_W'(count_pair_bytes);
        pair_drop_bytes = '0;
      end
      2'b11: begin
        pair_enq_bytes = '0;
        pair_drop_bytes = DELTA_BYTES_W'(count_pair_bytes);
      end
      default: begin
        pair_enq_bytes = slot_enq_bytes[0] | slot_enq_bytes[1];
        pair_drop_bytes = slot_drop_bytes[0] | slot_drop_bytes[1];
      end
    endcase
  end

  // Shared adders: each slot reads its queue's deltas, adds its events and hands the sum back.
  // In a batch both slots name one queue and slot 0 carries the pair sum, so slot 1 is only
  // written where slot 0 is not.
  logic [1:0][DELTA_PKTS_W-1:0]  base_enq_pkts;
  logic [1:0][DELTA_PKTS_W-1:0]  base_drop_pkts;
  logic [1:0][DELTA_BYTES_W-1:0] base_enq_bytes;
  logic [1:0][DELTA_BYTES_W-1:0] base_drop_bytes;
  logic [1:0]                    picked;
  logic                          batch;
  logic [1:0][DELTA_PKTS_W-1:0]  sum_enq_pkts;
  logic [1:0][DELTA_PKTS_W-1:0]  sum_drop_pkts;
  logic [1:0][DELTA_BYTES_W-1:0] sum_enq_bytes;
  logic [1:0][DELTA_BYTES_W-1:0] sum_drop_bytes;

  assign batch = |(count_select[0] & count_select[1]);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      base_enq_pkts[s] = '0;
      base_drop_pkts[s] = '0;
      base_enq_bytes[s] = '0;
      base_drop_bytes[s] = '0;
      picked[s] = |(count_select[s] & pick);
      for (int q = 0; q < QUEUES; q++) begin
        if (count_select[s][q]) begin
          base_enq_pkts[s] = base_enq_pkts[s] | enq_pkts[q];
          base_drop_pkts[s] = base_drop_pkts[s] | drop_pkts[q];
          base_enq_bytes[s] = base_enq_bytes[s] | enq_bytes[q];
          base_drop_bytes[s] = base_drop_bytes[s] | drop_bytes[q];
        end
      end
    end
  end

  // a flushed entry restarts from this cycle's additions
  for (genvar s = 0; s < 2; s++) begin : g_adder
    logic [DELTA_PKTS_W-1:0]  add_enq_pkts;
    logic [DELTA_PKTS_W-1:0]  add_drop_pkts;
    logic [DELTA_BYTES_W-1:0] add_enq_bytes;
    logic [DELTA_BYTES_W-1:0] add_drop_bytes;
    logic [DELTA_PKTS_W-1:0]  kept_enq_pkts;
    logic [DELTA_PKTS_W-1:0]  kept_drop_pkts;
    logic [DELTA_BYTES_W-1:0] kept_enq_bytes;
    logic [DELTA_BYTES_W-1:0] kept_drop_bytes;

    if (s == 0) begin : g_pair
      assign add_enq_pkts = batch ? pair_enq_pkts : slot_enq_pkts[0];
      assign add_drop_pkts = batch ? pair_drop_pkts : slot_drop_pkts[0];
      assign add_enq_bytes = batch ? pair_enq_bytes : slot_enq_bytes[0];
      assign add_drop_bytes = batch ? pair_drop_bytes : slot_drop_bytes[0];
    end else begin : g_single
      assign add_enq_pkts = slot_enq_pkts[1];
      assign add_drop_pkts = slot_drop_pkts[1];
      assign add_enq_bytes = slot_enq_bytes[1];
      assign add_drop_bytes = slot_drop_bytes[1];
    end

    assign kept_enq_pkts = picked[s] ? '0 : base_enq_pkts[s];
    assign kept_drop_pkts = picked[s] ? '0 : base_drop_pkts[s];
    assign kept_enq_bytes = picked[s] ? '0 : base_enq_bytes[s];
    assign kept_drop_bytes = picked[s] ? '0 : base_drop_bytes[s];

    assign sum_enq_pkts[s] = kept_enq_pkts + add_enq_pkts;
    assign sum_drop_pkts[s] = kept_drop_pkts + add_drop_pkts;
    assign sum_enq_bytes[s] = kept_enq_bytes + add_enq_bytes;
    assign sum_drop_bytes[s] = kept_drop_bytes + add_drop_bytes;

    delta_no_wrap : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(|count_select[s]) || picked[s]
      || ({1'b0, base_enq_bytes[s]} + {1'b0, add_enq_bytes} < (DELTA_BYTES_W+1)'(1 << DELTA_BYTES_W)));
  end

  // entries, each behind its own clock gate; reset and a flush without events load zero
  for (genvar q = 0; q < QUEUES; q++) begin : g_entry
    logic                     entry_clk;
    logic                     load_0;
    logic                     load_1;
    logic [DELTA_PKTS_W-1:0]  entry_enq_pkts;
    logic [DELTA_PKTS_W-1:0]  entry_drop_pkts;
    logic [DELTA_BYTES_W-1:0] entry_enq_bytes;
    logic [DELTA_BYTES_W-1:0] entry_drop_bytes;

    assign load_0 = ~reset & count_select[0][q];
    assign load_1 = ~reset & count_select[1][q] & ~count_select[0][q];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | count_select[0][q] | count_select[1][q] | pick[q]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_enq_pkts <= ({DELTA_PKTS_W{load_0}} & sum_enq_pkts[0]) | ({DELTA_PKTS_W{load_1}} & sum_enq_pkts[1]);
      entry_drop_pkts <= ({DELTA_PKTS_W{load_0}} & sum_drop_pkts[0]) | ({DELTA_PKTS_W{load_1}} & sum_drop_pkts[1]);
      entry_enq_bytes <= ({DELTA_BYTES_W{load_0}} & sum_enq_bytes[0]) | ({DELTA_BYTES_W{load_1}} & sum_enq_bytes[1]);
      entry_drop_bytes <= ({DELTA_BYTES_W{load_0}} & sum_drop_bytes[0]) | ({DELTA_BYTES_W{load_1}} & sum_drop_bytes[1]);
    end

    assign enq_pkts[q] = entry_enq_pkts;
    assign drop_pkts[q] = entry_drop_pkts;
    assign enq_bytes[q] = entry_enq_bytes;
    assign drop_bytes[q] = entry_drop_bytes;
  end

  assign busy = (|wanted) | flush_valid;

endmodule
