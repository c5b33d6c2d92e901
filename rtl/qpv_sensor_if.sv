// Sensor interface

module qpv_sensor_if (
  input  logic       ring_clk,
  input  logic       rst,
  input  logic [9:0] code,
  input  logic       alarm,
  output logic [9:0] sensor_code,
  output logic       alarm_sync
);

  // Sample the code on every ring edge
  always_ff @(posedge ring_clk) begin
    sensor_code <= code;
    if (rst) begin
      sensor_code <= 10'd0;
    end
  end

  // Synchronize the alarm for the status register
  qpv_sync u_alarm_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (alarm),
    .q   (alarm_sync)
  );

endmodule
