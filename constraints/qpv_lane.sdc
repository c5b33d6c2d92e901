# qpv_lane clock and ports

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Leave the drivers out while the timing views are written, because a view counts the driver into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst scan_en test_mode scan_in* lane_in_* lane_cfg_*}]
}
# An output sees only the top's first buffer next to the pin, about 5 fF with its wire.
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Stream, configuration and reset inputs
# Every partition port is registered at the partition edge, and its other end is a top register.
# An input therefore arrives one top clock-to-output after the edge, plus the top wire:
#   110 ps  scan flop clock to QN at SS, about 6 fF
#    90 ps  up to 120 um of buffered top wire from the spine at SS
#    20 ps  clock skew between the top and the partition
#   220 ps  input delay, which leaves 550 ps for the input registers at 0.8 ns
# The earliest input at FF is the top register's clock to QN (36 ps with its wire load and the early derate)
# and the inverter that restores the polarity behind QN (12 ps). The top clocks these registers up to 7 ps
# before the lane's mean arrival, which leaves 41 ps. The budget keeps 3 ps of that in hand, 38 ps. Flat
# timing at FF measures what the top gives.
set functional_inputs [get_ports {rst lane_in_* lane_cfg_*}]
set_input_delay {*}$core_clock -max 220 $functional_inputs
set_input_delay {*}$core_clock -min 38 $functional_inputs

# Result outputs
# An output needs the top wire (90 ps), the setup of the top capture flop at SS (35 ps) and the skew (20 ps),
# 145 ps, so it gets 150 ps. For hold it must stay stable past the top flop's hold at FF (5 ps) plus the skew.
set_output_delay {*}$core_clock -max 150 [get_ports lane_res_*]
set_output_delay {*}$core_clock -min -25 [get_ports lane_res_*]

# Scan ports
set_input_delay {*}$core_clock -max $scan_input_delay [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_clock -min $scan_input_hold [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_clock -max $scan_output_delay [get_ports scan_out*]
set_output_delay {*}$core_clock -min $scan_output_hold [get_ports scan_out*]
