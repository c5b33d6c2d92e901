// Drop counters

module qpv_counters
  import qpv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [COUNTERS-1:0]        count_strobe,
  output logic [COUNTERS-1:0][31:0]  count
);

  logic [COUNTERS-1:0] low_full;
  logic [COUNTERS-1:0] saturated;

  // Count up in two halves, saturating at all ones
  // Registered flags mark a full low half and a saturated counter, so that the carry into
  // the high half needs no 32-bit chain and both halves still change on the same edge.
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (count_strobe[index] && !saturated[index]) begin
        count[index][15:0] <= count[index][15:0] + 16'd1;
        low_full[index] <= count[index][15:0] == 16'hfffe;
        if (low_full[index]) begin
          count[index][31:16] <= count[index][31:16] + 16'd1;
        end
        saturated[index] <= count[index] == 32'hffff_fffe;
      end
    end
    if (rst) begin
      count <= '0;
      low_full <= '0;
      saturated <= '0;
    end
  end

endmodule
