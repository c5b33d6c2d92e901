# Picture of the ECO'd nets

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set eco_dir build/eco

# Read the views and the ECO'd DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob -nocomplain $platform_dir/lef/fakeregfile_*.lef] [glob -nocomplain views/*.lef build/*/abstract/*.lef]] {
  read_lef $lef
}
read_def $eco_dir/final.def

# Show the cells and the nets of the change alone
# The other signal nets and the grid would hide the few new wires, so only the changed nets are drawn, in the
# highlight colour, over the placed cells.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set changed {}
set list [open $eco_dir/changed_nets.txt]
foreach line [split [read $list] "\n"] {
  if {[llength $line] == 2 && ![string match spare_*_tie_lo [lindex $line 0]]} {
    lappend changed [lindex $line 0]
  }
}
close $list
foreach name $changed {
  select -type Net -name $name -highlight 0
}
puts "picture: [llength $changed] nets highlighted"

# Save the spine around the ring node and the verdict registers
set area {120 60 260 130}
save_image -area $area -resolution 0.2 $eco_dir/eco_nets.png
puts "picture: $eco_dir/eco_nets.png"
