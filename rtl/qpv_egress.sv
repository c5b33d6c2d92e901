// Egress

module qpv_egress
  import qpv_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  beat_t        read_beat,
  input  logic         read_checked,
  input  logic         read_discard,
  input  logic         armed,
  input  logic         verdict_drop,

  output logic         pkt_out_valid,
  output logic         pkt_out_sop,
  output logic         pkt_out_eop,
  output logic [5:0]   pkt_out_empty,
  output logic [7:0]   pkt_out_meta,
  output logic [511:0] pkt_out_data
);

  logic start;
  logic drop_held;
  logic drop;
  logic keep;

  // Apply the verdict from the start beat to the end beat
  assign start = read_beat.valid && read_beat.sop;
  assign drop = start ? verdict_drop : drop_held;
  assign keep = armed && read_beat.valid && !read_discard && !(read_checked && drop);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_held <= 1'b0;
    end else if (armed && start && read_checked) begin
      drop_held <= verdict_drop;
    end
  end

  // Egress port register
  // The controls are forced low until the delay line is armed, so that no unknown
  // reaches the port from rows written before the reset.
  always_ff @(posedge clk) begin
    pkt_out_valid <= keep;
    pkt_out_sop <= armed && read_beat.sop;
    pkt_out_eop <= armed && read_beat.eop;
    pkt_out_empty <= armed ? read_beat.empty : 6'd0;
    pkt_out_meta <= read_beat.meta;
    pkt_out_data <= read_beat.data;
    if (rst) begin
      pkt_out_valid <= 1'b0;
    end
  end

endmodule
