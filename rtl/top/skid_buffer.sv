// Two-entry port buffer with a registered ready
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             accept_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             full;
  logic [WIDTH-1:0] spare;
  logic             push;
  logic             head_load;
  logic             head_valid_next;
  logic             full_next;

  assign push = in_valid & in_ready;

  // occupancy
  assign head_valid_next = (out_valid & ~out_pop) | full | push;
  assign full_next = (full & ~out_pop) | (out_valid & ~out_pop & push);
  assign head_load = (~out_valid | out_pop) & (full | push);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      full <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      full <= full_next;
      in_ready <= accept_enable & ~full_next;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= full ? spare : in_data;
    end
  end

  // The spare entry loads on every push behind a valid head, also when the head leaves at the
  // same edge and the word is not needed, to keep the pop off this enable.
  always_ff @(posedge clk) begin
    if (push & out_valid) begin
      spare <= in_data;
    end
  end

  no_push_when_full : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && full && !out_pop));
  no_pop_when_empty : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(out_pop && !out_valid));

endmodule
