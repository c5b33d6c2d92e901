// Tag compare and result register

module qpv_lane_result
  import qpv_pkg::*;
#(
  parameter int UNITS = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,
  input  logic [31:0]             now,
  input  logic [31:0]             lifetime,
  input  logic [UNITS-1:0]        last_round,
  input  logic [UNITS-1:0][5:0]   last_pick,
  input  logic [UNITS-1:0][63:0]  fold_mix,
  input  logic [UNITS-1:0][63:0]  fold_sum,
  input  logic [UNITS-1:0][2:0]   packet_class,
  input  logic [UNITS-1:0][1:0]   packet_kind,
  input  logic [UNITS-1:0]        packet_forced_fail,
  input  logic [UNITS-1:0][63:0]  packet_tag,
  input  logic [UNITS-1:0][31:0]  packet_issue,
  input  logic [UNITS-1:0][127:0] packet_addr,
  input  logic [UNITS-1:0][15:0]  packet_length,
  output logic                    res_valid,
  output logic [2:0]              res_class,
  output logic [1:0]              res_check,
  output logic [127:0]            res_addr,
  output logic [15:0]             res_length
);

  localparam logic [1:0] KIND_TOKEN = 2'd1;
  localparam logic [1:0] KIND_SHORT = 2'd2;

  // Take the unit in its last round
  logic [63:0]  mix_any;
  logic [63:0]  sum_any;
  logic [2:0]   class_any;
  logic [1:0]   kind_any;
  logic         forced_fail_any;
  logic [63:0]  tag_any;
  logic [31:0]  issue_any;
  logic [127:0] addr_any;
  logic [15:0]  length_any;

  always_comb begin
    mix_any = '0;
    sum_any = '0;
    class_any = '0;
    kind_any = '0;
    forced_fail_any = 1'b0;
    tag_any = '0;
    issue_any = '0;
    addr_any = '0;
    length_any = '0;
    for (int k = 0; k < UNITS; k++) begin
      mix_any = mix_any | ({64{last_pick[k][0]}} & fold_mix[k]);
      sum_any = sum_any | ({64{last_pick[k][1]}} & fold_sum[k]);
      tag_any = tag_any | ({64{last_pick[k][2]}} & packet_tag[k]);
      addr_any[127:64] = addr_any[127:64] | ({64{last_pick[k][3]}} & packet_addr[k][127:64]);
      addr_any[63:0] = addr_any[63:0] | ({64{last_pick[k][4]}} & packet_addr[k][63:0]);
      class_any = class_any | ({3{last_pick[k][5]}} & packet_class[k]);
      kind_any = kind_any | ({2{last_pick[k][5]}} & packet_kind[k]);
      forced_fail_any = forced_fail_any | (last_pick[k][5] & packet_forced_fail[k]);
      issue_any = issue_any | ({32{last_pick[k][5]}} & packet_issue[k]);
      length_any = length_any | ({16{last_pick[k][5]}} & packet_length[k]);
    end
  end

  // Finalization register
  logic         final_valid;
  logic [63:0]  hash_mix;
  logic [63:0]  hash_sum;
  logic [2:0]   final_class;
  logic [1:0]   final_kind;
  logic         final_forced_fail;
  logic [63:0]  final_tag;
  logic [31:0]  final_issue;
  logic [32:0]  final_expiry;
  logic [127:0] final_addr;
  logic [15:0]  final_length;
  logic         final_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= |last_round;
    end
  end

  qpv_clock_gate u_final_gate (
    .clk       (clk),
    .enable    (|last_round),
    .test_mode (test_mode),
    .gated_clk (final_clk)
  );

  always_ff @(posedge final_clk) begin
    hash_mix <= mix_any;
    hash_sum <= sum_any;
    final_class <= class_any;
    final_kind <= kind_any;
    final_forced_fail <= forced_fail_any;
    final_tag <= tag_any;
    final_issue <= issue_any;
    final_expiry <= {1'b0, issue_any} + {1'b0, lifetime};
    final_addr <= addr_any;
    final_length <= length_any;
  end

  // Check the tag first, then the token age
  // The age (now - issue) mod 2^32 is within the lifetime when now, lifted by 2^32 once it has wrapped
  // past the issue time, is at most issue + lifetime, which is summed a cycle ahead. Both compares of
  // now run side by side and their outcomes are joined after.
  logic [63:0] hash;
  logic        tag_ok;
  logic        wrapped;
  logic        below_expiry;
  logic        age_ok;
  logic [1:0]  check;

  always_comb begin
    hash = hash_mix ^ {hash_sum[31:0], hash_sum[63:32]};
    tag_ok = hash == final_tag && !final_forced_fail;
    wrapped = now < final_issue;
    below_expiry = now <= final_expiry[31:0];
    age_ok = final_expiry[32] ? (!wrapped || below_expiry) : (!wrapped && below_expiry);
    check = CHECK_PASS;
    if ((final_kind == KIND_TOKEN || final_kind == KIND_SHORT) && !tag_ok) begin
      check = CHECK_TAG_FAIL;
    end else if (final_kind == KIND_TOKEN && !age_ok) begin
      check = CHECK_TOO_OLD;
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_class <= final_class;
    res_check <= check;
    res_addr <= final_addr;
    res_length <= final_length;
  end

endmodule
