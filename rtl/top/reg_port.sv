// Register port crossing from cfg_clk into clk
//
// The cfg_clk side registers the port, holds address, data and direction stable and raises a
// request level that crosses through a synchronizer; the clk side takes the held fields once it
// sees the request, runs the access and raises an acknowledge level that crosses back together
// with the held read data. The clk side abandons an access whose request falls before its
// acknowledge, and the cfg_clk side raises a new request only while it sees the acknowledge low,
// which covers a reset of either side alone. The clk side's access registers run on a clock that
// stops while no request is seen and no access is under way; the synchronizer sees every edge.
module reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        access_enable,
  output logic        access_valid,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // port registers (cfg_clk)
  logic        port_req;
  logic        port_we;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  // A request is taken from these registers only after reg_req was high at the edge that loaded them.
  always_ff @(posedge cfg_clk) begin
    if (reg_req) begin
      port_we <= reg_we;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // request side (cfg_clk)
  logic        cross_req;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        start;
  logic [31:0] hold_rdata;

  assign start = port_req & ~cross_req & ~reg_ack & ~ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        cross_req <= 1'b1;
      end else if (cross_req & ack_seen) begin
        cross_req <= 1'b0;
      end
      if (cross_req & ack_seen) begin
        reg_ack <= 1'b1;
      end else if (~port_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      hold_we <= port_we;
      hold_addr <= port_addr;
      hold_wdata <= port_wdata;
    end
  end

  // The read data crosses as a held word: it is stable from before the acknowledge rises
  // until the request has fallen.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      reg_rdata <= '0;
    end else if (cross_req & ack_seen) begin
      reg_rdata <= hold_rdata;
    end
  end

  // synchronizers
  logic cross_ack;
  logic req_seen;

  sync_bit #(
    .STAGES (2)
  ) u_ack_sync (
    .clk (cfg_clk),
    .d   (cross_ack),
    .q   (ack_seen)
  );

  sync_bit #(
    .STAGES (2)
  ) u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_seen)
  );

  // access side (clk)
  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKED
  } access_state_t;

  access_state_t state;
  logic          abandoned;
  logic          access_clock_enable;
  logic          access_clk;

  assign access_clock_enable = reset | req_seen | (state != IDLE) | access_valid;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (reset) begin
      state <= IDLE;
      access_valid <= 1'b0;
      abandoned <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (req_seen & access_enable) begin
            access_valid <= 1'b1;
            abandoned <= 1'b0;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (~req_seen) begin
            abandoned <= 1'b1;
          end
          if (access_done) begin
            if (abandoned | ~req_seen) begin
              state <= IDLE;
            end else begin
              cross_ack <= 1'b1;
              state <= ACKED;
            end
          end
        end
        default: begin
          if (~req_seen) begin
            cross_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge access_clk) begin
    if (state == IDLE && req_seen && access_enable) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // Left without reset, so that a clk reset cannot change the word under a rising acknowledge.
  always_ff @(posedge access_clk) begin
    if (state == BUSY && access_done && !abandoned && req_seen) begin
      hold_rdata <= access_rdata;
    end
  end

  done_only_when_busy : assert property (@(posedge clk) disable iff (reset !== 1'b0) access_done |-> state == BUSY);

endmodule
