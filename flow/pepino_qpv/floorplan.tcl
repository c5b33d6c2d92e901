# Top floorplan

source flow/pepino_qpv/setup.tcl
set block [ord::get_db_block]

# Find the partitions, the delay line and the sensor by master
set lanes {}
set budget ""
set delay_macros {}
set sensor ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    qpv_lane { lappend lanes [list [$inst getName] $inst] }
    qpv_budget { set budget $inst }
    fakeregfile_64x64 { lappend delay_macros [list [$inst getName] $inst] }
    droop_temp_sensor { set sensor $inst }
  }
}
set lanes [lmap item [lsort -dictionary -index 0 $lanes] {lindex $item 1}]
set delay_macros [lmap item [lsort -dictionary -index 0 $delay_macros] {lindex $item 1}]
if {[llength $lanes] != 4 || $budget eq "" || [llength $delay_macros] != 9 || $sensor eq ""} {
  error "top floorplan: found [llength $lanes] lanes, [llength $delay_macros] delay-line macros, budget '$budget', sensor '$sensor'"
}
proc size_um {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [size_um [lindex $lanes 0]] lane_width lane_height
lassign [size_um $budget] budget_width budget_height
lassign [size_um [lindex $delay_macros 0]] delay_width delay_height
lassign [size_um $sensor] sensor_width sensor_height

# Derive the die from the partitions' outlines and the bump array
# Lanes stand in two pairs around the spine, with plain channels between them and beside the budget partition.
# Channels are drawn 0.1 um inside their 12 um limit, because placement moves partitions onto the site grid.
# The spine is the least that keeps seven rows of bumps, 6 x 30 + 16 = 196 um of die, rounded up to a whole
# micron. Global routing of that floorplan overflowed only beside the sensor, as the earlier 54 um spine
# did, and the trunk opening below the budget partition follows from it.
set channel 11.9
set margin 2.16
set bump_rows 7
set spine [expr {ceil(($bump_rows - 1) * 30.0 + 16.0 - 2 * $margin - 2 * $lane_height)}]
set core_width [expr {2 * $lane_width + 2 * $channel + $budget_width}]
set core_height [expr {2 * $lane_height + $spine}]
set trunk_opening [expr {$core_height - $budget_height - $lane_height}]
puts [format "top core %.2f x %.2f um, spine %.1f um, trunk opening %.2f um" $core_width $core_height $spine $trunk_opening]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers {*}$routing_layers

# Snap coordinates to the M6 pitch, which suits every macro's pins
# Macros on the core's low edges round up and those on its high edges round down, to stay inside.
proc snap_up {value} {
  expr {ceil($value / 0.064 - 1e-6) * 0.064}
}
proc snap_down {value} {
  expr {floor($value / 0.064 + 1e-6) * 0.064}
}

# Place the lanes with their pin edges on the spine
# Lanes 0 and 1 sit north of the spine, lanes 2 and 3 south of it mirrored (FS), so all four pin edges face it.
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set lane_x [list [snap_up $x0] [snap_down [expr {[snap_up $x0] + $lane_width + $channel}]]]
set north_y [snap_down [expr {$y1 - $lane_height}]]
foreach lane $lanes index {0 1 2 3} {
  set x [lindex $lane_x [expr {$index % 2}]]
  if {$index < 2} {
    place_macro -macro_name [$lane getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$lane getName] -location [list $x [snap_up $y0]] -orientation MX
  }
}

# Pull the east lanes west until their channel is inside its limit
# Placement aligns a partition's pins with the tracks, which moved the east lanes of a 110.538 um lane 0.1 um
# east and opened the channel to 12.01 um.
set lane_rows [list [list [lindex $lanes 0] [lindex $lanes 1] $north_y R0] [list [lindex $lanes 2] [lindex $lanes 3] [snap_up $y0] MX]]
foreach lane_row $lane_rows {
  lassign $lane_row west_lane east_lane lane_y orientation
  set request [lindex $lane_x 1]
  while {[ord::dbu_to_microns [[$east_lane getBBox] xMin]] - [ord::dbu_to_microns [[$west_lane getBBox] xMax]] > $channel + 0.05} {
    set request [expr {$request - 0.064}]
    $east_lane setPlacementStatus PLACED
    place_macro -macro_name [$east_lane getName] -location [list $request $lane_y] -orientation $orientation
  }
  puts [format "top: channel %s to %s %.3f um" [$west_lane getName] [$east_lane getName] \
    [expr {[ord::dbu_to_microns [[$east_lane getBBox] xMin]] - [ord::dbu_to_microns [[$west_lane getBBox] xMax]]}]]
}

# Place the budget partition in the north-east corner, request and reply pins facing the egress region
set egress_x [snap_down [expr {$x1 - $budget_width}]]
place_macro -macro_name [$budget getName] -location [list $egress_x [snap_down [expr {$y1 - $budget_height}]]] -orientation R0

# Center the sensor on the lanes' common corner
set corner_x [expr {$x0 + $lane_width + $channel / 2}]
set corner_y [expr {$y0 + $lane_height + $spine / 2}]
set sensor_x [snap_up [expr {$corner_x - $sensor_width / 2}]]
set sensor_y [snap_up [expr {$corner_y - $sensor_height / 2}]]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0

# Place the delay line along the south edge of the egress region
# Pairs stand face to face (FN then N) so that both pin edges open onto one gap, which the trunk feeds from the north.
# The ninth macro stands alone at the east end with its own gap.
set pin_gap 4.5
set cursor [expr {$egress_x + $pin_gap}]
foreach macro $delay_macros index {0 1 2 3 4 5 6 7 8} {
  if {$index % 2 == 1 || $index == 8} {
    set cursor [expr {$cursor + 2 * $pin_gap}]
    set orient R0
  } else {
    set orient MY
  }
  set x [snap_up $cursor]
  place_macro -macro_name [$macro getName] -location [list $x [snap_up $y0]] -orientation $orient
  set cursor [expr {$x + $delay_width + ($index % 2 == 1 ? 1.0 : 0.0)}]
}

# Keep the plain channels for wires and repeaters only
# Soft blockages let repair put buffers there while global placement leaves them empty.
set dbu [$block getDbUnitsPerMicron]
set channels [list \
  [list [expr {$x0 + $lane_width}] $north_y [expr {$x0 + $lane_width + $channel}] $y1] \
  [list [expr {$x0 + $lane_width}] $y0 [expr {$x0 + $lane_width + $channel}] [expr {$y0 + $lane_height}]] \
  [list [expr {$egress_x - $channel}] $north_y $egress_x $y1] \
  [list [expr {$egress_x - $channel}] $y0 $egress_x [expr {$y0 + $lane_height}]]]
foreach box $channels {
  lassign $box bx0 by0 bx1 by1
  set blockage [odb::dbBlockage_create $block [expr {int($bx0 * $dbu)}] [expr {int($by0 * $dbu)}] \
    [expr {int($bx1 * $dbu)}] [expr {int($by1 * $dbu)}]]
  $blockage setSoft
}

# Keep the sensor's halo free of cells and of M1 to M5
# Obstructions on M6 to M9 open a window in the core grid for the sensor's own pair and are removed after the grid.
set halo [ord::microns_to_dbu 3.0]
set sensor_box [$sensor getBBox]
set halo_box [list [expr {[$sensor_box xMin] - $halo}] [expr {[$sensor_box yMin] - $halo}] \
  [expr {[$sensor_box xMax] + $halo}] [expr {[$sensor_box yMax] + $halo}]]
odb::dbBlockage_create $block {*}$halo_box
set grid_window {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$halo_box]
  if {$layer_name in {M6 M7 M8 M9}} {
    lappend grid_window $obstruction
  }
}

