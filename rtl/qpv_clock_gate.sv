// Clock gate wrapper

module qpv_clock_gate #(
  parameter int STRENGTH = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // Cell by load
  // A gate in front of a macro's clock pin drives 25 fF and takes the four-times cell.
  if (STRENGTH == 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_mode),
      .GCLK (gated_clk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_mode),
      .GCLK (gated_clk)
    );
  end

endmodule
