// Core read handshake, core side

module qpv_core_read
  import qpv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      read_req,
  input  logic [3:0]                read_select,
  input  logic [COUNTERS-1:0][31:0] count,
  input  logic [11:0]               bud_stat_entries,
  input  logic [3:0]                bud_stat_stash,
  output logic                      read_ack,
  output logic [31:0]               read_value
);

  logic request;
  logic request_seen;
  logic take;
  logic [11:0] table_entries;
  logic [3:0] stash_entries;
  logic [31:0] selected;

  // Capture the budget partition's figures
  always_ff @(posedge clk) begin
    table_entries <= bud_stat_entries;
    stash_entries <= bud_stat_stash;
  end

  // Synchronize the ring's read request
  qpv_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (read_req),
    .q   (request)
  );

  assign take = request && !request_seen;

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
    request_seen <= request;
    if (take) begin
      read_value <= selected;
      read_ack <= 1'b1;
    end else if (!request) begin
      read_ack <= 1'b0;
    end
    if (rst) begin
      request_seen <= 1'b0;
      read_ack <= 1'b0;
    end
  end

endmodule
