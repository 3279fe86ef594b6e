// Shared sizes of Beid-QM
package qm_pkg;

  localparam int QB = 6;

  // Queues per partition: 48 comes nearest the planned partition size. The partitions are
  // hardened at this count and instantiated without a parameter override, so a build for another
  // count defines QM_QUEUES for every file.
`ifdef QM_QUEUES
  localparam int QUEUES_DEFAULT = `QM_QUEUES;
`else
  localparam int QUEUES_DEFAULT = 48;
`endif
  localparam int PTR_W = 12;
  localparam int POOL_CELLS = 4096;
  localparam int LEN_W = 13;
  localparam int BYTES_W = 9;
  localparam int LINK_DELAY = 4;
  localparam int PIPES = 4;

  localparam int DELTA_PKTS_W = 4;
  localparam int DELTA_BYTES_W = 12;

  localparam int COUNT_PKTS_W = 24;
  localparam int COUNT_BYTES_W = 40;

  localparam int FREE_PER_PARITY = 4;
  localparam int DEQ_BUFFER_ENTRIES = 3;
  localparam int GATE_HOLD_CYCLES = 15;
  localparam int COUNTER_WORDS = 64;

  localparam int QUEUE_LIMIT_RESET = 1024;
  localparam int RESERVE_RESET = 256;

  localparam int LINK_MACROS = 8;
  localparam int LINK_ENTRY_W = 16;
  localparam int WRITE_QUEUE_DEPTH = 2;
  localparam int WRITE_PENDING = 2 + 2 * WRITE_QUEUE_DEPTH;
  localparam int READ_HELD = 1;

endpackage
