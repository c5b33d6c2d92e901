// Commit handshake, ring side

module qpv_commit_ring (
  input  logic ring_clk,
  input  logic rst,
  input  logic commit_start,
  input  logic shadow_written,
  input  logic commit_ack,
  input  logic reload_req,
  output logic commit_req,
  output logic commit_busy,
  output logic uncommitted,
  output logic reload_ack,
  output logic alive
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic pending;
  logic acknowledged;
  logic reload;
  logic reload_seen;
  logic reload_start;
  logic reload_wait;
  logic complete;

  // Synchronize the core's answers
  qpv_sync u_ack_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (commit_ack),
    .q   (acknowledged)
  );

  qpv_sync u_reload_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (reload_req),
    .q   (reload)
  );

  // Flag the domain out of reset
  always_ff @(posedge ring_clk) begin
    alive <= 1'b1;
    if (rst) begin
      alive <= 1'b0;
    end
  end

  // Run the four phases
  // A new request waits for the acknowledge of the last one to fall, which after a
  // ring reset alone can still be high.
  assign complete = state == RELEASE && !acknowledged;

  always_ff @(posedge ring_clk) begin
    case (state)
      IDLE: begin
        if (pending && !acknowledged) begin
          state <= REQUEST;
          commit_req <= 1'b1;
        end
      end
      REQUEST: begin
        if (acknowledged) begin
          state <= RELEASE;
          commit_req <= 1'b0;
        end
      end
      default: begin
        if (!acknowledged) begin
          state <= IDLE;
        end
      end
    endcase
    if (state == IDLE && pending && !acknowledged) begin
      pending <= 1'b0;
    end
    if (commit_start || (reload_start && !uncommitted)) begin
      pending <= 1'b1;
    end
    if (rst) begin
      state <= IDLE;
      commit_req <= 1'b0;
      pending <= 1'b0;
    end
  end

  assign commit_busy = pending || state != IDLE;

  // Track uncommitted writes
  always_ff @(posedge ring_clk) begin
    if (shadow_written) begin
      uncommitted <= 1'b1;
    end else if (complete) begin
      uncommitted <= 1'b0;
    end
    if (rst) begin
      uncommitted <= 1'b0;
    end
  end

  // Answer the reload after a core reset
  // The edge register starts high so that a request still high from before a ring
  // reset is not taken as a new one.
  assign reload_start = reload && !reload_seen;

  always_ff @(posedge ring_clk) begin
    reload_seen <= reload;
    if (!reload) begin
      reload_ack <= 1'b0;
      reload_wait <= 1'b0;
    end else if (reload_start && uncommitted) begin
      reload_ack <= 1'b1;
    end else if (reload_start) begin
      reload_wait <= 1'b1;
    end else if (reload_wait && complete) begin
      reload_ack <= 1'b1;
      reload_wait <= 1'b0;
    end
    if (rst) begin
      reload_seen <= 1'b1;
      reload_ack <= 1'b0;
      reload_wait <= 1'b0;
    end
  end

endmodule
