# Lane setup

set level qpv_lane
set build_dir build/$level
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/$level/synth/$level.v"}]
set sdc [expr {[info exists ::env(LEVEL_SDC)] ? $::env(LEVEL_SDC) : "constraints/${level}_func.sdc"}]
set macro_views {}
set block_lefs {}
set block_libs {}

# Let repair resize within SLVT
# Barred from SLVT, repair swapped the SLVT cells it resized for larger RVT and LVT ones, and the lane of 8,022 um2
# routed at -1.2 ps and 67.3%. With SLVT open it routed at +17.7 ps and 64.6%, with 23.9% of its cells in SLVT.
set repair_slvt 1
source flow/common/views.tcl

# Read the saved stage or the synthesized netlist
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_verilog $netlist
  link_design $level
}

# Read the constraints as the flow times them
# scan_en is left free so that repair buffers its net and holds the shift paths. It only moves under the
# ten times slower shift clock, so its paths get ten cycles. The scan ports take the shift mode's zero
# minimum delays, which are stricter than the functional ones.
proc read_flow_constraints {sdc} {
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
  set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]
}
read_flow_constraints $sdc

# Set wire values and layer limits
# Partitions route to M6 and leave M7 to the top.
source $platform_dir/setRC.tcl
set routing_layers {-signal M2-M6 -clock M4-M6}
