# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SNS -pin_pattern {^VDD_SNS$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS_SNS -pin_pattern {^VSS_SNS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "droop_temp_sensor"} {
    set sensor $inst
  }
}

# Lay out the bump array
# Bumps stand on a 30 um grid about the die's centre, VDD and VSS alternating as on a checkerboard, each a 16 um
# pad whose whole footprint lies inside the die. The M9 mesh repeats every 6 um, a fifth of the bump pitch, so
# every pad sits on it alike. Its west edge falls 0.5 um into a VDD strap, which gives each net 5.5 um of
# strap under its pads. Pads whose edges met the mesh otherwise fed VDD on three straps and VSS on two.
# The grid centres its first strap, a VSS one, on the offset, and the VDD strap follows one pitch step later.
set bump_pitch 30.0
set bump_size 16.0
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.0
set mesh_offset 2.0
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die getDX]]
set die_height [ord::dbu_to_microns [$die getDY]]
set core_x [ord::dbu_to_microns [$core xMin]]
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set centred_x [expr {($die_width - $bump_pitch * ($columns - 1)) / 2}]
set vdd_strap_x [expr {$core_x + $mesh_offset + $mesh_spacing + $mesh_width / 2}]
set aligned_x [expr {$vdd_strap_x + 0.5 + $bump_size / 2}]
set first_x [expr {$aligned_x + $mesh_pitch * round(($centred_x - $aligned_x) / $mesh_pitch)}]
if {$first_x - $bump_size / 2 < 0 || $first_x + $bump_pitch * ($columns - 1) + $bump_size / 2 > $die_width} {
  set first_x [expr {$first_x - $mesh_pitch}]
}
set first_y [expr {round(($die_height - $bump_pitch * ($rows - 1)) / 2 / 0.08) * 0.08}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
  }
}

# Give the sensor the VDD and VSS sites nearest its centre
# Taking one site of each kind keeps the checkerboard of the core bumps intact around them.
set sensor_box [$sensor getBBox]
set sensor_x [ord::dbu_to_microns [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]]
set sensor_y [ord::dbu_to_microns [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2}]]
foreach kind {VDD VSS} {
  set nearest -1
  set best 1e9
  set index 0
  foreach bump $bumps {
    lassign $bump net x y
    set distance [expr {hypot($x - $sensor_x, $y - $sensor_y)}]
    if {$net eq $kind && $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  lset bumps $nearest 0 ${kind}_SNS
  set sensor_bump($kind) [lrange [lindex $bumps $nearest] 1 2]
  puts [format "pdn: %s_SNS bump at (%.2f, %.2f), %.1f um from the sensor" $kind {*}$sensor_bump($kind) $best]
}
puts "pdn: [llength $bumps] bump sites, $columns x $rows at $bump_pitch um"

# Keep the core's M8 and M9 out from under the sensor bumps and the pair's path
# The pair runs on M8 from its bumps to the sensor's M7 pins, so one box over both pads covers it, with 1 um
# of space to the cut core straps.
proc um_to_dbu {value} {
  expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}
}
set half_pad [expr {$bump_size / 2}]
set corridor [list \
  [expr {min([lindex $sensor_bump(VDD) 0], [lindex $sensor_bump(VSS) 0]) - $half_pad - 1.0}] \
  [expr {min([lindex $sensor_bump(VDD) 1], [lindex $sensor_bump(VSS) 1]) - $half_pad - 1.0}] \
  [expr {max([lindex $sensor_bump(VDD) 0], [lindex $sensor_bump(VSS) 0]) + $half_pad + 1.0}] \
  [expr {max([lindex $sensor_bump(VDD) 1], [lindex $sensor_bump(VSS) 1]) + $half_pad + 1.0}]]
set corridor_obstructions {}
foreach layer_name {M8 M9} {
  lappend corridor_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    {*}[lmap value $corridor {um_to_dbu $value}]]
}

