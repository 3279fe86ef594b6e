diff --git a/model/qm_model.py b/model/qm_model.py
index 2e2e84b..a3ca53d 100644
--- a/model/qm_model.py
+++ b/model/qm_model.py
@@ -30,6 +30,7 @@ REG_PARITY_ERRORS = 3
 REG_PARITY_STATUS = 4
 REG_PARITY_INJECT = 5
 REG_LOST_CELLS = 6
+REG_PEAK_HELD_CELLS = 7
 
 
 def macro_of(pointer):
@@ -195,6 +196,7 @@ class Partition:
         self.inject_pending = False
         self.lost_cells = 0
         self.held = 0
+        self.peak_held = 0
         self.queues = [QueueState() for _ in range(64)]
         self.decision = {}
         self.links = {}
@@ -210,6 +212,8 @@ class Partition:
 
     # admission, between the input and output registers
     def admit(self, edge, slots):
+        # The peak takes the count as it stood before this edge's cells.
+        self.peak_held = max(self.peak_held, self.held)
         answers = []
         admitted_now = 0
         for cell in slots:
@@ -408,6 +412,7 @@ class Partition:
             REG_PARITY_STATUS: self.parity_status,
             REG_PARITY_INJECT: int(self.inject_pending),
             REG_LOST_CELLS: self.lost_cells,
+            REG_PEAK_HELD_CELLS: self.peak_held,
         }
         return values.get(index, 0)
 
@@ -420,6 +425,8 @@ class Partition:
             self.parity_status = 0
         elif index == REG_PARITY_INJECT and value & 1:
             self.inject_pending = True
+        elif index == REG_PEAK_HELD_CELLS:
+            self.peak_held = self.held
 
     def busy(self):
         return bool(self.links or self.reads or any(self.write_queue))
@@ -1838,6 +1845,56 @@ def double_enqueue_write_queue(with_bucket=True, cycles=200):
     return partition.write_queue_peak, partition.violations
 
 
