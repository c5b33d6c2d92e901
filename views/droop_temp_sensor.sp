* Droop and temperature sensor, black box for LVS
.SUBCKT droop_temp_sensor CLK CODE[9] CODE[8] CODE[7] CODE[6] CODE[5] CODE[4] CODE[3] CODE[2] CODE[1] CODE[0] ALARM VDD_SNS VSS_SNS
.ENDS droop_temp_sensor
