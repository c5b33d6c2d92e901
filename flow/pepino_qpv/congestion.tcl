# Top congestion map

set start_db build/pepino_qpv/cts.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/pepino_qpv/setup.tcl
set_routing_layers {*}$routing_layers

# Route once without the congestion passes, so that the first demand shows
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $build_dir/congestion_first.rpt

# Name the spine beside the sensor and the trunk opening for the map
# The first spans 20 um on either side of the sensor's centre across the spine, the second the channel
# between u_lane3 and u_budget, 15 um wider on each side.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    droop_temp_sensor { set sensor [$inst getBBox] }
    qpv_budget { set budget [$inst getBBox] }
  }
  if {[$inst getName] eq "u_lane3"} {
    set lane3 [$inst getBBox]
  }
}
set sensor_x [ord::dbu_to_microns [expr {([$sensor xMin] + [$sensor xMax]) / 2}]]
set boxes [list \
  [format "sensor:%.1f,%.1f,%.1f,%.1f" [expr {$sensor_x - 20}] [ord::dbu_to_microns [$lane3 yMax]] \
    [expr {$sensor_x + 20}] [ord::dbu_to_microns [[[$block findInst u_lane1] getBBox] yMin]]] \
  [format "opening:%.1f,%.1f,%.1f,%.1f" [expr {[ord::dbu_to_microns [$lane3 xMax]] - 15}] \
    [ord::dbu_to_microns [$lane3 yMax]] [expr {[ord::dbu_to_microns [$budget xMin]] + 15}] \
    [ord::dbu_to_microns [$budget yMin]]]]
set out [open $build_dir/congestion_boxes.txt w]
puts $out [join [lmap box $boxes {string cat "--box " $box}] " "]
close $out
