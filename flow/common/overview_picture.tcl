# Top overview picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/pepino_qpv/final.def"}]
set out_file [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "doc/images/pepino_qpv_overview.png"}]
set width 800

# Read the views and the routed top
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [list $platform_dir/lef/fakeregfile_64x64.lef views/droop_temp_sensor.lef \
    build/qpv_lane/abstract/qpv_lane.lef build/qpv_budget/abstract/qpv_budget.lef] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Sort the large instances by master
array set groups {qpv_lane {} qpv_budget {} fakeregfile_64x64 {} droop_temp_sensor {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists groups($master)]} {
    lappend groups($master) $inst
  }
}
foreach master [array names groups] {
  if {[llength $groups($master)] == 0} {
    error "overview_picture: no $master in $def_file"
  }
}

# Hide the wires, the supply mesh and the fill
# The partitions' M6 supply pins and everything above them would cover the blocks, so those layers go too.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
foreach layer {M6 M7 M8 M9 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Colour each kind of block
set colour_group {qpv_lane 0 qpv_budget 1 fakeregfile_64x64 2 droop_temp_sensor 3}
dict for {master group} $colour_group {
  foreach inst $groups($master) {
    gui::highlight_inst [$inst getName] $group
  }
}

# Label the blocks from their outlines
proc box_um {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
foreach inst $groups(qpv_lane) {
  lassign [box_um $inst] x0 y0 x1 y1
  gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$inst getName] center black 14
}
set budget [lindex $groups(qpv_budget) 0]
lassign [box_um $budget] x0 y0 x1 y1
gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2 + 5}] [$budget getName] center black 14
gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2 - 7}] "16 SRAM macros inside" center black 14
set budget_y0 $y0

set macro_x0 1e9
set macro_x1 -1e9
set macro_y1 -1e9
foreach inst $groups(fakeregfile_64x64) {
  lassign [box_um $inst] x0 y0 x1 y1
  set macro_x0 [expr {min($macro_x0, $x0)}]
  set macro_x1 [expr {max($macro_x1, $x1)}]
  set macro_y1 [expr {max($macro_y1, $y1)}]
}
gui::add_label [expr {($macro_x0 + $macro_x1) / 2}] [expr {$macro_y1 + 10}] \
  "delay line, [llength $groups(fakeregfile_64x64)] SRAM macros" center white 14
gui::add_label [expr {($macro_x0 + $macro_x1) / 2}] [expr {($macro_y1 + $budget_y0) / 2 + 8}] \
  "egress region" center white 14

lassign [box_um [lindex $groups(droop_temp_sensor) 0]] x0 y0 x1 y1
gui::add_label [expr {$x1 + 8}] [expr {($y0 + $y1) / 2}] "sensor" "left center" white 14
gui::add_label [expr {$x0 / 2}] [expr {($y0 + $y1) / 2}] "spine" center white 14

# Save the whole die at the picture's width
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width $width $out_file
puts "overview_picture: $out_file"
