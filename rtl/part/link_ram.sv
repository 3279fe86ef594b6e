// Link RAM: eight register files, four 16-bit entries to a word, with a write queue per bank
//
// Link writes from the table are registered, then each goes to its macro unless the bank's
// queued head or the other write takes that macro in the same cycle; the loser waits in the
// bank's write queue. Every write still waiting, including those that reach the macro at this
// edge, is shown to the chase reads, which take its data instead of the macro's.
module link_ram
  import qm_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,

  input  logic [1:0]                                 write_valid,
  input  logic [1:0][PTR_W-1:0]                      write_addr,
  input  logic [1:0][LINK_ENTRY_W-1:0]               write_data,

  input  logic [LINK_MACROS-1:0]                     ram_ren,
  input  logic [LINK_MACROS-1:0][6:0]                ram_raddr,
  output logic [LINK_MACROS-1:0][63:0]               ram_rdata,

  output logic [WRITE_PENDING-1:0]                   pending_valid,
  output logic [WRITE_PENDING-1:0][PTR_W-1:0]        pending_addr,
  output logic [WRITE_PENDING-1:0][LINK_ENTRY_W-1:0] pending_data,

  output logic                                       busy
);

  // write stage
  logic [1:0]                   stage_valid;
  logic [1:0][PTR_W-1:0]        stage_addr;
  logic [1:0][LINK_ENTRY_W-1:0] stage_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_addr <= write_addr;
    stage_data <= write_data;
  end

  // write queues, head at entry 0
  logic [1:0][WRITE_QUEUE_DEPTH-1:0]                   queue_valid;
  logic [1:0][WRITE_QUEUE_DEPTH-1:0][PTR_W-1:0]        queue_addr;
  logic [1:0][WRITE_QUEUE_DEPTH-1:0][LINK_ENTRY_W-1:0] queue_data;

  logic [1:0][1:0] stage_issue;
  logic [1:0][WRITE_QUEUE_DEPTH-1:0]                   queue_valid_next;
  logic [1:0][WRITE_QUEUE_DEPTH-1:0][PTR_W-1:0]        queue_addr_next;
  logic [1:0][WRITE_QUEUE_DEPTH-1:0][LINK_ENTRY_W-1:0] queue_data_next;
  logic [1:0] queue_overflow;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [1:0] in_bank;
    logic [1:0] head_conflict;
    logic       stage_conflict;
    logic [2:0] count;
    logic [WRITE_QUEUE_DEPTH-1:0]                   merged_valid;
    logic [WRITE_QUEUE_DEPTH-1:0][PTR_W-1:0]        merged_addr;
    logic [WRITE_QUEUE_DEPTH-1:0][LINK_ENTRY_W-1:0] merged_data;

    assign in_bank[0] = stage_valid[0] & (stage_addr[0][0] == 1'(b));
    assign in_bank[1] = stage_valid[1] & (stage_addr[1][0] == 1'(b));
    assign head_conflict[0] = queue_valid[b][0] & (queue_addr[b][0][2:1] == stage_addr[0][2:1]);
    assign head_conflict[1] = queue_valid[b][0] & (queue_addr[b][0][2:1] == stage_addr[1][2:1]);
    assign stage_issue[b][0] = in_bank[0] & ~head_conflict[0];
    assign stage_conflict = stage_issue[b][0] & (stage_addr[0][2:1] == stage_addr[1][2:1]);
    assign stage_issue[b][1] = in_bank[1] & ~head_conflict[1] & ~stage_conflict;

    // the head always issues; writes that lost join behind the rest
    always_comb begin
      count = '0;
      merged_valid = '0;
      merged_addr = '0;
      merged_data = '0;
      for (int i = 1; i < WRITE_QUEUE_DEPTH; i++) begin
        merged_valid[i-1] = queue_valid[b][i];
        merged_addr[i-1] = queue_addr[b][i];
        merged_data[i-1] = queue_data[b][i];
      end
      for (int i = 1; i < WRITE_QUEUE_DEPTH; i++) begin
        count = count + 3'(queue_valid[b][i]);
      end
      for (int w = 0; w < 2; w++) begin
        if (in_bank[w] && !stage_issue[b][w]) begin
          if (count < 3'(WRITE_QUEUE_DEPTH)) begin
            merged_valid[count[1:0]] = 1'b1;
            merged_addr[count[1:0]] = stage_addr[w];
            merged_data[count[1:0]] = stage_data[w];
          end
          count = count + 3'd1;
        end
      end
      queue_valid_next[b] = merged_valid;
      queue_addr_next[b] = merged_addr;
      queue_data_next[b] = merged_data;
      queue_overflow[b] = count > 3'(WRITE_QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_addr <= queue_addr_next;
    queue_data <= queue_data_next;
  end

  // macros
  for (genvar m = 0; m < LINK_MACROS; m++) begin : g_macro
    localparam int BANK = m / 4;
    localparam int SLOT = m % 4;

    logic                    head_here;
    logic [1:0]              stage_here;
    logic                    wen;
    logic [PTR_W-1:3]        waddr;
    logic [LINK_ENTRY_W-1:0] wentry;
    logic [63:0]             wdata;
    logic [63:0]             wmask;

    assign head_here = queue_valid[BANK][0] & (queue_addr[BANK][0][2:1] == 2'(SLOT));
    assign stage_here[0] = stage_issue[BANK][0] & (stage_addr[0][2:1] == 2'(SLOT));
    assign stage_here[1] = stage_issue[BANK][1] & (stage_addr[1][2:1] == 2'(SLOT));
    assign wen = head_here | (|stage_here);
    assign waddr = head_here ? queue_addr[BANK][0][PTR_W-1:3] : (stage_here[0] ? stage_addr[0][PTR_W-1:3] : stage_addr[1][PTR_W-1:3]);
    assign wentry = head_here ? queue_data[BANK][0] : (stage_here[0] ? stage_data[0] : stage_data[1]);
    assign wdata = {4{wentry}};
    assign wmask = 64'hFFFF << (16 * waddr[4:3]);

    ram_1r1w_128x64 u_ram (
      .clk   (clk),
      .ren   (ram_ren[m]),
      .raddr (ram_raddr[m]),
      .rdata (ram_rdata[m]),
      .wen   (wen),
      .waddr (waddr[11:5]),
      .wdata (wdata),
      .wmask (wmask)
    );
  end

  // writes not yet in a macro before this edge
  always_comb begin
    pending_valid[1:0] = stage_valid;
    pending_addr[1:0] = stage_addr;
    pending_data[1:0] = stage_data;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < WRITE_QUEUE_DEPTH; i++) begin
        pending_valid[2+b*WRITE_QUEUE_DEPTH+i] = queue_valid[b][i];
        pending_addr[2+b*WRITE_QUEUE_DEPTH+i] = queue_addr[b][i];
        pending_data[2+b*WRITE_QUEUE_DEPTH+i] = queue_data[b][i];
      end
    end
  end

  assign busy = (|stage_valid) | (|queue_valid);

  // invariants
  write_queue_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(|queue_overflow));

endmodule
