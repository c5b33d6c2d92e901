* Droop and temperature sensor with a misnamed alarm pin, a bad input of the layout check
.SUBCKT droop_temp_sensor CLK CODE[9] CODE[8] CODE[7] CODE[6] CODE[5] CODE[4] CODE[3] CODE[2] CODE[1] CODE[0]
+ ALARM_N VDD_SNS VSS_SNS
.ENDS droop_temp_sensor
