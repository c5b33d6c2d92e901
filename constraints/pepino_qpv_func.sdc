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

# Scan inputs in mission mode
# scan_en is 0 here, so no scan flop selects its scan input, and the tester drives scan_in only while it
# shifts at 10 ns, where the shift SDC times it. At 0.8 ns the input budget and the wire to the budget
# partition's chains at the east edge left setup 105 ps short after the clock tree. Setup is cut in this mode
# only, and hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