+# --------------------------------------------------------------------------
+# PEAK_HELD_CELLS against its definition
+
+class PeakFollowsHeld(Partition):
+    """A faulty peak register that reads the held count, which the check below must flag."""
+
+    def read_register(self, index):
+        if index == REG_PEAK_HELD_CELLS:
+            return self.held
+        return super().read_register(index)
+
+
+def peak_mismatches(cycles=3000, seed=7, faulty=False):
+    """Cells rise and fall on partition 0 while index 7 is written now and then. After every
+    edge the register must hold the largest held count from its load to the cycle before."""
+    rng = random.Random(seed)
+    block = Block(QUEUES, seed)
+    if faulty:
+        block.partitions[0].__class__ = PeakFollowsHeld
+    held_address = partition_register_address(0, REG_HELD_CELLS)
+    peak_address = partition_register_address(0, REG_PEAK_HELD_CELLS)
+    expected = 0
+    held = 0
+    mismatches = 0
+    cell_id = 0
+    for edge in range(cycles):
+        filling = (edge // 400) % 2 == 0
+        enqueues = []
+        if rng.random() < (0.9 if filling else 0.3):
+            cell_id += 1
+            enqueues.append((rng.randrange(INGRESS), 0, rng.randrange(4), True, 64, cell_id))
+        dequeues = []
+        if block.deq_ready(0) and rng.random() < (0.2 if filling else 0.8):
+            dequeues.append((0, rng.randrange(2), rng.randrange(4), edge))
+        block.cycle(enqueues, dequeues)
+        block.responses = []
+        for sample, p, request, cell in block.returns:
+            if cell is not None:
+                block.return_pointer(p, cell.pointer)
+        block.returns = []
+        expected = max(expected, held)
+        held = block.read(held_address)
+        if rng.random() < 0.01:
+            block.write(peak_address, rng.randrange(1 << 32))
+            expected = held
+        if block.read(peak_address) != expected:
+            mismatches += 1
+    return mismatches, expected
+
+
 # --------------------------------------------------------------------------
 
 def run_checks(queues, case_dir):
@@ -1898,7 +1955,14 @@ def run_checks(queues, case_dir):
 
     block = Block(queues)
     check(block.read(0x4000 | (2 << 8) | REG_QUEUE_LIMIT) == QUEUE_LIMIT_RESET, "QUEUE_LIMIT resets to 1024")
-    check(block.read(0x4000 | (2 << 8) | 7) == 0 and block.read(0x5000) == 0, "unused addresses read 0")
+    check(block.read(partition_register_address(2, REG_PEAK_HELD_CELLS)) == 0, "PEAK_HELD_CELLS resets to 0")
+    check(block.read(0x5000) == 0, "unused addresses read 0")
+
+    mismatches, last = peak_mismatches()
+    check(mismatches == 0 and last > 0,
+          "PEAK_HELD_CELLS keeps the largest held count since its load (%d mismatches, %d at the end)" % (mismatches, last))
+    mismatches, last = peak_mismatches(faulty=True)
+    check(mismatches > 0, "the peak check flags a register that follows the held count down (%d mismatches)" % mismatches)
     check(block.read(counter_address(0, 0, 0, 0) | (1 << 7)) == 0, "counter address with bits 10:7 set reads 0")
 
     for name in SCENARIO_NAMES:
diff --git a/rtl/part/part_regs.sv b/rtl/part/part_regs.sv
index 1379620..07a82f0 100644
--- a/rtl/part/part_regs.sv
+++ b/rtl/part/part_regs.sv
@@ -1,4 +1,4 @@
-// Partition registers: limits, parity error status and injection, held and lost cells
+// Partition registers: limits, parity error status and injection, held, peak held and lost cells
 module part_regs
   import qm_pkg::*;
 (
@@ -34,6 +34,7 @@ module part_regs
   localparam logic [2:0] PARITY_STATUS = 3'd4;
   localparam logic [2:0] PARITY_INJECT = 3'd5;
   localparam logic [2:0] LOST_CELLS = 3'd6;
+  localparam logic [2:0] PEAK_HELD_CELLS = 3'd7;
 
   logic write;
   logic wdata_unused;
@@ -112,6 +113,19 @@ module part_regs
     end
   end
 
+  // peak held cells
+  // A write loads the held count of its own cycle, and a larger count one cycle later
+  // still raises it, so a read never returns less than HELD_CELLS read before it.
+  logic [LEN_W-1:0] peak_held_cells;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      peak_held_cells <= '0;
+    end else if ((write && cfg_addr == PEAK_HELD_CELLS) || held_cells > peak_held_cells) begin
+      peak_held_cells <= held_cells;
+    end
+  end
+
   // read: one stage for the data, one for the port
   logic        read_valid;
   logic [31:0] read_data;
@@ -137,6 +151,7 @@ module part_regs
         PARITY_STATUS: read_data <= {status_valid, 19'd0, status_ptr};
         PARITY_INJECT: read_data <= 32'(inject_pending);
         LOST_CELLS:    read_data <= 32'(lost_cells);
+        PEAK_HELD_CELLS: read_data <= 32'(peak_held_cells);
         default:       read_data <= '0;
       endcase
     end
diff --git a/tb/beid_qm_tb.sv b/tb/beid_qm_tb.sv
index fb1b588..405ffb1 100644
--- a/tb/beid_qm_tb.sv
+++ b/tb/beid_qm_tb.sv
@@ -388,6 +388,127 @@ module beid_qm_tb;
   longint snapshot_hi;
   logic [15:0] snapshot_addr;
 
+  // ------------------------------------------------------------------
+  // PEAK_HELD_CELLS
+
+  // The bench counts a cell two edges after the partition does, at its response or return, so
+  // the largest held count since a load is known as a pair: from the end of the write access (a
+  // floor) and from its start (a ceiling). A read is judged between the floor as the port was
+  // taken and the ceiling at its acknowledge.
+  int peak_lo [4];
+  int peak_hi [4];
+  int access_peak_lo [4];
+  int access_peak_hi [4];
+
+  function automatic void follow_peak();
+    for (int p = 0; p < 4; p++) begin
+      if (in_reset) begin
+        peak_lo[p] = 0;
+        peak_hi[p] = 0;
+      end
+      if (held[p] > peak_lo[p]) peak_lo[p] = held[p];
+      if (held[p] > peak_hi[p]) peak_hi[p] = held[p];
+      if (access_active) begin
+        access_peak_hi[p] = peak_hi[p];
+      end
+      if (!reg_lock) begin
+        access_peak_lo[p] = peak_lo[p];
+      end
+    end
+  endfunction
+
+  // Reads at rest must find the count exactly.
+  task automatic peak_expect(int part, int expected);
+    logic [31:0] value;
+    reg_check(part_reg(part, 7), value);
+    if (value != expected) begin
+      fail($sformatf("PEAK_HELD_CELLS of partition %0d reads %0d at rest, expected %0d", part, value, expected));
+    end
+  endtask
+
+  // The write data is ignored, so it is given bits that a wrong load would show.
+  task automatic peak_mark(int part);
+    logic [31:0] value;
+    reg_write(part_reg(part, 7), 32'hFFFF_FFFF);
+    wait_cycles(20);
+    reg_check(part_reg(part, 7), value);
+  endtask
+
+  // a load and a read at one partition, or at all of them, beside the traffic
+  task automatic peak_during(int cycles, int part = -1);
+    fork
+      wait_cycles(cycles);
+      for (int p = 0; p < 4; p++) begin
+        if (part < 0 || p == part) peak_mark(p);
+      end
+    join
+  endtask
+
+  // A read raised in the first cfg_clk cycle after the reset must find 0.
+  task automatic peak_first_read(int part);
+    logic [31:0] rdata;
+    logic acked;
+    @(negedge cfg_clk);
+    raise_request(1'b0, part_reg(part, 7), 0);
+    finish_request(1'b0, rdata, acked);
+    if (!acked || rdata != 0) begin
+      fail($sformatf("the first read after reset gives PEAK_HELD_CELLS %0d of partition %0d%s",
+                     rdata, part, acked ? "" : " without an acknowledge"));
+    end
+  endtask
+
+  // Traffic raises every peak, then rst_n ends alone or together with cfg_rst_n. The traffic
+  // stops before the reset, so no cell can be admitted before the first read.
+  task automatic peak_after_reset(logic both, int part);
+    logic [31:0] value;
+    traffic = TRAFFIC_WORKLOAD;
+    wait_cycles(300);
+    reg_check(part_reg(part, 7), value);
+    if (value == 0) begin
+      fail($sformatf("PEAK_HELD_CELLS of partition %0d reads 0 after traffic, before the reset", part));
+    end
+    traffic = TRAFFIC_NONE;
+    while (reg_lock || reader_busy) step_cycle();
+    reg_lock = 1'b1;
+    fork
+      reset_clk(16);
+      if (both) reset_cfg(4);
+    join
+    peak_first_read(part);
+    reg_lock = 1'b0;
+    wait_enq_ready();
+    for (int p = 0; p < 4; p++) peak_expect(p, 0);
+  endtask
+
+  // RESERVE 0 lets a partition take every pointer of its pool, so that HELD_CELLS reaches 4096
+  // and the peak's top bit is set. A write then loads the count that is left.
+  task automatic peak_full_pool(int part);
+    reg_write(part_reg(part, 1), 0);
+    reg_write(part_reg(part, 0), POOL);
+    reg_write(part_reg(part, 7), 32'hFFFF_FFFF);
+    peak_expect(part, held[part]);
+    for (int n = held[part]; n < POOL - 1; n++) begin
+      push_cell(n & 3, part, 8 + (n & 7), 1'b1, 64);
+    end
+    drain(8000);
+    peak_expect(part, POOL - 1);
+    push_cell(0, part, 8, 1'b1, 64);
+    drain();
+    if (held[part] != POOL) begin
+      fail($sformatf("partition %0d holds %0d cells with RESERVE 0, expected the whole pool", part, held[part]));
+    end
+    peak_expect(part, POOL);
+    for (int n = 0; n < POOL - 1000; n++) begin
+      push_dequeue(part, n & 1, 8 + (n & 7));
+    end
+    drain(8000);
+    peak_expect(part, POOL);
+    reg_write(part_reg(part, 7), 32'hFFFF_FFFF);
+    peak_expect(part, held[part]);
+    reg_write(part_reg(part, 0), LIMIT_RESET);
+    reg_write(part_reg(part, 1), RESERVE_RESET);
+  endtask
+
   // ------------------------------------------------------------------
   // common tasks
 
@@ -1226,6 +1347,7 @@ module beid_qm_tb;
         if (held[p] > access_held_hi[p]) access_held_hi[p] = held[p];
       end
     end
+    follow_peak();
     for (int i = 0; i < 4; i++) begin
       if (open_valid[i]) begin
         open_seen[open_dest[i]][open_queue[i]][i] = cycle;
@@ -1686,7 +1808,15 @@ module beid_qm_tb;
         reserve_hi[p] = reserve_hi[p] > (data & 32'h1FFF) ? reserve_hi[p] : int'(data & 32'h1FFF);
       end
     end
+    if (addr >= 16'h4000 && addr < 16'h5000 && index == 7) begin
+      while (reg_lock) register_step();
+      peak_hi[p] = held[p];
+    end
     reg_access(1'b1, addr, data, rdata, ok);
+    if (addr >= 16'h4000 && addr < 16'h5000 && index == 7) begin
+      peak_lo[p] = held[p];
+      access_peak_lo[p] = held[p];
+    end
     if (addr >= 16'h4000 && addr < 16'h5000 && (index == 0 || index == 1)) begin
       repeat (4) step_cycle();
       if (index == 0) begin
@@ -1752,7 +1882,9 @@ module beid_qm_tb;
                             p, rdata, access_held_lo[p], access_held_hi[p]));
         3, 4, 5, 6: if (content_check[p] && rdata != 0)
              fail($sformatf("partition %0d register %0d reads 0x%08h with no parity error made", p, addr & 7, rdata));
-        7: if (rdata != 0) fail($sformatf("partition %0d register 7 reads 0x%08h", p, rdata));
+        7: if (content_check[p] && (rdata < access_peak_lo[p] || rdata > access_peak_hi[p]))
+             fail($sformatf("PEAK_HELD_CELLS of partition %0d reads %0d, expected %0d..%0d",
+                            p, rdata, access_peak_lo[p], access_peak_hi[p]));
         default: ;
       endcase
     end else if (rdata != 0) begin
@@ -2003,7 +2135,7 @@ module beid_qm_tb;
     for (int p = 0; p < 4; p++) deq_pause[p] = 1'b0;
     wait_cycles(40);
     start_measure();
-    wait_cycles(BACKLOG_WINDOW);
+    peak_during(BACKLOG_WINDOW);
     stop_measure();
     $display("FIGURE enq_per_cycle %0.3f", lowest_rate(enq_in_window, -1));
     $display("FIGURE deq_per_cycle %0.3f", lowest_rate(deq_in_window, -1));
@@ -2086,7 +2218,7 @@ module beid_qm_tb;
       reg_write(part_reg(p, 1), 4096 - 20 - pick(200));
     end
     for (int phase = 0; phase < 6; phase++) begin
-      wait_cycles(600);
+      peak_during(600, phase % 4);
       for (int p = 0; p < 4; p++) begin
         deq_pause[p] = pick(4) == 0;
         paused[p] = pick(6) == 0;
@@ -2287,6 +2419,8 @@ module beid_qm_tb;
       end
     end
 
+    peak_after_reset(1'b0, 2);
+
     // traffic offered right through the release
     traffic = TRAFFIC_WORKLOAD;
     wait_cycles(200);
@@ -2473,6 +2607,8 @@ module beid_qm_tb;
     both_resets(0);
     wait_cycles(300);
     both_resets(24);
+    peak_after_reset(1'b1, 1);
+    traffic = TRAFFIC_WORKLOAD;
     wait_cycles(300);
     traffic = TRAFFIC_NONE;
     drain();
@@ -2750,6 +2886,7 @@ module beid_qm_tb;
     drain();
     every_queue_deep();
     every_queue_over_256();
+    peak_full_pool(0);
     final_checks();
   endtask
 
@@ -2843,6 +2980,7 @@ module beid_qm_tb;
     repeat (16) @(negedge clk);
     rst_n = 1'b1;
     wait (cfg_rst_n === 1'b1);
+    peak_first_read(seed % 4);
     wait_enq_ready();
     $asserton;
 
