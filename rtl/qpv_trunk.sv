// Trunk register of a lane pair

module qpv_trunk
  import qpv_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  beat_t        dispatch_beat,
  input  logic [1:0]   dispatch_take,

  output logic         trunk_valid,
  output logic         trunk_sop,
  output logic         trunk_eop,
  output logic [5:0]   trunk_empty,
  output logic [511:0] trunk_data,
  output logic [1:0]   trunk_take
);

  // Drive the pair's two lanes straight from these flops
  // The top keeps one copy for each column of lanes and places it at that column's input pins,
  // so every copy is kept as its own register.
  always_ff @(posedge clk) begin
    trunk_valid <= dispatch_beat.valid;
    trunk_sop <= dispatch_beat.sop;
    trunk_eop <= dispatch_beat.eop;
    trunk_empty <= dispatch_beat.empty;
    trunk_data <= dispatch_beat.data;
    trunk_take <= dispatch_take;
    if (rst) begin
      trunk_valid <= 1'b0;
      trunk_take <= 2'b00;
    end
  end

endmodule
