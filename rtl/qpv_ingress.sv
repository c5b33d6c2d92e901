// Ingress and dispatch

module qpv_ingress
  import qpv_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         ready,

  input  logic         pkt_in_valid,
  input  logic         pkt_in_sop,
  input  logic         pkt_in_eop,
  input  logic [5:0]   pkt_in_empty,
  input  logic [7:0]   pkt_in_meta,
  input  logic [511:0] pkt_in_data,

  output beat_t        dispatch_beat,
  output logic [3:0]   dispatch_take,
  output logic         dispatch_checked,
  output logic         dispatch_discard
);

  beat_t ingress_beat;
  logic start;
  logic accept;
  logic in_packet;
  logic discarding;
  logic [1:0] lane_next;
  logic checked;
  logic discard;

  // Ingress port register
  always_ff @(posedge clk) begin
    ingress_beat.valid <= pkt_in_valid;
    ingress_beat.sop <= pkt_in_sop;
    ingress_beat.eop <= pkt_in_eop;
    ingress_beat.empty <= pkt_in_empty;
    ingress_beat.meta <= pkt_in_meta;
    ingress_beat.data <= pkt_in_data;
    if (rst) begin
      ingress_beat.valid <= 1'b0;
    end
  end

  // Gate start beats with ready
  assign start = ingress_beat.valid && ingress_beat.sop;
  assign accept = start && ready;

  // Mark the beats of checked and discarded packets
  always_comb begin
    checked = 1'b0;
    discard = 1'b0;
    if (start) begin
      checked = ready;
      discard = !ready;
    end else if (ingress_beat.valid && in_packet) begin
      checked = !discarding;
      discard = discarding;
    end
  end

  // Track packet boundaries
  // After a core reset the tail of a packet cut by the reset may still arrive, so the
  // state starts inside a discarded packet and leaves it at the first start or end beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b1;
      discarding <= 1'b1;
    end else if (ingress_beat.valid) begin
      if (start) begin
        in_packet <= !ingress_beat.eop;
        discarding <= !ready;
      end else if (ingress_beat.eop) begin
        in_packet <= 1'b0;
      end
    end
  end

  // Deal packets to the lanes in turn
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_next <= 2'd0;
    end else if (accept) begin
      lane_next <= lane_next + 2'd1;
    end
  end

  // Dispatch register
  always_ff @(posedge clk) begin
    dispatch_beat <= ingress_beat;
    dispatch_take <= accept ? (4'b0001 << lane_next) : 4'b0000;
    dispatch_checked <= checked;
    dispatch_discard <= discard;
    if (rst) begin
      dispatch_beat.valid <= 1'b0;
      dispatch_take <= 4'b0000;
      dispatch_checked <= 1'b0;
      dispatch_discard <= 1'b0;
    end
  end

endmodule
