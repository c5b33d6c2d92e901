// Header window

module qpv_lane_window
  import qpv_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  input  logic          in_valid,
  input  logic          in_sop,
  input  logic          in_eop,
  input  logic [5:0]    in_empty,
  input  logic [511:0]  in_data,
  input  logic          in_take,
  output logic          start,
  output logic          beat1_cycle,
  output logic          beat2_cycle,
  output logic [1535:0] window,
  output logic [7:0]    length
);

  logic [6:0]   beat_bytes;
  logic         open;
  logic         want2;
  logic [1:0]   waited;
  logic         beat1_due;
  logic         beat2_due;
  logic         arrive;
  logic         give_up;
  logic [511:0] slot0;
  logic [511:0] slot1;
  logic [511:0] slot2;

  assign start = in_valid & in_sop & in_take;
  assign beat_bytes = in_eop ? 7'd64 - {1'b0, in_empty} : 7'd64;

  // Take beats as they come, closing on a start beat or the last allowed gap
  // A beat stage runs in the cycle its beat is taken, or in the cycle the window closes without it, but
  // never together with the stage before it, so a stage still owed at the close runs a cycle later from
  // beat1_due or beat2_due.
  assign arrive = open & in_valid & !in_sop;
  assign give_up = open & !in_valid & waited == 2'(LANE_WAIT_MAX);
  assign beat1_cycle = beat1_due | (open & !want2 & (in_valid | give_up));
  assign beat2_cycle = beat2_due | (open & want2 & (in_valid | give_up));

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      want2 <= 1'b0;
      waited <= 2'd0;
      beat1_due <= 1'b0;
      beat2_due <= 1'b0;
    end else begin
      beat1_due <= start & in_eop;
      beat2_due <= beat1_cycle & !(arrive & !in_eop);
      if (start) begin
        open <= !in_eop;
        want2 <= 1'b0;
        waited <= 2'd0;
      end else begin
        if (beat2_cycle || (beat1_cycle && !(arrive && !in_eop))) begin
          open <= 1'b0;
        end
        if (beat1_cycle) begin
          want2 <= 1'b1;
        end
        if (open && !in_valid) begin
          waited <= waited + 2'd1;
        end
      end
    end
  end

  // Count captured bytes
  always_ff @(posedge clk) begin
    if (start) begin
      length <= {1'b0, beat_bytes};
    end else if (arrive) begin
      length <= length + {1'b0, beat_bytes};
    end
  end

  // Beat slots
  logic slot0_clk;
  logic slot1_clk;
  logic slot2_clk;

  qpv_clock_gate u_slot0_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (slot0_clk)
  );

  qpv_clock_gate u_slot1_gate (
    .clk       (clk),
    .enable    (beat1_cycle),
    .test_mode (test_mode),
    .gated_clk (slot1_clk)
  );

  qpv_clock_gate u_slot2_gate (
    .clk       (clk),
    .enable    (beat2_cycle),
    .test_mode (test_mode),
    .gated_clk (slot2_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0 <= in_data;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= in_data;
  end

  always_ff @(posedge slot2_clk) begin
    slot2 <= in_data;
  end

  assign window = {slot0, slot1, slot2};

  // Judge assertions only after the first reset, since a random start is not meaningful before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // Check that a taken start beat finds the window of the packet before it closed and its stages run
  assert property (@(posedge clk) disable iff (rst || !checking) start |-> !(open || beat1_due || beat2_due));

endmodule
