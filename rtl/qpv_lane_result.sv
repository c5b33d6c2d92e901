// Tag compare and result register

module qpv_lane_result
  import qpv_pkg::*;
#(
  parameter int UNITS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [31:0]            now,
  input  logic [31:0]            lifetime,
  input  logic [UNITS-1:0]       finish,
  input  logic [UNITS-1:0][63:0] hash,
  input  logic [UNITS-1:0][2:0]  finish_class,
  input  logic [UNITS-1:0][1:0]  finish_kind,
  input  logic [UNITS-1:0]       finish_forced_fail,
  input  logic [UNITS-1:0][63:0] finish_tag,
  input  logic [UNITS-1:0][31:0] finish_issue,
  input  logic [UNITS-1:0][127:0] finish_addr,
  input  logic [UNITS-1:0][15:0] finish_length,
  output logic                   res_valid,
  output logic [2:0]             res_class,
  output logic [1:0]             res_check,
  output logic [127:0]           res_addr,
  output logic [15:0]            res_length
);

  localparam logic [1:0] KIND_TOKEN = 2'd1;
  localparam logic [1:0] KIND_SHORT = 2'd2;

  // Pick the finishing unit
  logic [63:0]  hash_any;
  logic [2:0]   class_any;
  logic [1:0]   kind_any;
  logic         forced_fail_any;
  logic [63:0]  tag_any;
  logic [31:0]  issue_any;
  logic [127:0] addr_any;
  logic [15:0]  length_any;

  always_comb begin
    hash_any = '0;
    class_any = '0;
    kind_any = '0;
    forced_fail_any = 1'b0;
    tag_any = '0;
    issue_any = '0;
    addr_any = '0;
    length_any = '0;
    for (int k = 0; k < UNITS; k++) begin
      hash_any = hash_any | ({64{finish[k]}} & hash[k]);
      class_any = class_any | ({3{finish[k]}} & finish_class[k]);
      kind_any = kind_any | ({2{finish[k]}} & finish_kind[k]);
      forced_fail_any = forced_fail_any | (finish[k] & finish_forced_fail[k]);
      tag_any = tag_any | ({64{finish[k]}} & finish_tag[k]);
      issue_any = issue_any | ({32{finish[k]}} & finish_issue[k]);
      addr_any = addr_any | ({128{finish[k]}} & finish_addr[k]);
      length_any = length_any | ({16{finish[k]}} & finish_length[k]);
    end
  end

  // Check the tag first, then the token age
  logic        tag_ok;
  logic [31:0] age;
  logic        age_ok;
  logic [1:0]  check;

  always_comb begin
    tag_ok = hash_any == tag_any && !forced_fail_any;
    age = now - issue_any;
    age_ok = age <= lifetime;
    check = CHECK_PASS;
    if ((kind_any == KIND_TOKEN || kind_any == KIND_SHORT) && !tag_ok) begin
      check = CHECK_TAG_FAIL;
    end else if (kind_any == KIND_TOKEN && !age_ok) begin
      check = CHECK_TOO_OLD;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= |finish;
    end
  end

  always_ff @(posedge clk) begin
    res_class <= class_any;
    res_check <= check;
    res_addr <= addr_any;
    res_length <= length_any;
  end

endmodule
