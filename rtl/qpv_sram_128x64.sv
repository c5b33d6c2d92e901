// 128 x 64 register file wrapper

module qpv_sram_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // Gate each port's clock by its enable
  // The macro burns its clock energy on every edge, enabled or not, so an idle port must see no edge.
  qpv_clock_gate #(
    .STRENGTH (4)
  ) u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  qpv_clock_gate #(
    .STRENGTH (4)
  ) u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
