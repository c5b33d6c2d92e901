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
  logic [15:0] tick_last;
  logic [15:0] tick_period;

  // Raise small periods to the minimum
  assign tick_period = (tick_cycles < 16'(TICK_CYCLES_MIN)) ? 16'(TICK_CYCLES_MIN) : tick_cycles;

  // Count one cycle ahead of now
  // The register holds now as it will be in the next cycle, so that each partition's
  // input register of the time base holds now itself.
  always_ff @(posedge clk) begin
    if (rst) begin
      divider <= 16'd0;
      tick_last <= TICK_LAST_RESET;
      now_next <= 32'd0;
    end else if (divider == tick_last) begin
      divider <= 16'd0;
      tick_last <= tick_period - 16'd1;
      now_next <= now_next + 32'd1;
    end else begin
      divider <= divider + 16'd1;
    end
  end

endmodule
