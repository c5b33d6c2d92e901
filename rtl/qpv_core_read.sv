// Core read handshake, core side

module qpv_core_read
  import qpv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      ring_rst,
  input  logic                      read_req,
  input  logic [3:0]                read_select,
  input  logic [COUNTERS-1:0][31:0] count,
  input  logic [11:0]               bud_stat_entries,
  input  logic [3:0]                bud_stat_stash,
  output logic                      read_ack,
  output logic [31:0]               read_value
);

  logic request;
  logic take;
  logic [11:0] table_entries;
  logic [3:0] stash_entries;
  logic [31:0] selected;

  // Capture the budget partition's figures
  // The copies are cleared with the core so that a read taken just after a short core reset
  // returns 0, not the figures from before it.
  always_ff @(posedge clk) begin
    table_entries <= bud_stat_entries;
    stash_entries <= bud_stat_stash;
    if (rst) begin
      table_entries <= 12'd0;
      stash_entries <= 4'd0;
    end
  end

  // Synchronize the ring's read request
  // The handshake is reset by the ring reset alone, brought into this domain. A core reset leaves the
  // acknowledge and the value alone, so that a request taken before it is never taken again and
  // read_value never changes while the ring node may sample it.
  qpv_sync u_request_sync (
    .clk (clk),
    .rst (ring_rst),
    .d   (read_req),
    .q   (request)
  );

  // Take a request once, and wait while the core is in reset
  assign take = request && !read_ack && !rst;

  // Select the register asked for
  // The select is held by the ring side while its request is high.
  always_comb begin
    case (read_select)
      SELECT_TABLE_ENTRIES: selected = {20'd0, table_entries};
      SELECT_STASH_ENTRIES: selected = {28'd0, stash_entries};
      default: selected = count[read_select[2:0]];
    endcase
  end

  // Hold the value and acknowledge
  always_ff @(posedge clk) begin
    if (take) begin
      read_value <= selected;
      read_ack <= 1'b1;
    end else if (!request) begin
      read_ack <= 1'b0;
    end
    if (ring_rst) begin
      read_ack <= 1'b0;
    end
  end

endmodule
