// Reset synchronizer

module qpv_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  // Assert asynchronously, release on the second clock edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Bypass in test mode so that the reset port controls the scanned flops directly
  assign rst_n = test_mode ? arst_n : held;

endmodule
