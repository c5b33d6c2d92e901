# Synthesis of one level

lassign $argv top out_dir
file mkdir $out_dir
puts "synth: $top into $out_dir"

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

# Bar cells the layout cannot use
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the layout swaps for SDFH.
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Keep registers as written
# Registers that are constant or equal from reset on stay, because the sign-off RTL check pairs
# registers by name and cannot follow them. Same polarity keeps every stored value uninverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)

# Read the functional constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Aim past the clock
# gatesyn meets its own layout estimate to the picosecond and spends whatever is left on area, while the scan
# swap, the clock tree and routing each cost a few picoseconds more. At 0.8 ns a lane synthesized to +3 ps came
# out of routing at -2.9 ps, so synthesis alone sees the core clock with more setup uncertainty than the SDC's
# 30 ps.
set setup_margin $::env(SYNTH_SETUP_MARGIN)
set_clock_uncertainty -setup [expr {30 + $setup_margin}] [get_clocks clk]
puts "synth: clk setup uncertainty [expr {30 + $setup_margin}] ps for synthesis"

# Synthesize
# A level without an effort of its own builds at the tool's default.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
puts "synth: building $top $effort"
synthesize -stages $out_dir/stages {*}$effort
report_results

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -digits 1 > $out_dir/paths.rpt
report_checks -path_count 200 -format end -digits 1 > $out_dir/endpoints.rpt

# Count cells by threshold voltage
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set report [open $out_dir/vt.rpt w]
dict for {vt count} $counts {
  set line [format "%-6s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  puts $report $line
  puts "synth: $line"
}
puts $report [format "%-6s %7d" total $total]
close $report
puts "synth: $top done, $total cells, worst setup slack [worst_slack -max] ps"
