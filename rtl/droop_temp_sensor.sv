// Droop and temperature sensor, black box

module droop_temp_sensor (
  input  logic       CLK,
  output logic [9:0] CODE,
  output logic       ALARM
);

endmodule
