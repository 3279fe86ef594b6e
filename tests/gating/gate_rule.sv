// Edges of one gated clock in the cycles where its rule says it is closed
package gate_tally;

  localparam int CLASSES = 13;
  localparam int PARTITION = 0;
  localparam int PARTITION_QUIET = 1;
  localparam int QUEUE_ENTRY = 2;
  localparam int PENDING_ENTRY = 3;
  localparam int DELTA_ENTRY = 4;
  localparam int RAM_READ = 5;
  localparam int RAM_WRITE = 6;
  localparam int COUNTER_UNIT = 7;
  localparam int CROSSBAR = 8;
  localparam int FREE_FEED = 9;
  localparam int RETURN = 10;
  localparam int ACCESS = 11;
  localparam int REGISTER_MAP = 12;

  localparam string NAMES [CLASSES] = '{"partition gate", "partition gate, quiet ports",
    "queue entry gate", "pending entry gate", "counter delta gate", "register file read gate",
    "register file write gate", "counter unit gate", "crossbar gate", "free pointer gate",
    "return gate", "register access gate", "register map gate"};

  // edges that a gate must give after its work arrives
  int hold_gates [CLASSES];
  int hold_cycles [CLASSES];
  int hold_missing [CLASSES];

  int gates [CLASSES];
  int closed_cycles [CLASSES];
  int windows [CLASSES];
  int open_edges [CLASSES];
  int violations [CLASSES];
  int latest [CLASSES];

endpackage

// A cycle is open when open_a was high in any of the last WINDOW_A cycles, open_b in any of the
// last WINDOW_B cycles, or open_next is high in the cycle after it. An unknown term counts as
// high. Each cycle is judged at the next falling edge of the root clock, when the edge that
// ended it has been counted and every term, which leaves a register, has settled.
module gate_rule #(
  parameter int CLASS = 0,
  parameter int WINDOW_A = 1,
  parameter int WINDOW_B = 0
) (
  input logic clk,
  input logic checking,
  input logic gated_clk,
  input logic open_a,
  input logic open_b,
  input logic open_next
);

  localparam int REPORTED = 3;
  localparam int LONG_AGO = 1 << 20;

  int  edges = 0;
  int  counted = 0;
  int  since_a = LONG_AGO;
  int  since_b = LONG_AGO;
  bit  judged = 1'b0;
  bit  last_open = 1'b1;
  bit  last_closed = 1'b0;
  int  last_since_a = 0;
  int  violations = 0;

  initial gate_tally::gates[CLASS]++;

  always @(posedge gated_clk) edges++;

  always @(negedge clk) begin
    bit edge_seen;
    bit open;

    edge_seen = edges != counted;
    counted = edges;

    // the cycle that just ended, with this cycle's look-ahead term
    if (judged) begin
      open = last_open | (open_next !== 1'b0);
      if (open) begin
        last_closed = 1'b0;
        if (edge_seen) begin
          gate_tally::open_edges[CLASS]++;
          if (last_since_a < WINDOW_A && last_since_a > gate_tally::latest[CLASS]) begin
            gate_tally::latest[CLASS] = last_since_a;
          end
        end
      end else begin
        gate_tally::closed_cycles[CLASS]++;
        if (!last_closed) gate_tally::windows[CLASS]++;
        last_closed = 1'b1;
        if (edge_seen) begin
          violations++;
          gate_tally::violations[CLASS]++;
          if (violations <= REPORTED) begin
            $error("%s %m: clock edge at %0.2f ns in a closed cycle", gate_tally::NAMES[CLASS], $realtime);
          end
        end
      end
    end

    // this cycle's own terms
    since_a = (open_a !== 1'b0) ? 0 : (since_a < LONG_AGO ? since_a + 1 : since_a);
    since_b = (open_b !== 1'b0) ? 0 : (since_b < LONG_AGO ? since_b + 1 : since_b);
    last_open = (since_a < WINDOW_A) | (since_b < WINDOW_B);
    last_since_a = since_a;
    judged = checking;
  end

endmodule

// A cycle is held when open_a was high in any of the last WINDOW cycles, and a held cycle must
// end with an edge of the gated clock. Cycles are judged as in gate_rule.
module gate_hold_rule #(
  parameter int CLASS = 0,
  parameter int WINDOW = 1
) (
  input logic clk,
  input logic checking,
  input logic gated_clk,
  input logic open_a
);

  localparam int REPORTED = 3;
  localparam int LONG_AGO = 1 << 20;

  int  edges = 0;
  int  counted = 0;
  int  since = LONG_AGO;
  bit  judged = 1'b0;
  bit  last_held = 1'b0;
  int  last_since = 0;
  int  missing = 0;

  initial gate_tally::hold_gates[CLASS]++;

  always @(posedge gated_clk) edges++;

  always @(negedge clk) begin
    bit edge_seen;

    edge_seen = edges != counted;
    counted = edges;

    if (judged && last_held) begin
      gate_tally::hold_cycles[CLASS]++;
      if (!edge_seen) begin
        missing++;
        gate_tally::hold_missing[CLASS]++;
        if (missing <= REPORTED) begin
          $error("%s %m: no clock edge at %0.2f ns, %0d cycles after its work arrived", gate_tally::NAMES[CLASS],
                 $realtime, last_since);
        end
      end
    end

    since = (open_a !== 1'b0) ? 0 : (since < LONG_AGO ? since + 1 : since);
    last_held = since < WINDOW;
    last_since = since;
    judged = checking;
  end

endmodule
