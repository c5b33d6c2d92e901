// Verdict

module qpv_verdict
  import qpv_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       side_valid,
  input  logic       side_requested,
  input  logic [2:0] side_reason,
  input  logic       side_malformed,

  input  logic       drop_malformed,

  input  logic       bud_rsp_valid,
  input  logic       bud_rsp_pass,
  input  logic [1:0] bud_rsp_reason,

  output logic [COUNTERS-1:0] count_strobe,
  output logic       verdict_drop
);

  logic verdict_valid;
  logic verdict_requested;
  logic [2:0] verdict_local_reason;
  logic verdict_malformed;
  logic verdict_reply_valid;
  logic verdict_pass;
  logic [1:0] verdict_reply_reason;

  logic [2:0] reason;
  logic malformed_drop;

  // The verdict register takes the reply and drives the egress port register
  if (CYCLE_VERDICT != CYCLE_BUD_RSP + 1 || CYCLE_VERDICT != CYCLE_EGRESS - 1) begin : g_verdict_cycle
    $error("verdict register in cycle %0d does not sit between the reply and the egress", CYCLE_VERDICT);
  end

  // Verdict register, capturing the reply
  always_ff @(posedge clk) begin
    verdict_valid <= side_valid;
    verdict_requested <= side_requested;
    verdict_local_reason <= side_reason;
    verdict_malformed <= side_malformed;
    verdict_reply_valid <= bud_rsp_valid;
    verdict_pass <= bud_rsp_pass;
    verdict_reply_reason <= bud_rsp_reason;
    if (rst) begin
      verdict_valid <= 1'b0;
      verdict_reply_valid <= 1'b0;
    end
  end

  // Combine the lane check with the budget reply
  always_comb begin
    if (!verdict_requested) begin
      reason = verdict_local_reason;
    end else if (verdict_pass) begin
      reason = VERDICT_PASS;
    end else begin
      case (verdict_reply_reason)
        REASON_NO_ROOM: reason = VERDICT_NO_ROOM;
        REASON_NOT_VALIDATED: reason = VERDICT_NOT_VALIDATED;
        default: reason = VERDICT_OVER_BUDGET;
      endcase
    end
  end

  // Drop a Malformed packet when CONTROL asks for it
  assign malformed_drop = drop_malformed && verdict_malformed;

  // Drive the egress decision from the verdict register
  // The verdict register sits in the cycle before the egress port register, the same cycle in which the
  // delay line returns the start beat.
  assign verdict_drop = reason != VERDICT_PASS || malformed_drop;

  // Count strobes
  always_ff @(posedge clk) begin
    count_strobe[COUNT_PACKETS] <= verdict_valid;
    count_strobe[COUNT_PASSED] <= verdict_valid && reason == VERDICT_PASS && !malformed_drop;
    count_strobe[COUNT_TAG_FAIL] <= verdict_valid && reason == VERDICT_TAG_FAIL;
    count_strobe[COUNT_TOO_OLD] <= verdict_valid && reason == VERDICT_TOO_OLD;
    count_strobe[COUNT_OVER_BUDGET] <= verdict_valid && reason == VERDICT_OVER_BUDGET;
    count_strobe[COUNT_NO_ROOM] <= verdict_valid && reason == VERDICT_NO_ROOM;
    count_strobe[COUNT_NOT_VALIDATED] <= verdict_valid && reason == VERDICT_NOT_VALIDATED;
    count_strobe[COUNT_MALFORMED] <= verdict_valid && verdict_malformed;
    if (rst) begin
      count_strobe <= '0;
    end
  end

  // Judge assertions only after the first reset, since a random start is not meaningful before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // Check that a reply comes exactly for each request
  assert property (@(posedge clk) disable iff (rst || !checking)
    verdict_reply_valid == (verdict_valid && verdict_requested));

endmodule
