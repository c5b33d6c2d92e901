# Lane floorplan

source flow/qpv_lane/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell area as it will stand after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Size the core at 58% with the planned 96 by 62 aspect
set utilization 0.58
set aspect [expr {62.0 / 96.0}]
set site_width 0.054
set row_height 0.270
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "lane core %.2f x %.2f um for %.0f um2 of cells" $core_width $core_height $cell_area]

# Leave a ring of four rows for the pins and the grid's edge
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers {*}$routing_layers

# Put every pin on the south edge, which faces the spine
# The top places lanes 2 and 3 mirrored (FS), so the same edge faces the spine there too.
set_io_pin_constraint -pin_names [get_ports *] -region bottom:*
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.144

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Swap in scan flops
source flow/common/scan_swap.tcl

# Set spare modules on a grid of 7 by 4 over the core
# At a pitch of about 15 by 17 um every cell has a module of each type within 14 um.
source flow/common/spare_cells.tcl
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set spare_columns 7
set spare_rows 4
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$margin + ($column + 0.5) * $core_width / $spare_columns}]
    set y [expr {$margin + ($row + 0.5) * $core_height / $spare_rows}]
    insert_spare_module m$row$column $x $y $clock_net
  }
}
report_spare_cells

# Build the grid
source flow/qpv_lane/pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
