# Layout picture

set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the views and the placed DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob -nocomplain $platform_dir/lef/fakeregfile_*.lef] [glob -nocomplain views/*.lef build/*/abstract/*.lef]] {
  read_lef $lef
}
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/$level/place.def"}]
read_def $def_file

# Save the picture of the whole die
# An offscreen session has no window to frame the view, so the area is given.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {max([lindex $area 2], [lindex $area 3]) / 1600.0}]
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution $resolution build/$level/$level.png
puts "picture: build/$level/$level.png"
