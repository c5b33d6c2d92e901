# Functional mode with the sensor alarm cut from the top

source constraints/pepino_qpv_func.sdc
set_false_path -from [get_pins u_sensor/ALARM]
