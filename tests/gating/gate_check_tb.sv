// Clock gating rules of the specification on a run of the sign-off bench
`timescale 1ns/1ps

module gate_check_tb;

  import qm_pkg::*;

  localparam int QUEUES = QUEUES_DEFAULT;

  // A partition gate gives an edge in every cycle of the hold count after a transfer at the
  // partition's inputs. It closes once the count has run out and the idle flag has seen the
  // partition's last output message.
  localparam int PARTITION_HOLD = GATE_HOLD_CYCLES + 1;
  localparam int PARTITION_MESSAGE_HOLD = 2;

  // Cycles after the last transfer at any port of the block, with the register port at rest,
  // by which every partition gate is closed
  localparam int QUIET_PORT_CYCLES = 80;

  beid_qm_tb tb ();

  logic clk;

  assign clk = tb.clk;

  // checking starts when the first reset at the pins ends
  logic checking = 1'b0;

  initial begin
    wait (tb.rst_n === 1'b0);
    wait (tb.rst_n === 1'b1);
    checking = 1'b1;
  end

  // port activity, registered because the bench drives the ports between the edges
  logic port_busy;

  always @(posedge clk) begin
    port_busy <= (|(tb.enq_valid & tb.enq_ready)) | (|(tb.free_valid & tb.free_ready))
               | (|(tb.deq_valid & tb.deq_ready)) | tb.reg_req | tb.reg_ack | ~tb.rst_n;
  end

  // rules of one partition
  `define PARTITION_RULES(P) \
  gate_rule #(.CLASS(gate_tally::PARTITION), .WINDOW_A(PARTITION_HOLD), .WINDOW_B(PARTITION_MESSAGE_HOLD)) u_part``P``_gate ( \
    .clk, .checking, .gated_clk (tb.dut.part_clk[P]), \
    .open_a (~tb.dut.u_part``P``.rst_n | (|tb.dut.u_part``P``.enq_valid) | (|tb.dut.u_part``P``.free_valid) \
             | (|tb.dut.u_part``P``.deq_valid) | tb.dut.u_part``P``.flush_req_valid | tb.dut.u_part``P``.cfg_valid), \
    .open_b ((|tb.dut.u_part``P``.rsp_valid) | (|tb.dut.u_part``P``.ret_valid) | tb.dut.u_part``P``.flush_valid \
             | tb.dut.u_part``P``.cfg_rvalid), \
    .open_next (1'b0)); \
  gate_hold_rule #(.CLASS(gate_tally::PARTITION), .WINDOW(PARTITION_HOLD)) u_part``P``_hold ( \
    .clk, .checking, .gated_clk (tb.dut.part_clk[P]), \
    .open_a ((|tb.dut.u_part``P``.enq_valid) | (|tb.dut.u_part``P``.free_valid) | (|tb.dut.u_part``P``.deq_valid) \
             | tb.dut.u_part``P``.flush_req_valid | tb.dut.u_part``P``.cfg_valid)); \
  gate_rule #(.CLASS(gate_tally::PARTITION_QUIET), .WINDOW_A(QUIET_PORT_CYCLES)) u_part``P``_quiet ( \
    .clk, .checking, .gated_clk (tb.dut.part_clk[P]), .open_a (port_busy), .open_b (1'b0), .open_next (1'b0)); \
  for (genvar q = 0; q < QUEUES; q++) begin : g_part``P``_entry \
    gate_rule #(.CLASS(gate_tally::QUEUE_ENTRY)) u_queue ( \
      .clk, .checking, .gated_clk (tb.dut.u_part``P``.u_table.g_entry[q].entry_clk), \
      .open_a (tb.dut.u_part``P``.u_table.reset \
               | (tb.dut.u_part``P``.u_table.deq_valid[0] & tb.dut.u_part``P``.u_table.deq_select[0][q]) \
               | (tb.dut.u_part``P``.u_table.deq_valid[1] & tb.dut.u_part``P``.u_table.deq_select[1][q]) \
               | (tb.dut.u_part``P``.u_table.link_valid[0] & tb.dut.u_part``P``.u_table.link_select[0][q]) \
               | (tb.dut.u_part``P``.u_table.link_valid[1] & tb.dut.u_part``P``.u_table.link_select[1][q]) \
               | (tb.dut.u_part``P``.u_table.arrive_valid[0] & tb.dut.u_part``P``.u_table.arrive_select[0][q]) \
               | (tb.dut.u_part``P``.u_table.arrive_valid[1] & tb.dut.u_part``P``.u_table.arrive_select[1][q])), \
      .open_b (1'b0), .open_next (1'b0)); \
    gate_rule #(.CLASS(gate_tally::PENDING_ENTRY)) u_pending ( \
      .clk, .checking, .gated_clk (tb.dut.u_part``P``.u_admit.g_entry[q].entry_clk), \
      .open_a (tb.dut.u_part``P``.u_admit.reset \
               | (tb.dut.u_part``P``.u_admit.link_valid[0] & tb.dut.u_part``P``.u_admit.link_select[0][q]) \
               | (tb.dut.u_part``P``.u_admit.link_valid[1] & tb.dut.u_part``P``.u_admit.link_select[1][q]) \
               | (tb.dut.u_part``P``.u_admit.enq_valid[0] & tb.dut.u_part``P``.u_admit.enq_select[0][q] & ~tb.dut.u_part``P``.u_admit.rsp_drop[0]) \
               | (tb.dut.u_part``P``.u_admit.enq_valid[1] & tb.dut.u_part``P``.u_admit.enq_select[1][q] & ~tb.dut.u_part``P``.u_admit.rsp_drop[1])), \
      .open_b (1'b0), .open_next (1'b0)); \
    gate_rule #(.CLASS(gate_tally::DELTA_ENTRY)) u_delta ( \
      .clk, .checking, .gated_clk (tb.dut.u_part``P``.u_count.g_entry[q].entry_clk), \
      .open_a (tb.dut.u_part``P``.u_count.reset | tb.dut.u_part``P``.u_count.count_select[0][q] \
               | tb.dut.u_part``P``.u_count.count_select[1][q]), \
      .open_b (1'b0), \
      .open_next (tb.dut.u_part``P``.u_count.flush_valid & (tb.dut.u_part``P``.u_count.flush_queue == QB'(q)))); \
  end \
  for (genvar m = 0; m < LINK_MACROS; m++) begin : g_part``P``_ram \
    gate_rule #(.CLASS(gate_tally::RAM_READ)) u_read ( \
      .clk, .checking, .gated_clk (tb.dut.u_part``P``.u_ram.g_macro[m].u_ram.u_macro.rclk), \
      .open_a (tb.dut.u_part``P``.u_ram.g_macro[m].u_ram.u_macro.ren_in), .open_b (1'b0), .open_next (1'b0)); \
    gate_rule #(.CLASS(gate_tally::RAM_WRITE)) u_write ( \
      .clk, .checking, .gated_clk (tb.dut.u_part``P``.u_ram.g_macro[m].u_ram.u_macro.wclk), \
      .open_a (tb.dut.u_part``P``.u_ram.g_macro[m].u_ram.u_macro.wen_in), .open_b (1'b0), .open_next (1'b0)); \
  end \
  gate_rule #(.CLASS(gate_tally::RAM_READ)) u_enq_count``P``_read ( \
    .clk, .checking, .gated_clk (tb.dut.g_count[P].u_stat_count.u_enq_ram.u_macro.rclk), \
    .open_a (tb.dut.g_count[P].u_stat_count.u_enq_ram.u_macro.ren_in), .open_b (1'b0), .open_next (1'b0)); \
  gate_rule #(.CLASS(gate_tally::RAM_WRITE)) u_enq_count``P``_write ( \
    .clk, .checking, .gated_clk (tb.dut.g_count[P].u_stat_count.u_enq_ram.u_macro.wclk), \
    .open_a (tb.dut.g_count[P].u_stat_count.u_enq_ram.u_macro.wen_in), .open_b (1'b0), .open_next (1'b0)); \
  gate_rule #(.CLASS(gate_tally::RAM_READ)) u_drop_count``P``_read ( \
    .clk, .checking, .gated_clk (tb.dut.g_count[P].u_stat_count.u_drop_ram.u_macro.rclk), \
    .open_a (tb.dut.g_count[P].u_stat_count.u_drop_ram.u_macro.ren_in), .open_b (1'b0), .open_next (1'b0)); \
  gate_rule #(.CLASS(gate_tally::RAM_WRITE)) u_drop_count``P``_write ( \
    .clk, .checking, .gated_clk (tb.dut.g_count[P].u_stat_count.u_drop_ram.u_macro.wclk), \
    .open_a (tb.dut.g_count[P].u_stat_count.u_drop_ram.u_macro.wen_in), .open_b (1'b0), .open_next (1'b0)); \
  gate_rule #(.CLASS(gate_tally::COUNTER_UNIT), .WINDOW_A(COUNTER_UNIT_CYCLES)) u_count``P``_unit ( \
    .clk, .checking, .gated_clk (tb.dut.g_count[P].u_stat_count.unit_clk), \
    .open_a (tb.dut.g_count[P].u_stat_count.reset | tb.dut.g_count[P].u_stat_count.flush_valid \
             | tb.dut.g_count[P].u_stat_count.read_valid | count_read_open[P] \
             | tb.dut.g_count[P].u_stat_count.read_done | tb.dut.g_count[P].u_stat_count.flush_req_valid \
             | tb.dut.g_count[P].u_stat_count.u_enq_ram.u_macro.wen_in), \
    .open_b (1'b0), .open_next (1'b0)); \
  gate_hold_rule #(.CLASS(gate_tally::COUNTER_UNIT)) u_count``P``_hold ( \
    .clk, .checking, .gated_clk (tb.dut.g_count[P].u_stat_count.unit_clk), \
    .open_a (tb.dut.g_count[P].u_stat_count.flush_valid | tb.dut.g_count[P].u_stat_count.read_valid)); \
  gate_rule #(.CLASS(gate_tally::FREE_FEED)) u_free``P``_feed ( \
    .clk, .checking, .gated_clk (tb.dut.g_free[P].u_free_feed.feed_clk), \
    .open_a (tb.dut.g_free[P].u_free_feed.reset | (|tb.dut.g_free[P].u_free_feed.part_rsp_valid) \
             | (|tb.dut.g_free[P].u_free_feed.part_free_valid) \
             | tb.dut.g_free[P].u_free_feed.g_parity[0].u_skid.out_pop \
             | tb.dut.g_free[P].u_free_feed.g_parity[1].u_skid.out_pop), \
    .open_b (1'b0), .open_next (1'b0)); \
  gate_hold_rule #(.CLASS(gate_tally::FREE_FEED)) u_free``P``_hold ( \
    .clk, .checking, .gated_clk (tb.dut.g_free[P].u_free_feed.feed_clk), \
    .open_a ((|(tb.dut.g_free[P].u_free_feed.part_rsp_valid & ~tb.dut.g_free[P].u_free_feed.part_rsp_drop)) \
             | tb.dut.g_free[P].u_free_feed.g_parity[0].u_skid.out_pop \
             | tb.dut.g_free[P].u_free_feed.g_parity[1].u_skid.out_pop));

  // Counter reads in flight, from the unit's read request to its answer, and register accesses
  // from the map's request to its answer
  localparam int COUNTER_UNIT_CYCLES = 3;
  localparam int ACCESS_CYCLES = 2;

  logic [PIPES-1:0] count_read_open = '0;
  logic             access_open = 1'b0;

  always @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (tb.dut.count_read_valid[p] === 1'b1) begin
        count_read_open[p] <= 1'b1;
      end else if (tb.dut.count_read_done[p] === 1'b1) begin
        count_read_open[p] <= 1'b0;
      end
    end
    if (tb.dut.access_valid === 1'b1) begin
      access_open <= 1'b1;
    end else if (tb.dut.access_done === 1'b1) begin
      access_open <= 1'b0;
    end
  end

  `PARTITION_RULES(0)
  `PARTITION_RULES(1)
  `PARTITION_RULES(2)
  `PARTITION_RULES(3)

  // spine rules
  gate_rule #(.CLASS(gate_tally::CROSSBAR)) u_crossbar (
    .clk, .checking, .gated_clk (tb.dut.u_enq_xbar.crossbar_clk),
    .open_a (tb.dut.u_enq_xbar.reset | (|tb.dut.u_enq_xbar.pointer_sent) | (|tb.dut.u_enq_xbar.part_rsp_valid)
             | (|tb.dut.u_enq_xbar.part_enq_valid) | (|tb.dut.u_enq_xbar.enq_rsp_valid)
             | tb.dut.u_enq_xbar.g_ingress[0].u_skid.out_valid | tb.dut.u_enq_xbar.g_ingress[1].u_skid.out_valid
             | tb.dut.u_enq_xbar.g_ingress[2].u_skid.out_valid | tb.dut.u_enq_xbar.g_ingress[3].u_skid.out_valid),
    .open_b (1'b0), .open_next (1'b0));
  gate_hold_rule #(.CLASS(gate_tally::CROSSBAR)) u_crossbar_hold (
    .clk, .checking, .gated_clk (tb.dut.u_enq_xbar.crossbar_clk),
    .open_a ((|tb.dut.u_enq_xbar.pointer_sent) | (|tb.dut.u_enq_xbar.part_rsp_valid)
             | tb.dut.u_enq_xbar.g_ingress[0].u_skid.out_valid | tb.dut.u_enq_xbar.g_ingress[1].u_skid.out_valid
             | tb.dut.u_enq_xbar.g_ingress[2].u_skid.out_valid | tb.dut.u_enq_xbar.g_ingress[3].u_skid.out_valid));

  gate_rule #(.CLASS(gate_tally::RETURN)) u_return (
    .clk, .checking, .gated_clk (tb.dut.u_deq_arb.return_clk),
    .open_a (tb.dut.u_deq_arb.reset | (|tb.dut.u_deq_arb.part_ret_valid) | (|tb.dut.u_deq_arb.ret_valid)),
    .open_b (1'b0), .open_next (1'b0));
  gate_hold_rule #(.CLASS(gate_tally::RETURN)) u_return_hold (
    .clk, .checking, .gated_clk (tb.dut.u_deq_arb.return_clk), .open_a (|tb.dut.u_deq_arb.part_ret_valid));

  gate_rule #(.CLASS(gate_tally::ACCESS), .WINDOW_A(ACCESS_CYCLES)) u_access (
    .clk, .checking, .gated_clk (tb.dut.u_reg_port.access_clk),
    .open_a (tb.dut.u_reg_port.reset | tb.dut.u_reg_port.u_req_sync.q | tb.dut.u_reg_port.access_valid
             | access_open | tb.dut.u_reg_port.access_done),
    .open_b (1'b0), .open_next (1'b0));
  gate_hold_rule #(.CLASS(gate_tally::ACCESS)) u_access_hold (
    .clk, .checking, .gated_clk (tb.dut.u_reg_port.access_clk),
    .open_a (tb.dut.u_reg_port.u_req_sync.q | tb.dut.u_reg_port.access_done));

  gate_rule #(.CLASS(gate_tally::REGISTER_MAP)) u_register_map (
    .clk, .checking, .gated_clk (tb.dut.u_reg_decode.decode_clk),
    .open_a (tb.dut.u_reg_decode.reset | tb.dut.u_reg_decode.access_valid | access_open
             | tb.dut.u_reg_decode.access_done),
    .open_b (1'b0), .open_next (1'b0));
  gate_hold_rule #(.CLASS(gate_tally::REGISTER_MAP)) u_register_map_hold (
    .clk, .checking, .gated_clk (tb.dut.u_reg_decode.decode_clk),
    .open_a (tb.dut.u_reg_decode.access_valid | (|tb.dut.u_reg_decode.count_read_done)
             | (|tb.dut.u_reg_decode.cfg_rvalid)));

  // A run passes only when every class had gates and closed cycles to judge. Traffic runs have
  // no stretch of quiet ports long enough for the second partition rule, so that rule must find
  // its closed cycles in the idle run.
  final begin
    int failures = 0;
    bit quiet_expected = tb.test_name == "idle";

    for (int c = 0; c < gate_tally::CLASSES; c++) begin
      $display("gate check: %-28s %4d gates, %9d closed cycles in %6d windows, %8d edges in open cycles (latest %2d cycles after its event), %0d edges in closed cycles",
               gate_tally::NAMES[c], gate_tally::gates[c], gate_tally::closed_cycles[c], gate_tally::windows[c],
               gate_tally::open_edges[c], gate_tally::latest[c], gate_tally::violations[c]);
      if (gate_tally::gates[c] == 0
          || (gate_tally::windows[c] == 0 && (c != gate_tally::PARTITION_QUIET || quiet_expected))) begin
        $error("gate check: no %s judged closed", gate_tally::NAMES[c]);
        failures++;
      end
      failures += gate_tally::violations[c];
    end
    for (int c = 0; c < gate_tally::CLASSES; c++) begin
      if (c == gate_tally::PARTITION || c >= gate_tally::COUNTER_UNIT) begin
        $display("gate check: %-28s %4d gates, %9d held cycles, %0d without an edge",
                 {gate_tally::NAMES[c], " hold"}, gate_tally::hold_gates[c], gate_tally::hold_cycles[c],
                 gate_tally::hold_missing[c]);
        if (gate_tally::hold_gates[c] == 0 || gate_tally::hold_cycles[c] == 0) begin
          $error("gate check: no %s hold judged", gate_tally::NAMES[c]);
          failures++;
        end
        failures += gate_tally::hold_missing[c];
      end
    end
    $display("gate check: %0d gates under %0d rules, %0d closed cycles in %0d windows, %0d edges in closed cycles",
             gate_tally::gates.sum() - gate_tally::gates[gate_tally::PARTITION_QUIET], gate_tally::gates.sum(),
             gate_tally::closed_cycles.sum(), gate_tally::windows.sum(), gate_tally::violations.sum());
    if (!checking) begin
      $error("gate check: the bench never released its reset");
      failures++;
    end
    if (failures == 0) begin
      $display("GATE CHECK PASS");
    end else begin
      $display("GATE CHECK FAIL: %0d", failures);
    end
  end

endmodule
