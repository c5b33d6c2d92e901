// Lane result merge and budget request

module qpv_result_merge
  import qpv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  input  logic [3:0]        dispatch_take,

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

  // Request register to reply register
  localparam int SIDE_STAGES = CYCLE_BUD_RSP - CYCLE_BUD_REQ + 1;

  // Dispatch register to the merge cycle
  localparam int MERGE_STAGES = CYCLE_MERGE - CYCLE_DISPATCH;

  // The latest lane result must be in its capture register by the merge cycle
  if (CYCLE_LANE_RES + LANE_WAIT_MAX + 1 > CYCLE_MERGE) begin : g_merge_too_early
    $error("result merge in cycle %0d comes before the latest lane result is captured", CYCLE_MERGE);
  end

  typedef struct packed {
    logic valid;
    logic requested;
    logic [2:0] reason;
    logic malformed;
  } side_t;

  logic [3:0][2:0] capture_class;
  logic [3:0][1:0] capture_check;
  logic [3:0][127:0] capture_addr;
  logic [3:0][15:0] capture_length;

  logic [MERGE_STAGES-1:0] taken;
  logic [1:0] merge_lane;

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

  // Hold each lane's result until its merge
  // A lane answers 0 to LANE_WAIT_MAX cycles late, after its window waited for late beats, so results of
  // different lanes may arrive together or out of order. Each waits in its own register.
  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    logic capture_clk;

    qpv_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (lane_res_valid[lane]),
      .test_mode (test_mode),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_class[lane] <= lane_res_class[lane];
      capture_check[lane] <= lane_res_check[lane];
      capture_addr[lane] <= lane_res_addr[lane];
      capture_length[lane] <= lane_res_length[lane];
    end
  end

  // Delay each taken start beat to its merge cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
    end else begin
      taken <= {taken[MERGE_STAGES-2:0], |dispatch_take};
    end
  end

  // Follow the dispatch order of the lanes
  // The dispatch deals taken packets to the lanes in turn from lane 0 after a core reset, so the merge
  // takes them back in the same turn.
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_lane <= 2'd0;
    end else if (taken[MERGE_STAGES-1]) begin
      merge_lane <= merge_lane + 2'd1;
    end
  end

  // Merge the lane whose packet is due
  always_comb begin
    merged_valid = taken[MERGE_STAGES-1];
    merged_class = capture_class[merge_lane];
    merged_check = capture_check[merge_lane];
    merged_addr = capture_addr[merge_lane];
    merged_length = capture_length[merge_lane];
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

  // Track the results held for the checks below
  logic [3:0] held;
  logic [3:0] merge_now;

  assign merge_now = {3'd0, merged_valid} << merge_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 4'b0000;
    end else begin
      held <= (held & ~merge_now) | lane_res_valid;
    end
  end

  // Check that every merge finds its lane's result held
  assert property (@(posedge clk) disable iff (rst || !checking) merged_valid |-> held[merge_lane]);

  // Check that a held result is merged before its lane answers again
  assert property (@(posedge clk) disable iff (rst || !checking) (lane_res_valid & held & ~merge_now) == 4'b0000);

  // Check that the dispatch takes its lanes in turn, as the merge assumes
  logic [1:0] dispatch_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_lane <= 2'd0;
    end else if (|dispatch_take) begin
      dispatch_lane <= dispatch_lane + 2'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checking)
    dispatch_take == 4'b0000 || dispatch_take == 4'b0001 << dispatch_lane);

endmodule
