// Reset and ready control

module qpv_ready_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       bud_stat_ready,
  input  logic       ring_alive,
  input  logic       reload_ack,
  output logic [3:0] lane_rst,
  output logic       budget_rst,
  output logic       reload_req,
  output logic       ready
);

  typedef enum logic [1:0] {
    WAIT_CLEAR_START,
    WAIT_CLEAR_DONE,
    RELOAD,
    READY
  } state_t;

  state_t state;
  logic budget_ready;
  logic alive;
  logic reloaded;

  // Register each partition's reset
  always_ff @(posedge clk) begin
    lane_rst <= {4{rst}};
    budget_rst <= rst;
  end

  // Capture the table clear status
  always_ff @(posedge clk) begin
    budget_ready <= bud_stat_ready;
  end

  // Synchronize the ring side's status
  qpv_sync u_alive_sync (
    .clk (clk),
    .rst (rst),
    .d   (ring_alive),
    .q   (alive)
  );

  qpv_sync u_reload_sync (
    .clk (clk),
    .rst (rst),
    .d   (reload_ack),
    .q   (reloaded)
  );

  // Sequence the clear, the reload and ready
  // The clear must be seen to start, because the status captured just after a short
  // reset can still be the one from before it.
  always_ff @(posedge clk) begin
    case (state)
      WAIT_CLEAR_START: begin
        if (!budget_ready) begin
          state <= WAIT_CLEAR_DONE;
        end
      end
      WAIT_CLEAR_DONE: begin
        if (budget_ready && !reloaded) begin
          state <= alive ? RELOAD : READY;
        end
      end
      RELOAD: begin
        if (reloaded || !alive) begin
          state <= READY;
        end
      end
      default: begin
      end
    endcase
    if (rst) begin
      state <= WAIT_CLEAR_START;
    end
  end

  always_ff @(posedge clk) begin
    reload_req <= state == RELOAD;
    ready <= state == READY;
    if (rst) begin
      reload_req <= 1'b0;
      ready <= 1'b0;
    end
  end

endmodule