# Place the pins on the edges the data flow gives
# Packet input, clocks, resets and scan come in on the west edge of the spine, packet output leaves east of the
# egress region, and the ring, its clock and reset and the sensor alarm use the north end of the lane 0 to 1 channel.
set spine_y0 [expr {$y0 + $lane_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
set egress_y1 [expr {$y1 - $budget_height}]
set channel_x0 [expr {$x0 + $lane_width}]
set channel_x1 [expr {$channel_x0 + $channel}]
set_io_pin_constraint -pin_names [get_ports {pkt_in_* clk rst_n scan_en test_mode scan_in* scan_out*}] -region left:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names [get_ports pkt_out_*] -region right:$y0-$egress_y1
set_io_pin_constraint -pin_names [get_ports {ring_* sensor_alarm}] -region top:$channel_x0-$channel_x1
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.128

# Insert taps and cut the rows within a pin gap of every macro
# That empties the delay line's pin gaps and puts the sensor's halo, which is narrower, wholly outside the rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $pin_gap -halo_width_y $pin_gap

# Swap in scan flops
source flow/common/scan_swap.tcl

# Set spare modules where the top's logic is
# The spine takes two rows of six, the egress region two rows of four above the delay line and one beside
# its east end, and the plain channels modules at the height of the port buffers and repeaters in them. The
# channel between the north lanes and the budget partition gets two of its own, since the wider lanes of the
# 0.8 ns grade left its cells up to 71 um from a spare, and the scan hop buffer at its south end 33 um. The
# channel between the lane columns has two south of the spine, one of them near the die's edge, where the
# smaller lanes left slew buffers 43 um from a spare, and two north of it, where the ring's input buffers sit.
# All start on clk, and placement hands the module nearest the ring node to ring_clk.
source flow/common/spare_cells.tcl
set clock_net [[$block findBTerm clk] getNet]
set spine_x1 [expr {$x0 + 2 * $lane_width + $channel}]
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 6} {incr column} {
    set x [expr {$x0 + ($column + 0.5) * ($spine_x1 - $x0) / 6}]
    set y [expr {$spine_y0 + (2 * $row + 1) * $spine / 4}]
    insert_spare_module spine$row$column $x $y $clock_net
  }
}
set delay_top 0.0
set delay_east 0.0
foreach macro $delay_macros {
  set box [$macro getBBox]
  set delay_top [expr {max($delay_top, [ord::dbu_to_microns [$box yMax]])}]
  set delay_east [expr {max($delay_east, [ord::dbu_to_microns [$box xMax]])}]
}
set egress_y0 [expr {$delay_top + $pin_gap}]
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$egress_x + ($column + 0.5) * ($x1 - $egress_x) / 4}]
    set y [expr {$egress_y0 + (2 * $row + 1) * ($egress_y1 - $egress_y0) / 4}]
    insert_spare_module egress$row$column $x $y $clock_net
  }
}
insert_spare_module egresseast [expr {$delay_east + $pin_gap + 4.0}] [expr {$y0 + 8.0}] $clock_net
insert_spare_module channelnorth [expr {$channel_x0 + $channel / 2}] [expr {$y1 - 0.3 * $lane_height}] $clock_net
insert_spare_module channelnorth1 [expr {$channel_x0 + $channel / 2}] [expr {$y1 - 0.75 * $lane_height}] $clock_net
insert_spare_module channelsouth [expr {$channel_x0 + $channel / 2}] [expr {$y0 + 0.6 * $lane_height}] $clock_net
insert_spare_module channelsouth0 [expr {$channel_x0 + $channel / 2}] [expr {$y0 + 0.15 * $lane_height}] $clock_net
insert_spare_module channeleast0 [expr {$egress_x - $channel / 2}] [expr {$y0 + 0.25 * $lane_height}] $clock_net
insert_spare_module channeleast1 [expr {$egress_x - $channel / 2}] [expr {$y0 + 0.7 * $lane_height}] $clock_net
insert_spare_module channeleast2 [expr {$egress_x - $channel / 2}] [expr {$y1 - 0.4 * $lane_height}] $clock_net
insert_spare_module channeleast3 [expr {$egress_x - $channel / 2}] [expr {$y1 - 0.85 * $lane_height}] $clock_net
report_spare_cells

# Build the grid, then reopen M6 to M9 over the sensor to signals
source flow/pepino_qpv/pdn.tcl
foreach obstruction $grid_window {
  odb::dbObstruction_destroy $obstruction
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
