// Chase reads of the link RAM
//
// The two dequeue lanes each ask at most one read per cycle, and a read held from the cycle
// before goes ahead of them, then the new reads by queue number, at most one per macro and two
// per cycle. Two reads meet on a macro only in a cycle with two dequeues, which is followed by
// a cycle without any, so one held read is enough and it goes out alone. The data returns in
// the next cycle through the macro, or from the write queue when the entry is still waiting
// there, and its parity is checked on the way into the table.
module link_chase
  import qm_pkg::*;
#(
  parameter int QUEUES = 64
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic [1:0]                   read_valid,
  input  logic [1:0][QB-1:0]           read_queue,
  input  logic [1:0][PTR_W-1:0]        read_addr,
  input  logic [1:0]                   read_error,

  input  logic [WRITE_PENDING-1:0]                  pending_valid,
  input  logic [WRITE_PENDING-1:0][PTR_W-1:0]       pending_addr,
  input  logic [WRITE_PENDING-1:0][LINK_ENTRY_W-1:0] pending_data,

  output logic [LINK_MACROS-1:0]                    ram_ren,
  output logic [LINK_MACROS-1:0][6:0]               ram_raddr,
  input  logic [LINK_MACROS-1:0][63:0]              ram_rdata,

  output logic [1:0]                   arrive_valid,
  output logic [1:0][QB-1:0]           arrive_queue,
  output logic [1:0][QUEUES-1:0]       arrive_select,
  output logic [1:0][PTR_W-1:0]        arrive_addr,
  output logic [1:0][PTR_W-1:0]        arrive_ptr,
  output logic [1:0]                   arrive_eop,
  output logic [1:0]                   arrive_error,

  output logic                         busy
);

  localparam int CANDIDATES = READ_HELD + 2;

  // held read
  logic             held_valid;
  logic [QB-1:0]    held_queue;
  logic [PTR_W-1:0] held_addr;

  // candidates: the held read, then lanes 0 and 1
  logic [CANDIDATES-1:0]            cand_valid;
  logic [CANDIDATES-1:0][QB-1:0]    cand_queue;
  logic [CANDIDATES-1:0][PTR_W-1:0] cand_addr;
  logic [CANDIDATES-1:0]            cand_error;
  logic [CANDIDATES-1:0][2:0]       cand_macro;

  always_comb begin
    cand_valid = {read_valid, held_valid};
    cand_queue = {read_queue, held_queue};
    cand_addr = {read_addr, held_addr};
    cand_error = {read_error, 1'b0};
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_macro[i] = {cand_addr[i][0], cand_addr[i][2:1]};
    end
  end

  // Order between candidates comes from valid bits and queue numbers only, so it settles
  // early. The two lanes never name one queue.
  logic [CANDIDATES-1:0][CANDIDATES-1:0] older;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] ahead;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j == 0) begin
          older[i][j] = i != 0;
        end else if (i == 0) begin
          older[i][j] = 1'b0;
        end else begin
          older[i][j] = cand_queue[j] < cand_queue[i];
        end
        ahead[i][j] = cand_valid[j] & older[i][j];
      end
    end
  end

  // Every candidate is compared with the writes still waiting before the pick, so the pick
  // only selects the result.
  logic [CANDIDATES-1:0]                    cand_hit;
  logic [CANDIDATES-1:0][LINK_ENTRY_W-1:0]  cand_hit_data;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_hit[i] = 1'b0;
      cand_hit_data[i] = '0;
      for (int j = 0; j < WRITE_PENDING; j++) begin
        if (pending_valid[j] && pending_addr[j] == cand_addr[i]) begin
          cand_hit[i] = 1'b1;
          cand_hit_data[i] = cand_hit_data[i] | pending_data[j];
        end
      end
    end
  end

  // first read: the oldest
  logic [CANDIDATES-1:0] first_pick;
  logic                  first_valid;
  logic [QB-1:0]         first_queue;
  logic [PTR_W-1:0]      first_addr;
  logic                  first_error;
  logic                  first_hit;
  logic [LINK_ENTRY_W-1:0] first_hit_data;

  always_comb begin
    first_queue = '0;
    first_addr = '0;
    first_error = 1'b0;
    first_hit = 1'b0;
    first_hit_data = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      first_pick[i] = cand_valid[i] & ~(|ahead[i]);
      if (first_pick[i]) begin
        first_queue = first_queue | cand_queue[i];
        first_addr = first_addr | cand_addr[i];
        first_error = first_error | cand_error[i];
        first_hit = first_hit | cand_hit[i];
        first_hit_data = first_hit_data | cand_hit_data[i];
      end
    end
    first_valid = |first_pick;
  end

  // second read: the oldest of the rest on another macro
  logic [CANDIDATES-1:0] second_eligible;
  logic [CANDIDATES-1:0] second_pick;
  logic                  second_valid;
  logic [QB-1:0]         second_queue;
  logic [PTR_W-1:0]      second_addr;
  logic                  second_error;
  logic                  second_hit;
  logic [LINK_ENTRY_W-1:0] second_hit_data;

  always_comb begin
    second_queue = '0;
    second_addr = '0;
    second_error = 1'b0;
    second_hit = 1'b0;
    second_hit_data = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      second_eligible[i] = cand_valid[i] & ~first_pick[i] & (cand_macro[i] != {first_addr[0], first_addr[2:1]});
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      second_pick[i] = second_eligible[i] & ~(|(second_eligible & older[i]));
      if (second_pick[i]) begin
        second_queue = second_queue | cand_queue[i];
        second_addr = second_addr | cand_addr[i];
        second_error = second_error | cand_error[i];
        second_hit = second_hit | cand_hit[i];
        second_hit_data = second_hit_data | cand_hit_data[i];
      end
    end
    second_valid = |second_pick;
  end

  // the read left over is held; a read from corrupt data is dropped
  logic [CANDIDATES-1:0] keep;
  logic [1:0]            keep_count;
  logic                  held_valid_next;
  logic [QB-1:0]         held_queue_next;
  logic [PTR_W-1:0]      held_addr_next;

  always_comb begin
    keep = cand_valid & ~first_pick & ~second_pick & ~cand_error;
    keep_count = 2'(keep[0]) + 2'(keep[1]) + 2'(keep[2]);
    held_valid_next = |keep;
    held_queue_next = '0;
    held_addr_next = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (keep[i]) begin
        held_queue_next = held_queue_next | cand_queue[i];
        held_addr_next = held_addr_next | cand_addr[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    held_queue <= held_queue_next;
    held_addr <= held_addr_next;
  end

  // macro read ports
  always_comb begin
    for (int m = 0; m < LINK_MACROS; m++) begin
      logic first_here;
      logic second_here;
      first_here = first_valid & ({first_addr[0], first_addr[2:1]} == 3'(m));
      second_here = second_valid & ({second_addr[0], second_addr[2:1]} == 3'(m));
      ram_ren[m] = first_here | second_here;
      ram_raddr[m] = first_here ? first_addr[11:5] : second_addr[11:5];
    end
  end

  // issued reads wait one cycle for their data
  logic [1:0]                          issue_valid;
  logic [1:0][QB-1:0]                  issue_queue;
  logic [1:0][PTR_W-1:0]               issue_addr;
  logic [1:0]                          issue_error;
  logic [1:0]                          issue_hit;
  logic [1:0][LINK_ENTRY_W-1:0]        issue_hit_data;

  assign issue_valid = {second_valid, first_valid};
  assign issue_queue = {second_queue, first_queue};
  assign issue_addr = {second_addr, first_addr};
  assign issue_error = {second_error, first_error};
  assign issue_hit = {second_hit, first_hit};
  assign issue_hit_data = {second_hit_data, first_hit_data};

  logic [1:0]                          slot_valid;
  logic [1:0]                          slot_cancel;
  logic [1:0][QB-1:0]                  slot_queue;
  logic [1:0][QUEUES-1:0]              slot_select;
  logic [1:0][PTR_W-1:0]               slot_addr;
  logic [1:0][31:0]                    slot_place;
  logic [1:0]                          slot_hit;
  logic [1:0][LINK_ENTRY_W-1:0]        slot_hit_data;

  for (genvar p = 0; p < 2; p++) begin : g_slot
    logic [QUEUES-1:0]          select;
    logic [31:0]                place;

    always_comb begin
      for (int q = 0; q < QUEUES; q++) begin
        select[q] = (issue_queue[p] == QB'(q));
      end
      for (int i = 0; i < 32; i++) begin
        place[i] = ({issue_addr[p][0], issue_addr[p][2:1], issue_addr[p][4:3]} == 5'(i));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[p] <= 1'b0;
      end else begin
        slot_valid[p] <= issue_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      slot_cancel[p] <= issue_error[p];
      slot_queue[p] <= issue_queue[p];
      slot_select[p] <= select;
      slot_addr[p] <= issue_addr[p];
      slot_place[p] <= place;
      slot_hit[p] <= issue_hit[p];
      slot_hit_data[p] <= issue_hit_data[p];
    end

    // returned entry: macro and lane select, or the queued write
    logic [LINK_ENTRY_W-1:0] ram_entry;
    logic [LINK_ENTRY_W-1:0] entry;

    always_comb begin
      ram_entry = '0;
      for (int m = 0; m < LINK_MACROS; m++) begin
        for (int l = 0; l < 4; l++) begin
          if (slot_place[p][4*m+l]) begin
            ram_entry = ram_entry | ram_rdata[m][16*l +: 16];
          end
        end
      end
    end

    assign entry = slot_hit[p] ? slot_hit_data[p] : ram_entry;

    assign arrive_valid[p] = slot_valid[p] & ~slot_cancel[p];
    assign arrive_queue[p] = slot_queue[p];
    assign arrive_select[p] = slot_select[p];
    assign arrive_addr[p] = slot_addr[p];
    assign arrive_ptr[p] = entry[PTR_W-1:0];
    assign arrive_eop[p] = entry[PTR_W];
    assign arrive_error[p] = ^entry[PTR_W+1:0];
  end

  assign busy = held_valid | (|slot_valid);

  // invariants
  one_read_kept : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    keep_count <= 2'(READ_HELD));

endmodule
