// Sensor behavioural model

module droop_temp_sensor (
  input  logic       CLK,
  output logic [9:0] CODE,
  output logic       ALARM
);

  // Sample the stimulus package on each ring clock edge
  always_ff @(posedge CLK) begin
    CODE <= qpv_sensor_pkg::code_value;
  end

  assign ALARM = qpv_sensor_pkg::alarm_value;

endmodule
