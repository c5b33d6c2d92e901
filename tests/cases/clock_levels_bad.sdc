# Functional mode with the first lane's clock tree made half as slow again

source constraints/pepino_qpv_func.sdc
set_timing_derate -late 1.5 -cell_delay [get_cells u_lane0/*]
