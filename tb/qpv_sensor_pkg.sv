// Sensor model stimulus

package qpv_sensor_pkg;

  logic [9:0] code_value = 10'h155;
  logic alarm_value = 1'b0;

endpackage
