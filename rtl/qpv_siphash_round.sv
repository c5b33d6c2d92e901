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

  // Carries into each bit of a 64-bit sum, by a Sklansky prefix tree
  function automatic logic [63:0] carries(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i++) begin
        if ((i / span) % 2 == 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[(i / span) * span - 1]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[(i / span) * span - 1];
        end
      end
    end
    carries = {generate_bits[62:0], 1'b0};
  endfunction

  logic [63:0] sum0;
  logic [63:0] sum2;
  logic [63:0] mixed1;
  logic [63:0] mixed3;
  logic [63:0] high0;
  logic [63:0] half0;
  logic [63:0] half2;
  logic [63:0] carry0;
  logic [63:0] carry2;
  logic [63:0] sum2_late;

  // First half
  assign sum0 = v0_in ^ v1_in ^ carries(v0_in, v1_in);
  assign sum2 = v2_in ^ v3_in ^ carries(v2_in, v3_in);
  assign mixed1 = {v1_in[50:0], v1_in[63:51]} ^ sum0;
  assign mixed3 = {v3_in[47:0], v3_in[63:48]} ^ sum2;

  // Second half, with the carries apart so that each word takes them in its last XOR
  assign high0 = {sum0[31:0], sum0[63:32]};
  assign half0 = high0 ^ mixed3;
  assign half2 = sum2 ^ mixed1;
  assign carry0 = carries(high0, mixed3);
  assign carry2 = carries(sum2, mixed1);
  assign sum2_late = half2 ^ carry2;

  assign v0_out = half0 ^ mask0 ^ carry0;
  assign v1_out = {mixed1[46:0], mixed1[63:47]} ^ half2 ^ carry2;
  assign v2_out = {sum2_late[31:0], sum2_late[63:32]} ^ {56'd0, mask2};
  assign v3_out = {mixed3[42:0], mixed3[63:43]} ^ mask3 ^ half0 ^ carry0;

  assign fold_mix = {mixed3[42:0], mixed3[63:43]} ^ {mixed1[46:0], mixed1[63:47]} ^ half2 ^ carry2;
  assign fold_sum = sum2_late;

endmodule
