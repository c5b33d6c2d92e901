// Address hash

module qpv_budget_hash (
  input  logic         clk,
  input  logic [127:0] address,
  input  logic [31:0]  seed,
  output logic [7:0]   bucket_a,
  output logic [23:0]  fingerprint,
  output logic [7:0]   bucket_b
);

  logic [127:0] key;
  logic [127:0] mixed;
  logic [127:0] round1;
  logic [63:0]  folded_next;
  logic [63:0]  folded;
  logic [63:0]  round2;
  logic [38:0]  digest;

  // Spread the seed over the address
  assign key = {seed, seed ^ 32'h85ebca6b, seed[15:0], seed[31:16], ~seed};
  assign mixed = address ^ key;

  // Mix and fold to 64 bits
  assign round1 = mixed ^ ({mixed[126:0], mixed[127]} & {mixed[119:0], mixed[127:120]}) ^ {mixed[125:0], mixed[127:126]};
  assign folded_next = round1[127:64] ^ {round1[40:0], round1[63:41]};

  // The first round runs between the port and the input register, which takes the folded word in place of
  // the address. The seed changes only while the table is cleared, when no request arrives, so the register
  // holds what the first round of the registered address would give.
  always_ff @(posedge clk) begin
    folded <= folded_next;
  end

  // Mix and fold to 39 bits
  assign round2 = folded ^ ({folded[62:0], folded[63]} & {folded[55:0], folded[63:56]}) ^ {folded[61:0], folded[63:62]};
  assign digest = round2[63:25] ^ {round2[24:0], round2[63:50]};

  // Split into bucket and fingerprint, which is never zero
  assign bucket_a = digest[7:0] ^ digest[38:31];
  assign fingerprint = {digest[30:8], 1'b1};

  qpv_budget_partner u_partner (
    .bucket      (bucket_a),
    .fingerprint (fingerprint),
    .partner     (bucket_b)
  );

endmodule
