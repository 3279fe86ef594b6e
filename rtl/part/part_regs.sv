// Partition registers: limits, parity error status and injection, held, peak held and lost cells
module part_regs
  import qm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  cfg_valid,
  input  logic                  cfg_we,
  input  logic [2:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [31:0]           cfg_rdata,

  output logic [LEN_W-1:0]      queue_limit,
  output logic [LEN_W-1:0]      reserve,
  output logic                  inject_arm,
  input  logic                  inject_pending,
  input  logic [LEN_W-1:0]      held_cells,

  input  logic [1:0]            error_count,
  input  logic [PTR_W-1:0]      error_ptr,
  input  logic [1:0][LEN_W-1:0] cut_lost,
  input  logic [1:0]            discard_lost,
  input  logic [1:0]            fill_lost,

  output logic                  busy
);

  localparam logic [2:0] QUEUE_LIMIT = 3'd0;
  localparam logic [2:0] RESERVE = 3'd1;
  localparam logic [2:0] HELD_CELLS = 3'd2;
  localparam logic [2:0] PARITY_ERRORS = 3'd3;
  localparam logic [2:0] PARITY_STATUS = 3'd4;
  localparam logic [2:0] PARITY_INJECT = 3'd5;
  localparam logic [2:0] LOST_CELLS = 3'd6;
  localparam logic [2:0] PEAK_HELD_CELLS = 3'd7;

  logic write;
  logic wdata_unused;

  assign wdata_unused = ^cfg_wdata[31:LEN_W];

  assign write = cfg_valid & cfg_we;
  assign inject_arm = write & (cfg_addr == PARITY_INJECT) & cfg_wdata[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_limit <= LEN_W'(QUEUE_LIMIT_RESET);
      reserve <= LEN_W'(RESERVE_RESET);
    end else begin
      if (write && cfg_addr == QUEUE_LIMIT) begin
        queue_limit <= cfg_wdata[LEN_W-1:0];
      end
      if (write && cfg_addr == RESERVE) begin
        reserve <= cfg_wdata[LEN_W-1:0];
      end
    end
  end

  // error and loss events, registered before they are added
  logic [1:0]            event_errors;
  logic [PTR_W-1:0]      event_ptr;
  logic [1:0][LEN_W-1:0] event_cut;
  logic [1:0]            event_discard;
  logic [1:0]            event_fill;
  logic                  event_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_errors <= '0;
      event_cut <= '0;
      event_discard <= '0;
      event_fill <= '0;
      event_valid <= 1'b0;
    end else begin
      event_errors <= error_count;
      event_cut <= cut_lost;
      event_discard <= discard_lost;
      event_fill <= fill_lost;
      event_valid <= (|error_count) | (|discard_lost);
    end
  end

  always_ff @(posedge clk) begin
    event_ptr <= error_ptr;
  end

  logic [15:0]      parity_errors;
  logic             status_valid;
  logic [PTR_W-1:0] status_ptr;
  logic [LEN_W-1:0] lost_cells;
  logic [16:0]      errors_sum;

  assign errors_sum = {1'b0, parity_errors} + 17'(event_errors);

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_errors <= '0;
      status_valid <= 1'b0;
      status_ptr <= '0;
      lost_cells <= '0;
    end else begin
      parity_errors <= errors_sum[16] ? 16'hFFFF : errors_sum[15:0];
      lost_cells <= lost_cells + event_cut[0] + event_cut[1] + LEN_W'(event_discard) + LEN_W'(event_fill);
      if (write && cfg_addr == PARITY_STATUS) begin
        status_valid <= 1'b0;
        status_ptr <= '0;
      end else if (!status_valid && event_errors != 2'd0) begin
        status_valid <= 1'b1;
        status_ptr <= event_ptr;
      end
    end
  end

  // peak held cells
  // A write loads the held count of its own cycle, and a larger count one cycle later
  // still raises it, so a read never returns less than HELD_CELLS read before it.
  logic [LEN_W-1:0] peak_held_cells;

  always_ff @(posedge clk) begin
    if (reset) begin
      peak_held_cells <= '0;
    end else if ((write && cfg_addr == PEAK_HELD_CELLS) || held_cells > peak_held_cells) begin
      peak_held_cells <= held_cells;
    end
  end

  // read: one stage for the data, one for the port
  logic        read_valid;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      read_valid <= cfg_valid;
      cfg_rvalid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= '0;
    if (!cfg_we) begin
      case (cfg_addr)
        QUEUE_LIMIT:   read_data <= 32'(queue_limit);
        RESERVE:       read_data <= 32'(reserve);
        HELD_CELLS:    read_data <= 32'(held_cells);
        PARITY_ERRORS: read_data <= 32'(parity_errors);
        PARITY_STATUS: read_data <= {status_valid, 19'd0, status_ptr};
        PARITY_INJECT: read_data <= 32'(inject_pending);
        LOST_CELLS:    read_data <= 32'(lost_cells);
        PEAK_HELD_CELLS: read_data <= 32'(peak_held_cells);
        default:       read_data <= '0;
      endcase
    end
    cfg_rdata <= read_data;
  end

  assign busy = read_valid | cfg_rvalid | event_valid;

endmodule
