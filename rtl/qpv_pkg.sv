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
  localparam int CYCLE_LANE_IN = 3;
  localparam int CYCLE_LANE_RES = 21;
  localparam int CYCLE_BUD_REQ = 23;
  localparam int CYCLE_BUD_RSP = 29;
  localparam int CYCLE_EGRESS = 34;

  // Scan chains per level
  localparam int LANE_CHAINS = 6;
  localparam int BUDGET_CHAINS = 4;
  localparam int TOP_CHAINS = 36;

endpackage
