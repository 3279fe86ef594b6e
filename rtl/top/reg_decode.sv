// Register map of the clk side
//
// One access at a time comes from the register port. Counter reads go to the partition's
// counter unit and wait for its forced flush; partition registers go out on the partition's
// register port and wait for its answer; every other address answers at once. Reading the low
// half of a counter keeps the high half in a snapshot that the high-half address returns. The
// map runs on a clock that stops between accesses.
module reg_decode
  import qm_pkg::*;
#(
  parameter int QUEUES = 64
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   access_valid,
  input  logic                   access_we,
  input  logic [15:0]            access_addr,
  input  logic [31:0]            access_wdata,
  output logic                   access_done,
  output logic [31:0]            access_rdata,

  output logic [PIPES-1:0]       count_read_valid,
  output logic                   count_read_drop,
  output logic [QB-1:0]          count_read_queue,
  input  logic [PIPES-1:0]       count_read_done,
  input  logic [PIPES-1:0][63:0] count_read_word,

  output logic [PIPES-1:0]       cfg_valid,
  output logic                   cfg_we,
  output logic [2:0]             cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [PIPES-1:0]       cfg_rvalid,
  input  logic [PIPES-1:0][31:0] cfg_rdata
);

  // address fields
  logic          is_counter;
  logic          is_part_reg;
  logic [1:0]    counter_part;
  logic [QB-1:0] counter_queue;
  logic          counter_exists;
  logic          counter_high;
  logic [1:0]    reg_part;

  assign is_counter = access_addr[15:14] == 2'b00 && access_addr[10:7] == 4'b0000;
  assign is_part_reg = access_addr[15:12] == 4'h4;
  assign counter_part = access_addr[13:12];
  assign counter_queue = access_addr[6:1];
  assign counter_high = access_addr[0];
  assign counter_exists = 32'(counter_queue) < QUEUES;
  assign reg_part = access_addr[9:8];

  typedef enum logic [1:0] {
    IDLE,
    COUNTER,
    PARTITION
  } decode_state_t;

  decode_state_t state;
  logic [1:0]    wait_part;
  logic          wait_write;
  logic [31:0]   snapshot;
  logic          decode_enable;
  logic          decode_clk;

  // map clock
  assign decode_enable = reset | access_valid | (state != IDLE) | access_done | (|count_read_valid) | (|cfg_valid);

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (reset) begin
      state <= IDLE;
      access_done <= 1'b0;
      count_read_valid <= '0;
      cfg_valid <= '0;
      snapshot <= '0;
    end else begin
      access_done <= 1'b0;
      count_read_valid <= '0;
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (access_valid) begin
            if (is_part_reg) begin
              cfg_valid[reg_part] <= 1'b1;
              state <= PARTITION;
            end else if (is_counter && !access_we && counter_exists && !counter_high) begin
              count_read_valid[counter_part] <= 1'b1;
              state <= COUNTER;
            end else begin
              access_done <= 1'b1;
              if (is_counter && !access_we && !counter_exists && !counter_high) begin
                snapshot <= '0;
              end
            end
          end
        end
        COUNTER: begin
          if (count_read_done[wait_part]) begin
            access_done <= 1'b1;
            snapshot <= count_read_word[wait_part][63:32];
            state <= IDLE;
          end
        end
        default: begin
          if (cfg_rvalid[wait_part]) begin
            access_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge decode_clk) begin
    if (state == IDLE && access_valid) begin
      wait_part <= is_part_reg ? reg_part : counter_part;
      wait_write <= access_we;
      count_read_drop <= access_addr[11];
      count_read_queue <= counter_queue;
      cfg_we <= access_we;
      cfg_addr <= access_addr[2:0];
      cfg_wdata <= access_wdata;
    end
  end

  // read data
  always_ff @(posedge decode_clk) begin
    if (state == IDLE && access_valid) begin
      access_rdata <= (is_counter && !access_we && counter_exists && counter_high) ? snapshot : '0;
    end else if (state == COUNTER && count_read_done[wait_part]) begin
      access_rdata <= count_read_word[wait_part][31:0];
    end else if (state == PARTITION && cfg_rvalid[wait_part]) begin
      access_rdata <= wait_write ? '0 : cfg_rdata[wait_part];
    end
  end

  one_access_at_a_time : assert property (@(posedge clk) disable iff (reset !== 1'b0) access_valid |-> state == IDLE);

endmodule
