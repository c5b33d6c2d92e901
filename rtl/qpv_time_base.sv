// Time base

module qpv_time_base
  import qpv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] tick_cycles,
  output logic [31:0] now_next
);

  localparam logic [15:0] TICK_LAST_RESET = CONFIG_RESET.tick_cycles - 16'd1;

  logic [15:0] divider;
  logic [15:0] tick_period;
  logic wrap;
  logic low_full;

  // Raise small periods to the minimum
  assign tick_period = (tick_cycles < 16'(TICK_CYCLES_MIN)) ? 16'(TICK_CYCLES_MIN) : tick_cycles;

  // Count the divider down to its wrap
  // A new period is loaded only at a wrap, so a committed TICK_CYCLES applies from the
  // next count.
  assign wrap = divider == 16'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      divider <= TICK_LAST_RESET;
    end else if (wrap) begin
      divider <= tick_period - 16'd1;
    end else begin
      divider <= divider - 16'd1;
    end
  end

  // Advance now one cycle ahead
  // The register holds now as it will be in the next cycle, so that each partition's
  // input register of the time base holds now itself.
  always_ff @(posedge clk) begin
    if (wrap) begin
      now_next[15:0] <= now_next[15:0] + 16'd1;
      low_full <= now_next[15:0] == 16'hfffe;
      if (low_full) begin
        now_next[31:16] <= now_next[31:16] + 16'd1;
      end
    end
    if (rst) begin
      now_next <= 32'd0;
      low_full <= 1'b0;
    end
  end

endmodule
