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
    HOLD,
    RELOAD,
    CLEAR,
    READY
  } state_t;

  state_t state;
  logic [6:0] hold_count;
  logic budget_ready;
  logic alive;
  logic reloaded;

  // Register each partition's reset
  // The budget partition stays in reset until the reload has finished, so that its table clear
  // latches the seed that the reload copied rather than the reset value.
  always_ff @(posedge clk) begin
    lane_rst <= {4{rst}};
    budget_rst <= rst || state == HOLD || state == RELOAD;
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

  // Count the hold
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= 7'd0;
    end else if (state == HOLD && hold_count != 7'd127) begin
      hold_count <= hold_count + 7'd1;
    end
  end

  // Sequence the reload, the clear and ready
  // The request stays low for 128 cycles after the reset before a reload may start. A short reset
  // can leave the ring side's acknowledge of an earlier reload high, and that wait lets the ring see
  // the low request and drop it, with ring_clk at 100 MHz.
  always_ff @(posedge clk) begin
    case (state)
      HOLD: begin
        if (hold_count == 7'd127 && !reloaded) begin
          state <= alive ? RELOAD : CLEAR;
        end
      end
      RELOAD: begin
        if (reloaded || !alive) begin
          state <= CLEAR;
        end
      end
      CLEAR: begin
        if (budget_ready) begin
          state <= READY;
        end
      end
      default: begin
      end
    endcase
    if (rst) begin
      state <= HOLD;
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
