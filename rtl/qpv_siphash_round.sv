// SipRound

module qpv_siphash_round (
  input  logic [63:0] v0_in,
  input  logic [63:0] v1_in,
  input  logic [63:0] v2_in,
  input  logic [63:0] v3_in,
  input  logic [63:0] mask0,
  input  logic [7:0]  mask2,
  input  logic [63:0] mask3,
  output logic [63:0] v0_out,
  output logic [63:0] v1_out,
  output logic [63:0] v2_out,
  output logic [63:0] v3_out,
  output logic [63:0] fold_mix,
  output logic [63:0] fold_sum
);

  logic [63:0] sum0;
  logic [63:0] sum2;
  logic [63:0] mixed1;
  logic [63:0] mixed3;
  logic [63:0] sum0_late;
  logic [63:0] sum2_late;

  // First half
  assign sum0 = v0_in + v1_in;
  assign sum2 = v2_in + v3_in;
  assign mixed1 = {v1_in[50:0], v1_in[63:51]} ^ sum0;
  assign mixed3 = {v3_in[47:0], v3_in[63:48]} ^ sum2;

  // Second half
  assign sum0_late = {sum0[31:0], sum0[63:32]} + mixed3;
  assign sum2_late = sum2 + mixed1;

  // Apply the message and finalization words after the last add, where they meet the sums in one XOR
  assign v0_out = sum0_late ^ mask0;
  assign v1_out = {mixed1[46:0], mixed1[63:47]} ^ sum2_late;
  assign v2_out = {sum2_late[31:0], sum2_late[63:32]} ^ {56'd0, mask2};
  assign v3_out = ({mixed3[42:0], mixed3[63:43]} ^ mask3) ^ sum0_late;

  // Fold the four words for the last round, where no word is applied
  // The second v0 sum appears in both v0 and v3 and cancels, so the fold waits only on the v2 sum. The
  // fold leaves in two parts, the v2 sum alone and the rest, and the result stage XORs them a cycle later,
  // so the last round ends in one XOR like the state.
  assign fold_mix = {mixed3[42:0], mixed3[63:43]} ^ {mixed1[46:0], mixed1[63:47]} ^ sum2_late;
  assign fold_sum = sum2_late;

endmodule
