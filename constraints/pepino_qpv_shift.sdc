# pepino_qpv scan shift

set clk_period 10000

# Shift mode
# test_mode 1 holds every clock gate open so that gated registers shift, and scan_en 1 makes every scan
# flop take its scan input. The tester holds both for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Tester budget on the scan pins, 30% of the shift period each way
set scan_input_delay 3000
set scan_output_delay 3000

source [file join [file dirname [info script]] pepino_qpv.sdc]
