// Drop counters

module qpv_counters
  import qpv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [COUNTERS-1:0]        count_strobe,
  output logic [COUNTERS-1:0][31:0]  count
);

  // Count up, saturating at all ones
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (count_strobe[index] && count[index] != 32'hffff_ffff) begin
        count[index] <= count[index] + 32'd1;
      end
    end
    if (rst) begin
      count <= '0;
    end
  end

endmodule
