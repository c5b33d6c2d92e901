# pepino_qpv functional mode

set clk_period 800

# Mission mode
# test_mode 0 lets every clock gate follow its enable, and scan_en 0 makes every scan flop take its
# functional input. The chip runs this way in the field.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan ports carry nothing in this mode and get the packet bus delays of the same west edge.
set scan_input_delay 400
set scan_output_delay 450

source [file join [file dirname [info script]] pepino_qpv.sdc]

# Scan outputs in mission mode
# Each scan_out follows the last flop of its chain, and nothing outside samples it until the tester shifts at the
# 10 ns shift clock, where the shift SDC times it. Setup is cut in this mode only, and hold stays checked.
set_false_path -setup -to [get_ports {scan_out[*]}]
