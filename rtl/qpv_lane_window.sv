// Header window

module qpv_lane_window (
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
  logic         more;
  logic         accept;
  logic [511:0] slot0;
  logic [511:0] slot1;
  logic [511:0] slot2;

  assign start = in_valid & in_sop & in_take;
  assign beat_bytes = in_eop ? 7'd64 - {1'b0, in_empty} : 7'd64;

  // Take the next two cycles only while the packet runs on without a gap
  assign accept = (beat1_cycle | beat2_cycle) & more & in_valid & !in_sop;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat1_cycle <= 1'b0;
      beat2_cycle <= 1'b0;
      more <= 1'b0;
    end else begin
      beat1_cycle <= start;
      beat2_cycle <= beat1_cycle;
      if (start) begin
        more <= !in_eop;
      end else if (beat1_cycle | beat2_cycle) begin
        more <= accept & !in_eop;
      end
    end
  end

  // Count captured bytes
  always_ff @(posedge clk) begin
    if (start) begin
      length <= {1'b0, beat_bytes};
    end else if (accept) begin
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

endmodule
