// SipHash round unit

module qpv_siphash_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // Message words, written in the cycle before the launch
  input  logic         message_load,
  input  logic [63:0]  message0,
  input  logic [63:0]  message1,
  input  logic [63:0]  message2,

  // Launch register
  input  logic         launch,
  input  logic         launch_run,
  input  logic [255:0] launch_state,
  input  logic [2:0]   launch_class,
  input  logic [1:0]   launch_kind,
  input  logic         launch_forced_fail,
  input  logic [63:0]  launch_tag,
  input  logic [31:0]  launch_issue,
  input  logic [127:0] launch_addr,
  input  logic [15:0]  launch_length,

  // Packet after the twelfth round
  output logic         finish,
  output logic [63:0]  hash,
  output logic [2:0]   finish_class,
  output logic [1:0]   finish_kind,
  output logic         finish_forced_fail,
  output logic [63:0]  finish_tag,
  output logic [31:0]  finish_issue,
  output logic [127:0] finish_addr,
  output logic [15:0]  finish_length
);

  localparam logic [63:0] LENGTH_WORD = 64'h1800_0000_0000_0000;

  logic [11:1] round;
  logic        busy;
  logic        run;
  logic [63:0] v0;
  logic [63:0] v1;
  logic [63:0] v2;
  logic [63:0] v3;
  logic [63:0] word0;
  logic [63:0] word1;
  logic [63:0] word2;

  // Round sequence, bit r set while round r + 1 is computed
  always_ff @(posedge clk) begin
    if (rst) begin
      round <= '0;
      finish <= 1'b0;
    end else begin
      round <= {round[10:1], launch};
      finish <= round[11];
    end
  end

  assign busy = |round;

  // Message words
  logic message_clk;

  qpv_clock_gate u_message_gate (
    .clk       (clk),
    .enable    (message_load),
    .test_mode (test_mode),
    .gated_clk (message_clk)
  );

  always_ff @(posedge message_clk) begin
    word0 <= message0;
    word1 <= message1;
    word2 <= message2;
  end

  // Packet fields kept for the result
  logic side_clk;

  qpv_clock_gate u_side_gate (
    .clk       (clk),
    .enable    (launch),
    .test_mode (test_mode),
    .gated_clk (side_clk)
  );

  always_ff @(posedge side_clk) begin
    run <= launch_run;
    finish_class <= launch_class;
    finish_kind <= launch_kind;
    finish_forced_fail <= launch_forced_fail;
    finish_tag <= launch_tag;
    finish_issue <= launch_issue;
    finish_addr <= launch_addr;
    finish_length <= launch_length;
  end

  // Word masks after rounds 2, 4, 6 and 8
  logic [63:0] mask0;
  logic [63:0] mask3;
  logic [7:0]  mask2;

  always_comb begin
    mask0 = ({64{round[1]}} & word0)
          | ({64{round[3]}} & word1)
          | ({64{round[5]}} & word2)
          | ({64{round[7]}} & LENGTH_WORD);
    mask3 = ({64{round[1]}} & word1)
          | ({64{round[3]}} & word2)
          | ({64{round[5]}} & LENGTH_WORD);
    mask2 = {8{round[7]}};
  end

  // Round datapath, first round from the launch register
  logic [63:0] round_v0;
  logic [63:0] round_v1;
  logic [63:0] round_v2;
  logic [63:0] round_v3;
  logic [63:0] next_v0;
  logic [63:0] next_v1;
  logic [63:0] next_v2;
  logic [63:0] next_v3;

  assign round_v0 = launch ? launch_state[255:192] : v0;
  assign round_v1 = launch ? launch_state[191:128] : v1;
  assign round_v2 = launch ? launch_state[127:64] : v2;
  assign round_v3 = launch ? launch_state[63:0] : v3;

  qpv_siphash_round u_round (
    .v0_in  (round_v0),
    .v1_in  (round_v1),
    .v2_in  (round_v2),
    .v3_in  (round_v3),
    .mask0  (mask0),
    .mask2  (mask2),
    .mask3  (mask3),
    .v0_out (next_v0),
    .v1_out (next_v1),
    .v2_out (next_v2),
    .v3_out (next_v3)
  );

  // State, clocked only while a tag is computed
  logic state_clk;

  qpv_clock_gate u_state_gate (
    .clk       (clk),
    .enable    ((launch & launch_run) | (busy & run)),
    .test_mode (test_mode),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    v0 <= next_v0;
    v1 <= next_v1;
    v2 <= next_v2;
    v3 <= next_v3;
  end

  assign hash = v0 ^ v1 ^ v2 ^ v3;

  // A unit must be idle when it is launched, which the four-cycle packet spacing guarantees
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(launch && busy))
        else $error("round unit launched while busy");
    end
  end

endmodule
