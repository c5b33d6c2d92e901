// Shared constants

package qpv_pkg;

  // Packet classes
  localparam logic [2:0] CLASS_OTHER = 3'd0;
  localparam logic [2:0] CLASS_INITIAL_TOKEN = 3'd1;
  localparam logic [2:0] CLASS_INITIAL_NO_TOKEN = 3'd2;
  localparam logic [2:0] CLASS_SHORT = 3'd3;
  localparam logic [2:0] CLASS_OTHER_LONG = 3'd4;
  localparam logic [2:0] CLASS_REFLECTION = 3'd5;
  localparam logic [2:0] CLASS_LATER_FRAG = 3'd6;
  localparam logic [2:0] CLASS_MALFORMED = 3'd7;

  // Lane check outcome
  localparam logic [1:0] CHECK_PASS = 2'd0;
  localparam logic [1:0] CHECK_TAG_FAIL = 2'd1;
  localparam logic [1:0] CHECK_TOO_OLD = 2'd2;

  // Budget reply reasons
  localparam logic [1:0] REASON_NONE = 2'd0;
  localparam logic [1:0] REASON_OVER_BUDGET = 2'd1;
  localparam logic [1:0] REASON_NO_ROOM = 2'd2;
  localparam logic [1:0] REASON_NOT_VALIDATED = 2'd3;

  // Drop counters
  localparam int COUNT_PACKETS = 0;
  localparam int COUNT_PASSED = 1;
  localparam int COUNT_TAG_FAIL = 2;
  localparam int COUNT_TOO_OLD = 3;
  localparam int COUNT_OVER_BUDGET = 4;
  localparam int COUNT_NO_ROOM = 5;
  localparam int COUNT_NOT_VALIDATED = 6;
  localparam int COUNT_MALFORMED = 7;
  localparam int COUNTERS = 8;

  // Pipeline cycles, counted from the start beat in the ingress register
  // A lane's result comes up to LANE_WAIT_MAX cycles after CYCLE_LANE_RES when its window waits for late
  // beats, and the top merges every result in CYCLE_MERGE, so the cycles from there on are fixed.
  localparam int CYCLE_DISPATCH = 1;
  localparam int CYCLE_LANE_IN = 3;
  localparam int CYCLE_LANE_RES = 21;
  localparam int LANE_WAIT_MAX = 3;
  localparam int CYCLE_MERGE = 25;
  localparam int CYCLE_BUD_REQ = 26;
  localparam int CYCLE_BUD_RSP = 32;
  localparam int CYCLE_VERDICT = 33;
  localparam int CYCLE_EGRESS = 34;

  // Scan chains per level
  localparam int LANE_CHAINS = 6;
  localparam int BUDGET_CHAINS = 4;
  localparam int TOP_CHAINS = 36;

  // Verdict reasons, as counted and as reported to the testbench
  localparam logic [2:0] VERDICT_PASS = 3'd0;
  localparam logic [2:0] VERDICT_TAG_FAIL = 3'd1;
  localparam logic [2:0] VERDICT_TOO_OLD = 3'd2;
  localparam logic [2:0] VERDICT_OVER_BUDGET = 3'd3;
  localparam logic [2:0] VERDICT_NO_ROOM = 3'd4;
  localparam logic [2:0] VERDICT_NOT_VALIDATED = 3'd5;

  // Packet beat
  typedef struct packed {
    logic valid;
    logic sop;
    logic eop;
    logic [5:0] empty;
    logic [7:0] meta;
    logic [511:0] data;
  } beat_t;

  localparam int BEAT_BITS = 529;

  // Configuration, as held in the shadow registers and the core copies
  typedef struct packed {
    logic [127:0] key0;
    logic [127:0] key1;
    logic [63:0] server_ports;
    logic [127:0] reflect_ports;
    logic [3:0] nonce_len;
    logic [15:0] tick_cycles;
    logic [31:0] lifetime;
    logic [15:0] rate;
    logic [23:0] cap;
    logic [7:0] age;
    logic [31:0] seed;
    logic drop_malformed;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    key0: 128'h0f0e0d0c0b0a09080706050403020100,
    key1: 128'h0,
    server_ports: {16'd0, 16'd0, 16'd0, 16'd443},
    reflect_ports: {16'd17, 16'd19, 16'd11211, 16'd1900, 16'd389, 16'd161, 16'd123, 16'd53},
    nonce_len: 4'd8,
    tick_cycles: 16'd1000,
    lifetime: 32'd30000000,
    rate: 16'd125,
    cap: 24'd65536,
    age: 8'h0d,
    seed: 32'h9e3779b9,
    drop_malformed: 1'b0
  };

  // Time base
  localparam int TICK_CYCLES_MIN = 4;

  // Ring node
  localparam logic [15:0] RING_ID = 16'h5156;
  localparam int NODE_DELAY = 8;
  localparam logic [1:0] RING_OP_READ = 2'b00;
  localparam logic [1:0] RING_OP_WRITE = 2'b01;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h02;
  localparam logic [7:0] ADDR_SENSOR = 8'h03;
  localparam logic [7:0] ADDR_KEY0 = 8'h10;
  localparam logic [7:0] ADDR_KEY1 = 8'h18;
  localparam logic [7:0] ADDR_SERVER_PORT = 8'h20;
  localparam logic [7:0] ADDR_REFLECT_PORT = 8'h28;
  localparam logic [7:0] ADDR_NONCE_LEN = 8'h30;
  localparam logic [7:0] ADDR_TICK_CYCLES = 8'h31;
  localparam logic [7:0] ADDR_LIFETIME = 8'h32;
  localparam logic [7:0] ADDR_RATE = 8'h34;
  localparam logic [7:0] ADDR_CAP = 8'h35;
  localparam logic [7:0] ADDR_AGE = 8'h37;
  localparam logic [7:0] ADDR_SEED = 8'h38;
  localparam logic [7:0] ADDR_CONTROL = 8'h3a;
  localparam logic [7:0] ADDR_COUNTER = 8'h40;
  localparam logic [7:0] ADDR_TABLE_ENTRIES = 8'h50;
  localparam logic [7:0] ADDR_STASH_ENTRIES = 8'h51;

  // Core read selects
  localparam logic [3:0] SELECT_TABLE_ENTRIES = 4'd8;
  localparam logic [3:0] SELECT_STASH_ENTRIES = 4'd9;

  // Delay line
  localparam int DELAY_MACROS = 9;
  localparam int DELAY_ROWS = 64;

endpackage
