# pepino_qpv clocks and ports

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The delay-line macros have a typical view only, and the sensor's three views carry the same data-sheet
# figures, so both take a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */droop_temp_sensor}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */droop_temp_sensor}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n ring_clk ring_rst_n pkt_in_* scan_en test_mode scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports ring_in_*]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Packet bus
set_input_delay {*}$core_clock -max 400 [get_ports pkt_in_*]
set_input_delay {*}$core_clock -min 0 [get_ports pkt_in_*]
set_output_delay {*}$core_clock -max 450 [get_ports pkt_out_*]
set_output_delay {*}$core_clock -min 0 [get_ports pkt_out_*]

# Configuration ring
set_input_delay {*}$ring_clock -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan ports
# Chain 35 belongs to the ring clock domain and every other chain to the core clock.
set core_scan_in [get_ports {scan_en test_mode scan_in[*]}]
set ring_scan_in [get_ports {scan_in[35]}]
set core_scan_in [delete_from_list $core_scan_in $ring_scan_in]
set ring_scan_out [get_ports {scan_out[35]}]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $ring_scan_out]
set_input_delay {*}$core_clock -max $scan_input_delay $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_output_delay $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max $scan_input_delay $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_clock -max $scan_output_delay $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

# Clock domain crossings
# Every signal between clk and ring_clk passes a qpv_sync or is held still by a handshake that one
# qualifies, so only the wire delay must be bounded. The bound keeps each crossing within one core cycle
# of its synchronizer, and hold does not apply between asynchronous clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and ring_rst_n are asserted at any time and released through qpv_reset_sync, so they only need
# a bounded wire delay to the synchronizers and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Sensor alarm
# ALARM is asynchronous and reaches sensor_alarm through a buffer and the STATUS bit through a qpv_sync.
# The bound keeps the port path short for the power manager and the synchronizer path within one cycle.
set_max_delay 800 -ignore_clock_latency -from [get_pins u_sensor/ALARM]
set_false_path -hold -from [get_pins u_sensor/ALARM]
