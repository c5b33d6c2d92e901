// Core configuration copies

module qpv_core_config
  import qpv_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    test_mode,
  input  logic    commit_req,
  input  config_t shadow,
  output logic    commit_ack,
  output config_t core_config
);

  logic request;
  logic request_seen;
  logic copy;
  logic load;
  logic gated_clk;

  // Synchronize the ring's commit request
  qpv_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (commit_req),
    .q   (request)
  );

  // Copy on a rising request only
  assign copy = request && !request_seen;

  always_ff @(posedge clk) begin
    request_seen <= request;
    if (copy) begin
      commit_ack <= 1'b1;
    end else if (!request) begin
      commit_ack <= 1'b0;
    end
    if (rst) begin
      request_seen <= 1'b0;
      commit_ack <= 1'b0;
    end
  end

  // Load the copies through a gated clock
  // The shadow bus crosses without synchronizers of its own. It is held still while the
  // request is high, because the ring side refuses writes during a commit.
  assign load = rst || copy;

  qpv_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    core_config <= rst ? CONFIG_RESET : shadow;
  end

endmodule