# Rails and M5 and M6 straps in the top's own regions, and M7 to M9 over the whole die
# M6 and M8 both run east to west, so M7 straps carry the partitions' M6 pins and the top's own M6 up to the mesh.
# Cut pitches keep the vias at the deck's spacing on V6 and V8. M8 and M9 take their widest straps at a 6 um
# pitch, so that every pad covers two or three straps of its net: at 1.6 um and 10.8 um one M9 strap under a pad
# carried 13 mA, and the delay line dropped 33 mV.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# Add an M5 pair just inside every row end that the pitch leaves long
# Rows stop 4.5 um from each macro and at the sensor's halo, off the phase of the core straps, which left up to
# 4.6 um of rail past the last via. The delay line's clock buffers stand on those ends east of it. An end longer
# than half a pitch drops more at its tip than the middle of any span between two vias. Rows shorter than a
# pitch lie in channels, which the grid straps by itself. The pair sits on the half-track positions of M5 like
# the core straps, VSS first. An east pair ends a strap width inside the row, since at the core's east edge the
# grid refuses a pair that reaches past the core. Each pair then moves into its row until clear of the core
# straps.
source flow/common/strap_pair.tcl
set strap_width 0.12
set pair_step [expr {$strap_width + 0.072}]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {$x1 - $x0 >= 5.4} {
    lappend row_spans [list $x0 $x1]
  }
}
set end_offsets {}
foreach span [lsort -unique $row_spans] {
  lassign $span x0 x1
  set first [expr {$core_x + 0.3 + ceil(($x0 + $strap_width / 2 - $core_x - 0.3) / 5.4) * 5.4}]
  if {$first + $pair_step - $x0 > 2.7} {
    set centre [expr {0.036 + ceil(($x0 + $strap_width / 2 - 0.036) / 0.048) * 0.048}]
    lappend end_offsets [format %.3f [expr {[clear_strap_pair $centre 0.048 $core_x] - $core_x}]]
  }
  set last [expr {$core_x + 0.3 + floor(($x1 - $strap_width / 2 - $pair_step - $core_x - 0.3) / 5.4) * 5.4}]
  if {$x1 - $last > 2.7} {
    set centre [expr {0.036 + floor(($x1 - 2 * $strap_width - $pair_step - 0.036) / 0.048) * 0.048}]
    lappend end_offsets [format %.3f [expr {[clear_strap_pair $centre -0.048 $core_x] - $core_x}]]
  }
}
set end_offsets [lsort -unique -real $end_offsets]
puts "pdn: M5 pairs added at row ends, offsets $end_offsets um"
foreach offset $end_offsets {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 supply pins to M7 straps of their own
# The budget partition draws 127 mW through its thin M6 pins. With the core's M7 every 10.8 um it dropped 48 mV
# while the top's cells beside it saw 5 mV, so M7 runs four times as dense over every partition.
define_pdn_grid -name partitions -macro -cells {qpv_lane qpv_budget}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

# Strap the delay-line macros' M4 supply bars up to the mesh
# Each macro draws 2 mW besides its Liberty power, and the nine stand together on the south edge, so they get
# their own M5 to M7 straps. At 0.8 ns a macro draws 8.9 mW, and with 0.12 um M5 and M6 and M7 at a 2.7 um
# pitch the row dropped 11.3 mV, over the top's 10.5 mV. M5 at 0.408 um puts more cuts on every crossing of
# a supply bar, and M6 and M7 at their widest 0.544 um run at 1.35 um, which spread the current along the
# row and down from M8. The widest M5 (0.504 um) gained 0.2 mV more but comes within 0.17 um of the pins.
define_pdn_grid -name delay_line -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid delay_line -layer M5 -width 0.408 -spacing 0.267 -pitch 1.35 -offset 1.0
add_pdn_stripe -grid delay_line -layer M6 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid delay_line -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 0.5
add_pdn_connect -grid delay_line -layers {M4 M5}
add_pdn_connect -grid delay_line -layers {M5 M6}
add_pdn_connect -grid delay_line -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid delay_line -layers {M7 M8}

pdngen
foreach obstruction $corridor_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Draw one supply shape or a field of single-cut vias on a net
proc supply_box {net layer_name box} {
  set swire [lindex [$net getSWires] 0]
  if {$swire eq ""} {
    set swire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] {*}[lmap value $box {um_to_dbu $value}] STRIPE
}
proc via_field {net via_name box pitch} {
  set swire [lindex [$net getSWires] 0]
  set via [[ord::get_db_tech] findVia $via_name]
  lassign $box x0 y0 x1 y1
  set count 0
  for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1 - $pitch / 2 + 1e-6} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1 - $pitch / 2 + 1e-6} {set y [expr {$y + $pitch}]} {
      odb::dbSBox_create $swire $via [um_to_dbu $x] [um_to_dbu $y] STRIPE
      incr count
    }
  }
  return $count
}
proc overlap {first second} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  list [expr {max($a0, $c0)}] [expr {max($b0, $d0)}] [expr {min($a1, $c1)}] [expr {min($b1, $d1)}]
}

