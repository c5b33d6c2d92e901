# Functional mode at 600 ps, which the routed levels cannot meet

set clk_period 600
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set scan_input_delay 400
set scan_output_delay 450
source constraints/pepino_qpv.sdc
set_false_path -setup -to [get_ports {scan_out[*]}]
