// At-cap test in carry-save form

module qpv_budget_capcheck (
  input  logic [23:0] budget,
  input  logic [11:0] timestamp,
  input  logic [15:0] rate,
  input  logic [17:0] rate_triple,
  input  logic [11:0] now,
  input  logic [29:0] base,
  output logic [29:0] sum,
  output logic [29:0] carry,
  output logic [29:0] third
);

  // The result is budget + rate * ((now - timestamp) mod 4096) - cap, left as three rows
  // whose sum it is. The caller passes base = rate * now - cap + 6, which also absorbs the
  // +1 of the six inverted partial products.

  logic [5:0][29:0] rows;
  logic [29:0]      wrap;

  function automatic logic [59:0] compress(input logic [29:0] x, input logic [29:0] y, input logic [29:0] z);
    logic [29:0] bits;
    logic [29:0] carries;
    bits = x ^ y ^ z;
    carries = (x & y) | (x & z) | (y & z);
    return {bits, carries[28:0], 1'b0};
  endfunction

  // Build the subtracted partial products, one per two timestamp bits
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      logic [17:0] multiple;
      case (timestamp[2 * i +: 2])
        2'd1: multiple = {2'd0, rate};
        2'd2: multiple = {1'b0, rate, 1'b0};
        2'd3: multiple = rate_triple;
        default: multiple = 18'd0;
      endcase
      rows[i] = ~({12'd0, multiple} << (2 * i));
    end
  end

  // Add 4096 ticks when the timestamp is ahead of now
  assign wrap = (timestamp > now) ? {2'd0, rate, 12'd0} : '0;

  // Reduce nine rows to three
  // The fourth carry-save level, which takes three rows to two, is left to the next cycle, so that the read
  // cycle holds three levels after the macro data.
  logic [59:0] level1 [3];
  logic [59:0] level2 [2];
  logic [59:0] level3;

  assign level1[0] = compress(rows[0], rows[1], rows[2]);
  assign level1[1] = compress(rows[3], rows[4], rows[5]);
  assign level1[2] = compress({6'd0, budget}, base, wrap);

  assign level2[0] = compress(level1[0][59:30], level1[0][29:0], level1[1][59:30]);
  assign level2[1] = compress(level1[1][29:0], level1[2][59:30], level1[2][29:0]);

  assign level3 = compress(level2[0][59:30], level2[0][29:0], level2[1][59:30]);

  assign sum = level3[59:30];
  assign carry = level3[29:0];
  assign third = level2[1][29:0];

endmodule
