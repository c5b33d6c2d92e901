// Partner bucket

module qpv_budget_partner (
  input  logic [7:0]  bucket,
  input  logic [23:0] fingerprint,
  output logic [7:0]  partner
);

  // Fingerprint bit 0 is always set, so the offset is odd and the two buckets differ
  assign partner = bucket ^ {fingerprint[23:17] ^ fingerprint[15:9] ^ fingerprint[7:1], fingerprint[0]};

endmodule
