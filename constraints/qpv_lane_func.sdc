# qpv_lane functional mode

set clk_period 800

# Mission mode
# test_mode 0 lets every clock gate follow its enable, and scan_en 0 makes every scan flop take its
# functional input. The chip runs this way in the field.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan ports carry nothing in this mode and are timed like the other partition ports.
set scan_input_delay 220
set scan_input_hold 15
set scan_output_delay 150
set scan_output_hold -25

source [file join [file dirname [info script]] qpv_lane.sdc]
