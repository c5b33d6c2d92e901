# Budget partition floorplan

source flow/qpv_budget/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell area as it will stand after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Collect the table macros, way A first
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap item [lsort -dictionary -index 0 $macros] {lindex $item 1}]
if {[llength $macros] != 16} {
  error "budget floorplan: [llength $macros] table macros, 16 expected"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

# Size the macro groups
# A group is two back-to-back pairs whose pin edges face a shared gap, and each row holds a group at either end.
# The gap in front of a pin edge is the escape of 210 pins on M4 through M3 and M5 tracks.
set pin_gap 4.5
set row_gap 1.0
set pin_opening 30.0
set group_width [expr {4 * $macro_width + 4 * $pin_gap}]
set blocked_area [expr {4 * $group_width * ($macro_height + $row_gap)}]

# Size the core at 52% of the area left by macros and gaps, with the planned 140 by 90 aspect
# The rows need both groups and the pin opening between them, and at least ten microns of logic between the rows.
set utilization 0.52
set site_width 0.054
set row_height 0.270
set core_area [expr {$cell_area / $utilization + $blocked_area}]
set core_width [expr {max(sqrt($core_area * 140.0 / 90.0), 2 * $group_width + $pin_opening)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {max($core_area / $core_width, 2 * ($macro_height + $row_gap) + 10.0)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set start_utilization [expr {$cell_area / ($core_width * $core_height - $blocked_area)}]
puts [format "budget core %.2f x %.2f um for %.0f um2 of cells, starting at %.1f%%" \
  $core_width $core_height $cell_area [expr {100 * $start_utilization}]]

set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers {*}$routing_layers

# Place way A along the north edge and way B along the south edge
# Each pair stands back to back (N and FN in the north row, FS and S in the south row), so pins face the gaps.
# Every macro starts 0.032 um past an M5 pitch, so that the M5 track beyond a pin edge clears the pins
# by 0.008 um on either orientation. With a track through the pins, detailed routing left about 650
# spacing and short markers on M4 along each such edge, and with a track over their outer ends, as
# the mirrored macros had on the pitch, up to 57 markers.
# The two macros of a pair stand at least 0.036 um apart, because their M1 to M3 obstructions break
# the 0.018 um spacing rule when closer. A mirrored macro whose pin edge lies 0.088 um past the
# 0.144 um period of the M3 and M5 tracks left about 370 markers along that edge in some routes, and
# none at 0.040 or 0.136, so such a macro moves one M5 pitch further.
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set row_y [list [expr {$core_y1 - $macro_height}] $core_y0]
set row_orients {{R0 MY} {MX R180}}
set pitch 0.048
set pin_offset 0.032
set pair_sliver 0.036
set track_period 0.144
set bad_phase 0.088
for {set index 0} {$index < 16} {incr index} {
  set row [expr {$index / 8}]
  set slot [expr {$index % 8}]
  set side [expr {$slot % 2}]
  if {$slot == 0} {
    set cursor [expr {$core_x0 + $pin_gap}]
  } elseif {$slot == 4} {
    set cursor [expr {$core_x1 - $group_width + $pin_gap}]
  } elseif {$side == 0} {
    set cursor [expr {$cursor + 2 * $pin_gap}]
  }
  set x [expr {ceil(($cursor - $pin_offset) / $pitch) * $pitch + $pin_offset}]
  if {$side == 1 && abs(fmod($x + $macro_width, $track_period) - $bad_phase) < 0.001} {
    set x [expr {$x + $pitch}]
  }
  set cursor [expr {$x + $macro_width + $pair_sliver}]
  place_macro -macro_name [[lindex $macros $index] getName] -location [list $x [lindex $row_y $row]] \
    -orientation [lindex $row_orients $row $side]
}

# Put the pins in the opening of the south edge, which faces the egress region
set opening_x0 [expr {$core_x0 + $group_width}]
set opening_x1 [expr {$core_x1 - $group_width}]
set_io_pin_constraint -pin_names [get_ports *] -region bottom:$opening_x0-$opening_x1
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.144

# Insert taps and cut the rows under the macros and their gaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $pin_gap -halo_width_y $row_gap

# Swap in scan flops
source flow/common/scan_swap.tcl

# Set spare modules on a grid between the macro rows and in the pin openings of both rows
# The band between the rows holds three rows of eight, each opening two modules, one above the other.
source flow/common/spare_cells.tcl
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set band_y0 [expr {$core_y0 + $macro_height + $row_gap}]
set band_y1 [expr {$core_y1 - $macro_height - $row_gap}]
set spare_columns 8
for {set row 0} {$row < 3} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $core_width / $spare_columns}]
    set y [expr {$band_y0 + ($row + 0.5) * ($band_y1 - $band_y0) / 3}]
    insert_spare_module b$row$column $x $y $clock_net
  }
}
set opening_x [expr {($core_x0 + $core_x1) / 2}]
foreach {name y} [list \
    n0 [expr {$core_y1 - $macro_height / 3}] n1 [expr {$core_y1 - 2 * $macro_height / 3}] \
    s0 [expr {$core_y0 + $macro_height / 3}] s1 [expr {$core_y0 + 2 * $macro_height / 3}]] {
  insert_spare_module $name $opening_x $y $clock_net
}
report_spare_cells

# Build the grid
source flow/qpv_budget/pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
