// At-cap test in carry-save form

module qpv_budget_capcheck (
  input  logic [23:0] budget,
  input  logic [11:0] timestamp,
  input  logic [15:0] rate,
  input  logic [11:0] now,
  input  logic [29:0] base,
  output logic [29:0] sum,
  output logic [29:0] carry
);

  // The result is budget + rate * ((now - timestamp) mod 4096) - cap, without the carry
  // propagated. The caller passes base = rate * now - cap + 12, which also absorbs the
  // +1 of the twelve inverted partial products.

  logic [11:0][29:0] rows;
  logic [29:0]       wrap;

  function automatic logic [59:0] compress(input logic [29:0] x, input logic [29:0] y, input logic [29:0] z);
    logic [29:0] bits;
    logic [29:0] carries;
    bits = x ^ y ^ z;
    carries = (x & y) | (x & z) | (y & z);
    return {bits, carries[28:0], 1'b0};
  endfunction

  // Build the subtracted partial products
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      rows[i] = timestamp[i] ? ~({14'd0, rate} << i) : '1;
    end
  end

  // Add 4096 ticks when the timestamp is ahead of now
  assign wrap = (timestamp > now) ? {2'd0, rate, 12'd0} : '0;

  // Reduce fifteen rows to two
  logic [59:0] level1 [4];
  logic [59:0] level2 [3];
  logic [59:0] level3 [2];
  logic [59:0] level4 [2];
  logic [59:0] level5;
  logic [59:0] level6;

  assign level1[0] = compress(rows[0], rows[1], rows[2]);
  assign level1[1] = compress(rows[3], rows[4], rows[5]);
  assign level1[2] = compress(rows[6], rows[7], rows[8]);
  assign level1[3] = compress(rows[9], rows[10], rows[11]);

  assign level2[0] = compress(level1[0][59:30], level1[0][29:0], level1[1][59:30]);
  assign level2[1] = compress(level1[1][29:0], level1[2][59:30], level1[2][29:0]);
  assign level2[2] = compress(level1[3][59:30], level1[3][29:0], {6'd0, budget});

  assign level3[0] = compress(level2[0][59:30], level2[0][29:0], level2[1][59:30]);
  assign level3[1] = compress(level2[1][29:0], level2[2][59:30], level2[2][29:0]);

  assign level4[0] = compress(level3[0][59:30], level3[0][29:0], level3[1][59:30]);
  assign level4[1] = compress(level3[1][29:0], base, wrap);

  assign level5 = compress(level4[0][59:30], level4[0][29:0], level4[1][59:30]);
  assign level6 = compress(level5[59:30], level5[29:0], level4[1][29:0]);

  assign sum = level6[59:30];
  assign carry = level6[29:0];

endmodule
