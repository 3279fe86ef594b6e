// Directed reads of the chase unit beside the link RAM
`timescale 1ns/1ps

module chase_unit_tb;

  import qm_pkg::*;

  parameter int QUEUES = QUEUES_DEFAULT;
  parameter int MAX_CYCLES = 4000;

  logic clk = 1'b0;
  always #0.56 clk = ~clk;

  logic                                       reset;
  logic [1:0]                                 write_valid;
  logic [1:0][PTR_W-1:0]                      write_addr;
  logic [1:0][LINK_ENTRY_W-1:0]               write_data;
  logic [1:0]                                 read_valid;
  logic [1:0][QB-1:0]                         read_queue;
  logic [1:0][PTR_W-1:0]                      read_addr;
  logic [1:0]                                 read_error;

  logic [LINK_MACROS-1:0]                     ram_ren;
  logic [LINK_MACROS-1:0][6:0]                ram_raddr;
  logic [LINK_MACROS-1:0][63:0]               ram_rdata;
  logic [WRITE_PENDING-1:0]                   pending_valid;
  logic [WRITE_PENDING-1:0][PTR_W-1:0]        pending_addr;
  logic [WRITE_PENDING-1:0][LINK_ENTRY_W-1:0] pending_data;
  logic                                       ram_busy;

  logic [1:0]                                 arrive_valid;
  logic [1:0][QB-1:0]                         arrive_queue;
  logic [1:0][QUEUES-1:0]                     arrive_select;
  logic [1:0][PTR_W-1:0]                      arrive_addr;
  logic [1:0][PTR_W-1:0]                      arrive_ptr;
  logic [1:0]                                 arrive_eop;
  logic [1:0]                                 arrive_error;
  logic                                       chase_busy;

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

  // pointer fields
  function automatic logic [PTR_W-1:0] pointer(int macro, int lane, int word);
    return {7'(word), 2'(lane), 2'(macro % 4), 1'(macro / 4)};
  endfunction

  function automatic int macro_of(logic [PTR_W-1:0] addr);
    return 4 * addr[0] + addr[2:1];
  endfunction

  function automatic logic [LINK_ENTRY_W-1:0] link_entry(logic [PTR_W-1:0] next, logic eop);
    return {2'b00, ^{eop, next}, eop, next};
  endfunction

  // what the bench wrote
  logic [LINK_ENTRY_W-1:0] shadow [POOL_CELLS];
  bit                      written [POOL_CELLS];
  int                      last_write [POOL_CELLS];
  int                      values = 0;
  int                      next_word [LINK_MACROS];

  // expected chase data, by the cycle in which it arrives
  typedef struct {
    int                      queue;
    logic [PTR_W-1:0]        addr;
    logic [LINK_ENTRY_W-1:0] entry;
    bit                      held;
    bit                      beside_error;
    bit                      after_reset;
    bit                      pending_at_issue;
    bit                      from_stage;
    bit                      seen;
  } arrival_t;

  arrival_t               expected [MAX_CYCLES + 2][2];
  int                     expected_count [MAX_CYCLES + 2];
  logic [LINK_MACROS-1:0] expected_ren [MAX_CYCLES + 2];
  logic [6:0]             expected_raddr [MAX_CYCLES + 2][LINK_MACROS];

  // read order model: held read first, then the lanes by queue number
  int               cycle_out = 0;
  bit               model_held;
  bit               model_held_beside_error;
  int               model_held_queue;
  logic [PTR_W-1:0] model_held_addr;
  int               cycle_in = 0;
  bit               after_reset_tag = 1'b0;

  // key events
  int held_queued = 0;
  int held_head_landing = 0;
  int held_stage_landing = 0;
  int lane_hits = 0;
  int resets_on_held = 0;
  int resets_on_issue = 0;
  int reset_cut_reads = 0;
  int reset_cleared_holds = 0;
  int after_reset_arrivals = 0;
  int error_dropped = 0;
  int error_cancelled = 0;
  int held_beside_error = 0;
  int arrivals = 0;
  int failures = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $error("chase unit: cycle %0d: %s", cycle_out, text);
    end
  endtask

  function automatic bit older(int i, int j, int queue [3]);
    if (i == 0) return 1'b1;
    if (j == 0) return 1'b0;
    return queue[i] < queue[j];
  endfunction

  // The bench keeps its own copy of every entry it writes, and this model of the read order in
  // the specification predicts from the inputs as set which macros each cycle reads, which chase
  // data arrives in the next cycle with which entry, and which read is held. The monitor holds
  // the design to that prediction at every edge.
  task automatic model_cycle();
    bit               valid [3];
    int               queue [3];
    logic [PTR_W-1:0] addr [3];
    bit               error [3];
    int               first;
    int               second;
    int               kept;
    bit               error_issued;
    bit               held_beside;

    if (cycle_in >= MAX_CYCLES) begin
      $fatal(1, "chase unit: the cases need more than %0d cycles", MAX_CYCLES);
    end

    valid[0] = model_held;
    queue[0] = model_held_queue;
    addr[0] = model_held_addr;
    error[0] = 1'b0;
    held_beside = model_held_beside_error;
    for (int k = 0; k < 2; k++) begin
      valid[k+1] = read_valid[k];
      queue[k+1] = read_queue[k];
      addr[k+1] = read_addr[k];
      error[k+1] = read_error[k];
    end

    first = -1;
    for (int i = 0; i < 3; i++) begin
      if (valid[i] && (first < 0 || older(i, first, queue))) first = i;
    end
    second = -1;
    for (int i = 0; i < 3; i++) begin
      if (valid[i] && i != first && macro_of(addr[i]) != macro_of(addr[first])
          && (second < 0 || older(i, second, queue))) second = i;
    end

    expected_ren[cycle_in] = '0;
    expected_count[cycle_in + 1] = 0;
    error_issued = 1'b0;
    for (int n = 0; n < 2; n++) begin
      int pick;
      pick = n == 0 ? first : second;
      if (pick >= 0) begin
        expected_ren[cycle_in][macro_of(addr[pick])] = 1'b1;
        expected_raddr[cycle_in][macro_of(addr[pick])] = addr[pick][11:5];
        if (!written[addr[pick]]) $fatal(1, "chase unit: read of 0x%03h, which the bench never wrote", addr[pick]);
        if (error[pick]) begin
          error_issued = 1'b1;
          if (!reset) error_cancelled++;
        end else if (reset) begin
          reset_cut_reads++;
        end else begin
          arrival_t data;
          data.queue = queue[pick];
          data.addr = addr[pick];
          data.entry = shadow[addr[pick]];
          data.held = pick == 0;
          data.beside_error = pick == 0 && held_beside;
          data.after_reset = after_reset_tag;
          data.pending_at_issue = 1'b0;
          data.from_stage = 1'b0;
          data.seen = 1'b0;
          expected[cycle_in + 1][expected_count[cycle_in + 1]] = data;
          expected_count[cycle_in + 1]++;
        end
      end
    end

    kept = 0;
    model_held = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (valid[i] && i != first && i != second) begin
        if (error[i]) begin
          error_dropped++;
        end else if (reset) begin
          reset_cleared_holds++;
        end else begin
          kept++;
          model_held = 1'b1;
          model_held_queue = queue[i];
          model_held_addr = addr[i];
          model_held_beside_error = error_issued;
        end
      end
    end
    if (kept > READ_HELD) $fatal(1, "chase unit: the cases leave %0d reads for the held entry", kept);

    // this cycle's writes reach the copy last: they are seen only by reads issued after it
    for (int k = 0; k < 2; k++) begin
      if (write_valid[k]) begin
        shadow[write_addr[k]] = write_data[k];
        written[write_addr[k]] = 1'b1;
      end
    end
  endtask

  // Payloads stay X while their valid is low, so that nothing may depend on them.
  task automatic idle_inputs();
    read_valid = '0;
    read_queue = 'x;
    read_addr = 'x;
    read_error = 'x;
    write_valid = '0;
    write_addr = 'x;
    write_data = 'x;
  endtask

  task automatic next_cycle();
    model_cycle();
    @(negedge clk);
    cycle_in++;
    idle_inputs();
  endtask

  task automatic idle(int count);
    repeat (count) next_cycle();
  endtask

  // The chase unit ORs the data of every waiting write to an address, so two writes of one entry
  // must never wait at the same time.
  task automatic write(int lane, logic [PTR_W-1:0] addr);
    if (written[addr] && cycle_in - last_write[addr] < 8) begin
      $fatal(1, "chase unit: 0x%03h written again after %0d cycles", addr, cycle_in - last_write[addr]);
    end
    values++;
    write_valid[lane] = 1'b1;
    write_addr[lane] = addr;
    write_data[lane] = link_entry(12'(values * 37 + 11), values[0]);
    last_write[addr] = cycle_in;
  endtask

  task automatic read(int lane, int queue, logic [PTR_W-1:0] addr, bit error = 1'b0);
    read_valid[lane] = 1'b1;
    read_queue[lane] = 6'(queue);
    read_addr[lane] = addr;
    read_error[lane] = error;
  endtask

  // a fresh entry on a macro, each in a word of its own
  function automatic logic [PTR_W-1:0] fresh(int macro);
    int word;
    word = next_word[macro];
    if (word > 127) $fatal(1, "chase unit: macro %0d has no unused word", macro);
    next_word[macro]++;
    return pointer(macro, word % 4, word);
  endfunction

  // old entries, landed in their macros before a case begins
  task automatic fill(logic [PTR_W-1:0] addr);
    write(0, addr);
    next_cycle();
  endtask

  // Two reads on one macro: the lower queue goes out and the higher is held. The lane of the
  // held read alternates with the macro.
  function automatic int low_queue(int macro);
    return 1 + macro;
  endfunction

  function automatic int high_queue(int macro);
    return QUEUES - 8 + macro;
  endfunction

  task automatic pair(int macro, logic [PTR_W-1:0] out_addr, logic [PTR_W-1:0] held_addr,
                      bit out_error = 1'b0, bit held_error = 1'b0);
    read(macro % 2, low_queue(macro), out_addr, out_error);
    read(1 - macro % 2, high_queue(macro), held_addr, held_error);
  endtask

  // Held read issues while its write is second in the bank's queue: a collision leaves one
  // write as the head, and the next two writes to the macro both lose to it.
  task automatic held_behind_queued_write(int macro);
    logic [PTR_W-1:0] held_addr, out_addr, first_addr, second_addr, third_addr;
    held_addr = fresh(macro);
    out_addr = fresh(macro);
    first_addr = fresh(macro);
    second_addr = fresh(macro);
    third_addr = fresh(macro);
    fill(held_addr);
    fill(out_addr);
    idle(6);
    write(0, first_addr);
    write(1, second_addr);
    next_cycle();
    write(0, third_addr);
    write(1, held_addr);
    next_cycle();
    pair(macro, out_addr, held_addr);
    idle(8);
  endtask

  // Held read issues at the edge at which its write, the queue's head, lands
  task automatic held_on_queue_head(int macro);
    logic [PTR_W-1:0] held_addr, out_addr, other_addr;
    held_addr = fresh(macro);
    out_addr = fresh(macro);
    other_addr = fresh(macro);
    fill(held_addr);
    fill(out_addr);
    idle(6);
    write(0, other_addr);
    write(1, held_addr);
    next_cycle();
    pair(macro, out_addr, held_addr);
    idle(8);
  endtask

  // Held read issues at the edge at which its write leaves the write stage for the macro
  task automatic held_on_stage_write(int macro);
    logic [PTR_W-1:0] held_addr, out_addr;
    held_addr = fresh(macro);
    out_addr = fresh(macro);
    fill(held_addr);
    fill(out_addr);
    idle(6);
    pair(macro, out_addr, held_addr);
    write(0, held_addr);
    next_cycle();
    idle(8);
  endtask

  // Held read issues while its write loses the macro in the write stage and joins the queue
  task automatic held_on_stage_loser(int macro);
    logic [PTR_W-1:0] held_addr, out_addr, other_addr;
    held_addr = fresh(macro);
    out_addr = fresh(macro);
    other_addr = fresh(macro);
    fill(held_addr);
    fill(out_addr);
    idle(6);
    pair(macro, out_addr, held_addr);
    write(0, other_addr);
    write(1, held_addr);
    next_cycle();
    idle(8);
  endtask

  task automatic reads_after_reset(int macro, logic [PTR_W-1:0] out_addr, logic [PTR_W-1:0] held_addr);
    idle(3);
    after_reset_tag = 1'b1;
    pair(macro, out_addr, held_addr);
    next_cycle();
    next_cycle();
    after_reset_tag = 1'b0;
    idle(4);
  endtask

  // Reset in the cycles after a pair, while the read is held and then issued
  task automatic reset_on_held(int macro, int cycles);
    logic [PTR_W-1:0] held_addr, out_addr;
    held_addr = fresh(macro);
    out_addr = fresh(macro);
    fill(held_addr);
    fill(out_addr);
    idle(6);
    pair(macro, out_addr, held_addr);
    next_cycle();
    reset = 1'b1;
    idle(cycles);
    reset = 1'b0;
    reads_after_reset(macro, out_addr, held_addr);
  endtask

  // Reset in the cycle in which a lone read goes out, so that its data is due after the reset
  task automatic reset_on_issue(int macro, int cycles);
    logic [PTR_W-1:0] held_addr, out_addr;
    held_addr = fresh(macro);
    out_addr = fresh(macro);
    fill(held_addr);
    fill(out_addr);
    idle(6);
    reset = 1'b1;
    read(macro % 2, low_queue(macro), out_addr);
    idle(cycles);
    reset = 1'b0;
    reads_after_reset(macro, out_addr, held_addr);
  endtask

  // Reset in the cycle of a pair, so that the read left over is never held
  task automatic reset_on_pair(int macro, int cycles);
    logic [PTR_W-1:0] held_addr, out_addr;
    held_addr = fresh(macro);
    out_addr = fresh(macro);
    fill(held_addr);
    fill(out_addr);
    idle(6);
    reset = 1'b1;
    pair(macro, out_addr, held_addr);
    idle(cycles);
    reset = 1'b0;
    reads_after_reset(macro, out_addr, held_addr);
  endtask

  // Reads from corrupt data: dropped when they lose their macro, cancelled when they go out
  task automatic corrupt_reads(int macro);
    logic [PTR_W-1:0] held_addr, out_addr, apart_addr;
    held_addr = fresh(macro);
    out_addr = fresh(macro);
    apart_addr = fresh((macro + 3) % LINK_MACROS);
    fill(held_addr);
    fill(out_addr);
    fill(apart_addr);
    idle(6);
    pair(macro, out_addr, held_addr, 1'b0, 1'b1);
    idle(4);
    pair(macro, out_addr, held_addr, 1'b1, 1'b0);
    idle(4);
    pair(macro, out_addr, held_addr, 1'b1, 1'b1);
    idle(4);
    read(macro % 2, low_queue(macro), out_addr, 1'b1);
    read(1 - macro % 2, high_queue(macro), apart_addr, 1'b1);
    idle(4);
    read(macro % 2, low_queue(macro), apart_addr, 1'b0);
    read(1 - macro % 2, high_queue(macro), out_addr, 1'b1);
    idle(4);
  endtask

  // monitor, from the first edge after the opening reset
  function automatic int pending_index(logic [PTR_W-1:0] addr);
    for (int j = 0; j < WRITE_PENDING; j++) begin
      if (pending_valid[j] === 1'b1 && pending_addr[j] === addr) return j;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (cycle_out >= 1) begin
      // reads issued: during a reset only the predicted ones may go out
      if ($isunknown(ram_ren)) begin
        fail($sformatf("ram_ren is %b", ram_ren));
      end else if (reset === 1'b1 ? (ram_ren & ~expected_ren[cycle_out]) != '0 : ram_ren !== expected_ren[cycle_out]) begin
        fail($sformatf("macros read %b, expected %b", ram_ren, expected_ren[cycle_out]));
      end
      for (int m = 0; m < LINK_MACROS; m++) begin
        if (ram_ren[m] === 1'b1 && expected_ren[cycle_out][m] && ram_raddr[m] !== expected_raddr[cycle_out][m]) begin
          fail($sformatf("macro %0d read at word %0d, expected %0d", m, ram_raddr[m], expected_raddr[cycle_out][m]));
        end
      end

      if (reset === 1'b1 && u_chase.held_valid === 1'b1) resets_on_held++;
      if (reset === 1'b1 && |ram_ren) resets_on_issue++;

      // reads that go out now: is their entry still waiting to be written?
      for (int r = 0; r < expected_count[cycle_out + 1]; r++) begin
        int j;
        j = pending_index(expected[cycle_out + 1][r].addr);
        expected[cycle_out + 1][r].pending_at_issue = j >= 0;
        expected[cycle_out + 1][r].from_stage = j >= 0 && j < 2;
      end

      // chase data
      for (int p = 0; p < 2; p++) begin
        if (arrive_valid[p] === 1'b1) begin
          int found;
          found = -1;
          for (int r = 0; r < expected_count[cycle_out]; r++) begin
            if (!expected[cycle_out][r].seen && expected[cycle_out][r].queue == arrive_queue[p]) found = r;
          end
          if (found < 0) begin
            fail($sformatf("slot %0d brings chase data for queue %0d at 0x%03h that no read asked for now",
                           p, arrive_queue[p], arrive_addr[p]));
          end else begin
            arrival_t data;
            data = expected[cycle_out][found];
            expected[cycle_out][found].seen = 1'b1;
            arrivals++;
            if (arrive_addr[p] !== data.addr || arrive_ptr[p] !== data.entry[PTR_W-1:0]
                || arrive_eop[p] !== data.entry[PTR_W] || arrive_error[p] !== ^data.entry[PTR_W+1:0]
                || arrive_select[p] !== QUEUES'(1) << data.queue) begin
              fail($sformatf("queue %0d%s read of 0x%03h brings 0x%03h eop %b error %b at 0x%03h, expected 0x%03h eop %b error %b",
                             data.queue, data.held ? " held" : "", data.addr, arrive_ptr[p], arrive_eop[p],
                             arrive_error[p], arrive_addr[p], data.entry[PTR_W-1:0], data.entry[PTR_W],
                             ^data.entry[PTR_W+1:0]));
            end else begin
              if (data.held && data.pending_at_issue) begin
                if (pending_index(data.addr) >= 0) held_queued++;
                else if (data.from_stage) held_stage_landing++;
                else held_head_landing++;
              end
              if (!data.held && data.pending_at_issue) lane_hits++;
              if (data.held && data.beside_error) held_beside_error++;
              if (data.after_reset) after_reset_arrivals++;
            end
          end
        end else if (arrive_valid[p] !== 1'b0) begin
          fail($sformatf("arrive_valid[%0d] is %b", p, arrive_valid[p]));
        end
      end
      // data due in a reset cycle may be dropped
      for (int r = 0; r < expected_count[cycle_out]; r++) begin
        if (!expected[cycle_out][r].seen && reset !== 1'b1) begin
          fail($sformatf("no chase data for queue %0d's read of 0x%03h", expected[cycle_out][r].queue,
                         expected[cycle_out][r].addr));
        end
      end
    end
    cycle_out++;
  end

  initial begin
    #(1.12 * (MAX_CYCLES + 10));
    $error("chase unit: watchdog after %0d cycles", MAX_CYCLES + 10);
    $finish;
  end

  task automatic require(string name, int count);
    if (count == 0) fail($sformatf("no %s", name));
  endtask

  initial begin
    for (int m = 0; m < LINK_MACROS; m++) next_word[m] = 0;
    for (int a = 0; a < POOL_CELLS; a++) written[a] = 1'b0;
    model_held = 1'b0;
    model_held_beside_error = 1'b0;
    idle_inputs();
    reset = 1'b1;
    idle(4);
    reset = 1'b0;
    idle(2);

    for (int m = 0; m < LINK_MACROS; m++) begin
      held_behind_queued_write(m);
      held_on_queue_head(m);
      held_on_stage_write(m);
      held_on_stage_loser(m);
    end

    for (int m = 0; m < LINK_MACROS; m += 3) begin
      reset_on_held(m, 1);
      reset_on_held((m + 1) % LINK_MACROS, 3);
      reset_on_issue(m, 1);
      reset_on_issue((m + 2) % LINK_MACROS, 2);
      reset_on_pair(m, 1);
      reset_on_pair((m + 1) % LINK_MACROS, 2);
    end

    for (int m = 0; m < LINK_MACROS; m++) begin
      corrupt_reads(m);
    end
    idle(4);

    $display("chase unit: held reads taking a write still queued after their edge %0d, landing from the queue head %0d, landing from the write stage %0d; lane reads taking a waiting write %0d",
             held_queued, held_head_landing, held_stage_landing, lane_hits);
    $display("chase unit: reset cycles with a held read %0d, with a read going out %0d; reads cut by a reset %0d, leftover reads not held %0d; chase data after a reset %0d",
             resets_on_held, resets_on_issue, reset_cut_reads, reset_cleared_holds, after_reset_arrivals);
    $display("chase unit: reads from corrupt data dropped %0d, cancelled %0d; held reads beside a cancelled read arriving %0d",
             error_dropped, error_cancelled, held_beside_error);
    $display("CHASE UNIT COUNTS cycles %0d arrivals %0d held_queued %0d held_head %0d held_stage %0d reset_held %0d reset_issue %0d reset_cut %0d reset_unheld %0d after_reset %0d dropped %0d cancelled %0d held_beside_error %0d",
             cycle_out, arrivals, held_queued, held_head_landing, held_stage_landing, resets_on_held, resets_on_issue,
             reset_cut_reads, reset_cleared_holds, after_reset_arrivals, error_dropped, error_cancelled, held_beside_error);

    require("held reads taking a write still queued", held_queued);
    require("held reads on a landing queue head", held_head_landing);
    require("held reads on a landing stage write", held_stage_landing);
    require("resets on a held read", resets_on_held);
    require("resets on a read going out", resets_on_issue);
    require("reads cut by a reset", reset_cut_reads);
    require("leftover reads cleared by a reset", reset_cleared_holds);
    require("chase data after a reset", after_reset_arrivals);
    require("dropped reads from corrupt data", error_dropped);
    require("cancelled reads from corrupt data", error_cancelled);
    require("held reads beside a cancelled read", held_beside_error);
    if (failures == 0) begin
      $display("CHASE UNIT PASS");
    end else begin
      $display("CHASE UNIT FAIL: %0d", failures);
    end
    $finish;
  end

endmodule
