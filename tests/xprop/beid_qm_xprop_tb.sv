// Four-state run of the top from an all-X start: control outputs must be known after reset
`timescale 1ns/1ps

module beid_qm_xprop_tb;

  import qm_pkg::*;

  parameter int QUEUES = QUEUES_DEFAULT;
  parameter int IDLE_CYCLES = 300;
  parameter int RESET_CYCLES = 16;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;

  always #0.56 clk = ~clk;
  always #5.0 cfg_clk = ~cfg_clk;

  logic [3:0]   enq_valid;
  logic [3:0]   enq_ready;
  logic [7:0]   enq_dest;
  logic [23:0]  enq_queue;
  logic [3:0]   enq_eop;
  logic [35:0]  enq_bytes;
  logic [3:0]   enq_rsp_valid;
  logic [55:0]  enq_rsp_ptr;
  logic [3:0]   enq_rsp_drop;
  logic [7:0]   free_valid;
  logic [95:0]  free_ptr;
  logic [7:0]   free_ready;
  logic [7:0]   deq_valid;
  logic [47:0]  deq_queue;
  logic [7:0]   deq_ready;
  logic [7:0]   ret_valid;
  logic [95:0]  ret_ptr;
  logic [7:0]   ret_eop;
  logic [7:0]   ret_empty;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  beid_qm #(.QUEUES(QUEUES)) dut (.*);

  // control outputs
  logic clk_checking = 1'b0;
  logic cfg_checking = 1'b0;
  int   cycle = 0;
  int   unknowns = 0;
  int   responses = 0;
  int   returns = 0;
  int   acks = 0;

  task automatic report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= 20) begin
      $error("cycle %0d: %s is unknown (%s)", cycle, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (clk_checking) begin
      cycle++;
      responses += $countones(enq_rsp_valid);
      returns += $countones(ret_valid);
      if ($isunknown(enq_ready)) report_unknown("enq_ready", $sformatf("%b", enq_ready));
      if ($isunknown(enq_rsp_valid)) report_unknown("enq_rsp_valid", $sformatf("%b", enq_rsp_valid));
      if ($isunknown(enq_rsp_drop)) report_unknown("enq_rsp_drop", $sformatf("%b", enq_rsp_drop));
      if ($isunknown(free_ready)) report_unknown("free_ready", $sformatf("%b", free_ready));
      if ($isunknown(deq_ready)) report_unknown("deq_ready", $sformatf("%b", deq_ready));
      if ($isunknown(ret_valid)) report_unknown("ret_valid", $sformatf("%b", ret_valid));
      if ($isunknown(ret_eop)) report_unknown("ret_eop", $sformatf("%b", ret_eop));
      if ($isunknown(ret_empty)) report_unknown("ret_empty", $sformatf("%b", ret_empty));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      for (int i = 0; i < 4; i++) begin
        if (enq_rsp_valid[i] === 1'b1 && $isunknown(enq_rsp_ptr[14*i +: 14])) begin
          report_unknown($sformatf("enq_rsp_ptr[%0d] with enq_rsp_valid", i), $sformatf("%b", enq_rsp_ptr[14*i +: 14]));
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (ret_valid[i] === 1'b1 && $isunknown(ret_ptr[12*i +: 12])) begin
          report_unknown($sformatf("ret_ptr[%0d] with ret_valid", i), $sformatf("%b", ret_ptr[12*i +: 12]));
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      if ($isunknown(reg_ack)) report_unknown("reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report_unknown("reg_rdata with reg_ack", $sformatf("%b", reg_rdata));
      if (reg_ack === 1'b1) acks++;
    end
  end

  // Payloads stay X while their valid is low, so that no output may depend on them.
  task automatic idle_inputs();
    enq_valid = '0;
    enq_dest = 'x;
    enq_queue = 'x;
    enq_eop = 'x;
    enq_bytes = 'x;
    free_valid = '0;
    free_ptr = 'x;
    deq_valid = '0;
    deq_queue = 'x;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // free pointers of index 2p+k carry parity k in bit 0
  int free_sent [8];

  task automatic offer_free(int index, int count);
    for (int n = 0; n < count; n++) begin
      free_valid[index] = 1'b1;
      free_ptr[12*index +: 12] = 12'(2 * (free_sent[index] + 1) + index % 2);
      do @(posedge clk); while (free_ready[index] !== 1'b1);
      @(negedge clk);
      free_sent[index]++;
      free_valid[index] = 1'b0;
      free_ptr[12*index +: 12] = 'x;
    end
  endtask

  task automatic enqueue(int ingress, int pipe, int queue, bit eop, int bytes);
    enq_valid[ingress] = 1'b1;
    enq_dest[2*ingress +: 2] = 2'(pipe);
    enq_queue[6*ingress +: 6] = 6'(queue);
    enq_eop[ingress] = eop;
    enq_bytes[9*ingress +: 9] = 9'(bytes);
    do @(posedge clk); while (enq_ready[ingress] !== 1'b1);
    @(negedge clk);
    enq_valid[ingress] = 1'b0;
    enq_dest[2*ingress +: 2] = 'x;
    enq_queue[6*ingress +: 6] = 'x;
    enq_eop[ingress] = 1'bx;
    enq_bytes[9*ingress +: 9] = 'x;
  endtask

  task automatic dequeue(int lane, int queue);
    deq_valid[lane] = 1'b1;
    deq_queue[6*lane +: 6] = 6'(queue);
    do @(posedge clk); while (deq_ready[lane] !== 1'b1);
    @(negedge clk);
    deq_valid[lane] = 1'b0;
    deq_queue[6*lane +: 6] = 'x;
  endtask

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    reg_req = 1'b1;
    do @(negedge cfg_clk); while (reg_ack !== 1'b1);
    reg_req = 1'b0;
    do @(negedge cfg_clk); while (reg_ack !== 1'b0);
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  initial begin
    idle_inputs();
    reg_req = 1'bx;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'bx;
    scan_in = 'x;
    for (int i = 0; i < 8; i++) free_sent[i] = 0;

    // resets at their minimum length
    #3;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    reg_req = 1'b0;
    fork
      begin
        wait_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        clk_checking = 1'b1;
      end
      begin
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_checking = 1'b1;
      end
    join

    // idle
    wait_cycles(IDLE_CYCLES);

    // a few transfers: pointers, single and two-cell packets, dequeues, register accesses
    fork
      for (int index = 0; index < 8; index++) begin
        automatic int k = index;
        fork
          offer_free(k, 3);
        join_none
      end
    join
    wait fork;
    wait_cycles(20);
    fork
      enqueue(0, 0, 1, 1'b1, 64);
      begin
        enqueue(1, 1, 2, 1'b0, 256);
        enqueue(1, 1, 2, 1'b1, 80);
      end
      enqueue(2, 3, QUEUES - 1, 1'b1, 1);
      enqueue(3, 2, QUEUES % 64, 1'b1, 40);
    join
    wait_cycles(20);
    fork
      dequeue(0, 1);
      dequeue(2, 2);
      dequeue(3, 5);
      dequeue(6, QUEUES - 1);
    join
    dequeue(2, 2);
    wait_cycles(10);
    register_access(1'b1, 16'h4000, 32'd900);
    register_access(1'b0, 16'h4000, 'x);
    register_access(1'b0, 16'h0002, 'x);
    wait_cycles(50);

    $display("xprop: %0d cycles checked after reset, %0d enqueue responses, %0d returns, %0d cfg_clk cycles with reg_ack, %0d unknown control outputs",
             cycle, responses, returns, acks, unknowns);
    if (responses < 5 || returns < 5 || acks < 3) begin
      $error("the transfers were not all answered");
      $display("XPROP FAIL");
    end else if (unknowns == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("time-out at %0t", $realtime);
    $display("XPROP FAIL");
    $finish;
  end

endmodule
