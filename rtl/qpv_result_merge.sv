// Lane result merge and budget request

module qpv_result_merge
  import qpv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [3:0]        lane_res_valid,
  input  logic [3:0][2:0]   lane_res_class,
  input  logic [3:0][1:0]   lane_res_check,
  input  logic [3:0][127:0] lane_res_addr,
  input  logic [3:0][15:0]  lane_res_length,

  output logic              bud_req_valid,
  output logic [127:0]      bud_req_addr,
  output logic [15:0]       bud_req_length,
  output logic              bud_req_insert,
  output logic              bud_req_need_valid,
  output logic              bud_req_set_valid,

  output logic              side_valid,
  output logic              side_requested,
  output logic [2:0]        side_reason,
  output logic              side_malformed
);

  // Request register to reply register, cycles 23 to 29
  localparam int SIDE_STAGES = CYCLE_BUD_RSP - CYCLE_BUD_REQ + 1;

  typedef struct packed {
    logic valid;
    logic requested;
    logic [2:0] reason;
    logic malformed;
  } side_t;

  logic [3:0] capture_valid;
  logic [3:0][2:0] capture_class;
  logic [3:0][1:0] capture_check;
  logic [3:0][127:0] capture_addr;
  logic [3:0][15:0] capture_length;

  logic merged_valid;
  logic [2:0] merged_class;
  logic [1:0] merged_check;
  logic [127:0] merged_addr;
  logic [15:0] merged_length;

  logic request;
  logic insert;
  logic need_valid;
  logic set_valid;
  logic [2:0] local_reason;

  side_t side [SIDE_STAGES];

  // Capture each lane's result
  always_ff @(posedge clk) begin
    capture_valid <= lane_res_valid;
    capture_class <= lane_res_class;
    capture_check <= lane_res_check;
    capture_addr <= lane_res_addr;
    capture_length <= lane_res_length;
    if (rst) begin
      capture_valid <= 4'b0000;
    end
  end

  // Merge the lanes, at most one of which is valid
  always_comb begin
    merged_valid = |capture_valid;
    merged_class = '0;
    merged_check = '0;
    merged_addr = '0;
    merged_length = '0;
    for (int lane = 0; lane < 4; lane++) begin
      merged_class |= capture_valid[lane] ? capture_class[lane] : 3'd0;
      merged_check |= capture_valid[lane] ? capture_check[lane] : 2'd0;
      merged_addr |= capture_valid[lane] ? capture_addr[lane] : 128'd0;
      merged_length |= capture_valid[lane] ? capture_length[lane] : 16'd0;
    end
  end

  // Build the request from the class and the lane check
  always_comb begin
    request = 1'b0;
    insert = 1'b0;
    need_valid = 1'b0;
    set_valid = 1'b0;
    local_reason = VERDICT_PASS;
    case (merged_class)
      CLASS_INITIAL_TOKEN: begin
        if (merged_check == CHECK_PASS) begin
          request = 1'b1;
          insert = 1'b1;
          set_valid = 1'b1;
        end else if (merged_check == CHECK_TOO_OLD) begin
          local_reason = VERDICT_TOO_OLD;
        end else begin
          local_reason = VERDICT_TAG_FAIL;
        end
      end
      CLASS_SHORT: begin
        if (merged_check == CHECK_PASS) begin
          request = 1'b1;
          need_valid = 1'b1;
        end else if (merged_check == CHECK_TOO_OLD) begin
          local_reason = VERDICT_TOO_OLD;
        end else begin
          local_reason = VERDICT_TAG_FAIL;
        end
      end
      CLASS_INITIAL_NO_TOKEN, CLASS_REFLECTION: begin
        request = 1'b1;
        insert = 1'b1;
      end
      CLASS_OTHER_LONG: begin
        request = 1'b1;
        need_valid = 1'b1;
      end
      CLASS_LATER_FRAG: begin
        request = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Budget request register
  always_ff @(posedge clk) begin
    bud_req_valid <= merged_valid && request;
    bud_req_addr <= merged_addr;
    bud_req_length <= merged_length;
    bud_req_insert <= insert;
    bud_req_need_valid <= need_valid;
    bud_req_set_valid <= set_valid;
    if (rst) begin
      bud_req_valid <= 1'b0;
    end
  end

  // Carry the local outcome alongside the budget
  always_ff @(posedge clk) begin
    side[0] <= '{
      valid: merged_valid,
      requested: request,
      reason: local_reason,
      malformed: merged_class == CLASS_MALFORMED
    };
    for (int stage = 1; stage < SIDE_STAGES; stage++) begin
      side[stage] <= side[stage-1];
    end
    if (rst) begin
      for (int stage = 0; stage < SIDE_STAGES; stage++) begin
        side[stage].valid <= 1'b0;
      end
    end
  end

  assign side_valid = side[SIDE_STAGES-1].valid;
  assign side_requested = side[SIDE_STAGES-1].requested;
  assign side_reason = side[SIDE_STAGES-1].reason;
  assign side_malformed = side[SIDE_STAGES-1].malformed;

  // Judge assertions only after the first reset, since a random start is not meaningful before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // Check that the lanes never answer together
  assert property (@(posedge clk) disable iff (rst || !checking) $onehot0(capture_valid));

endmodule
