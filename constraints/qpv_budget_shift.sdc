# qpv_budget scan shift

set clk_period 10000

# Shift mode
# test_mode 1 holds every clock gate open so that gated registers shift, and scan_en 1 makes every scan
# flop take its scan input. The tester holds both for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The top passes scan_in and scan_out straight through to its own ports, whose tester budget is 3000 ps
# each way. Crossing the top adds up to 500 ps of wire and buffers.
set scan_input_delay 3500
set scan_input_hold 0
set scan_output_delay 3500
set scan_output_hold 0

source [file join [file dirname [info script]] qpv_budget.sdc]
