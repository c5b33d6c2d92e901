# Bump feed points for the drop analysis

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/pepino_qpv/final.def"}]
set out_file [expr {[info exists ::env(SOURCES_OUT)] ? $::env(SOURCES_OUT) : "build/pepino_qpv/bump_sources.toml"}]

# Read the routed top
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [list $lef_dir/fakeregfile_64x64.lef views/droop_temp_sensor.lef \
    build/qpv_lane/abstract/qpv_lane.lef build/qpv_budget/abstract/qpv_budget.lef] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Put one feed point in the middle of each bump pin
# A pin is the part of one M9 strap under a pad, so a pad feeds its net at every strap it covers.
set out [open $out_file w]
puts $out "# Written by scripts/bump_sources.tcl from [file tail $def_file]"
foreach name {VDD VSS VDD_SNS VSS_SNS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "bump_sources: $def_file has no $name pins"
  }
  set points {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend points [format {["%s", %.3f, %.3f]} [[$box getTechLayer] getName] $x $y]
    }
  }
  puts $out "sources.$name = \[[join $points {, }]\]"
  puts "bump_sources: $name [llength $points] points"
}
close $out
puts "bump_sources: $out_file"