# Bring the sensor pair down from its bumps
# Four M9 straps under each pad, three M8 straps from there across the sensor's M7 pin, and via fields where
# they cross. The M8 straps sit inside the pin's height, and VDD_SNS ends before the VSS_SNS pin. They are as
# wide as M8 allows, since two straps of 1.6 um dropped VSS_SNS by 10.8 mV over the 22 um to its bump.
set strap_width 2.0
foreach kind {VDD VSS} {
  set net [$block findNet ${kind}_SNS]
  set pin_box [[$sensor findITerm ${kind}_SNS] getBBox]
  set pin [lmap value [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] {ord::dbu_to_microns $value}]
  lassign $sensor_bump($kind) bump_x bump_y
  set pad [list [expr {$bump_x - $half_pad}] [expr {$bump_y - $half_pad}] [expr {$bump_x + $half_pad}] [expr {$bump_y + $half_pad}]]

  set verticals {}
  foreach offset {-6.0 -2.0 2.0 6.0} {
    set x [expr {$bump_x + $offset}]
    set box [list [expr {$x - $strap_width / 2}] [lindex $pad 1] [expr {$x + $strap_width / 2}] [lindex $pad 3]]
    supply_box $net M9 $box
    lappend verticals $box
  }

  set left [expr {min([lindex $pad 0], [lindex $pin 0])}]
  set right [expr {max([lindex $pad 2], [lindex $pin 2])}]
  if {$kind eq "VDD"} {
    set right [expr {max([lindex [lindex $verticals end] 2], [lindex $pin 2])}]
    set vdd_right $right
  } else {
    set left [expr {min([lindex [lindex $verticals 0] 0], [lindex $pin 0])}]

    # Keep VSS_SNS 1 um clear of the end of VDD_SNS on M8
    # The two pins lie 0.35 um apart on the sensor's M7, and with the wider lanes of the 0.8 ns grade both M8
    # straps ended over them, which broke the spacing of 2 um wide M8 three times.
    set left [expr {max($left, $vdd_right + 1.0)}]
  }
  set pin_height [expr {[lindex $pin 3] - [lindex $pin 1]}]
  set vias 0
  foreach share {0.15 0.5 0.85} {
    set y [expr {round(([lindex $pin 1] + $share * $pin_height) / 0.08) * 0.08}]
    set horizontal [list $left [expr {$y - $strap_width / 2}] $right [expr {$y + $strap_width / 2}]]
    supply_box $net M8 $horizontal
    foreach vertical $verticals {
      incr vias [via_field $net VIA89 [overlap $horizontal $vertical] 0.114]
    }
    incr vias [via_field $net VIA78 [overlap $horizontal $pin] 0.1]
  }
  puts "pdn: ${kind}_SNS drawn with $vias vias"
}

# Make each bump a pin on the M9 straps of its net under the pad
# The pins mark the feed points for the drop analysis and show which sites the sensor pair took.
foreach name {VDD VSS VDD_SNS VSS_SNS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {ord::dbu_to_microns $value}]
      }
    }
  }
  set pins 0
  foreach bump $bumps {
    lassign $bump net_name x y
    if {$net_name ne $name} {
      continue
    }
    set pad [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
    foreach strap $straps {
      lassign [overlap $pad $strap] x0 y0 x1 y1
      if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer M9] {*}[lmap value [list $x0 $y0 $x1 $y1] {um_to_dbu $value}]
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  puts "pdn: $name has $pins bump pins"
}
