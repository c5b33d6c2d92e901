# Budget partition setup

set level qpv_budget
set build_dir build/$level
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/$level/synth/$level.v"}]
set sdc [expr {[info exists ::env(LEVEL_SDC)] ? $::env(LEVEL_SDC) : "constraints/${level}_func.sdc"}]
set macro_views {fakeregfile_128x64}
set block_lefs {}
set block_libs {}
# Let repair use SLVT where a path needs it
# The refill behind the table read missed the clock by 10.4 ps after routing with repair held to RVT and LVT.
set repair_slvt 1
source flow/common/views.tcl

# Read the saved stage or the synthesized netlist
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_verilog $netlist
  link_design $level
}

# Add the flow's own changes to the functional constraints
# Freed from its case analysis, scan_en gets a buffer tree and repair holds the shift paths, which a
# constant enable hides. The enable only moves in shift mode, whose clock is ten times slower, so its
# paths get ten cycles. test_mode is freed too, so that its net to the 59 clock gates is buffered for
# slew, and it holds still in every mode, so none of its paths is timed. The shift mode gives scan_in no
# hold budget, so scan_in is held to 0 here. The SDC is read again once the tree stands, hence the proc.
proc flow_constraints {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports test_mode]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
}
read_sdc $sdc
flow_constraints

# Set wire values and layer limits
# Partitions route to M6 and leave M7 to the top.
source $platform_dir/setRC.tcl
set routing_layers {-signal M2-M6 -clock M4-M6}
