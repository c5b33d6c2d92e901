# Budget partition setup

set level qpv_budget
set build_dir build/$level
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/$level/synth/$level.v"}]
set sdc [expr {[info exists ::env(LEVEL_SDC)] ? $::env(LEVEL_SDC) : "constraints/${level}_func.sdc"}]
set macro_views {fakeregfile_128x64}
set block_lefs {}
set block_libs {}
source flow/common/views.tcl

# Read the saved stage or the synthesized netlist
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_verilog $netlist
  link_design $level
}
read_sdc $sdc

# Free scan_en from its case analysis
# Repair then gives its net a buffer tree and holds the shift paths, which a constant enable hides.
# The enable only moves in shift mode, whose clock is ten times slower, so its paths get ten cycles.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# Set wire values and layer limits
# Partitions route to M6 and leave M7 to the top.
source $platform_dir/setRC.tcl
set routing_layers {-signal M2-M6 -clock M4-M6}
