# Routed layout check

set level $::env(LEVEL)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$level/final.def"}]
puts "check_layout: $level, $def_file"

set failures 0
proc result {ok message} {
  global failures
  if {$ok} {
    puts "  pass  $message"
  } else {
    incr failures
    puts "  FAIL  $message"
  }
}

# Targets of each level
# Starting utilization is the floorplan's; the routed level may grow ten points over it with the tree and repair.
set targets {
  qpv_lane {utilization 0.58}
  qpv_budget {utilization 0.52}
  pepino_qpv {utilization {}}
}
if {![dict exists $targets $level]} {
  error "check_layout: no targets for $level"
}
set slvt_limit 0.35
set channel_limit 12.0
set sensor_reach 30.0
set sensor_halo 3.0

# Read the views and the routed level
if {![file exists $def_file]} {
  error "check_layout: $def_file is missing"
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob $lef_dir/fakeregfile_*.lef] views/droop_temp_sensor.lef] {
  read_lef $lef
}
if {$level eq "pepino_qpv"} {
  foreach partition {qpv_lane qpv_budget} {
    read_lef build/$partition/abstract/$partition.lef
  }
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
  ord::dbu_to_microns $value
}
proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc overlaps {first second} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}
}
proc touches {first second} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  expr {$a0 <= $c1 && $c0 <= $a1 && $b0 <= $d1 && $d0 <= $b1}
}

# Count logic cells and their area, leaving out fill, decap and taps
set cell_area 0.0
set cells 0
set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr vt_counts $vt
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$cells == 0} {
  error "check_layout: $def_file has no logic cells"
}

# Measure utilization over the rows, which the floorplan cuts around macros and their gaps
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {$cell_area / $row_area}]
set wanted [dict get $targets $level utilization]
if {$wanted eq ""} {
  puts [format "  note  utilization %.1f%% of %.0f um2 of rows, no target at this level" [expr {100 * $utilization}] $row_area]
} else {
  result [expr {$utilization <= $wanted + 0.10}] \
    [format "routed utilization %.1f%% from a start of %.0f%%" [expr {100 * $utilization}] [expr {100 * $wanted}]]
}

# Report the Vt mix and hold the SLVT share of the level's own cells
foreach vt {R L} {
  puts [format "  note  %sVT %d of %d cells, %.1f%%" $vt [dict get $vt_counts $vt] $cells \
    [expr {100.0 * [dict get $vt_counts $vt] / $cells}]]
}
set slvt [dict get $vt_counts SL]
set share [expr {double($slvt) / $cells}]
result [expr {$share <= $slvt_limit}] [format "SLVT %d of %d cells, %.1f%% against %.0f%%" $slvt $cells \
  [expr {100 * $share}] [expr {100 * $slvt_limit}]]

if {$level ne "pepino_qpv"} {
  if {$failures} {
    puts "check_layout: $level FAILED, $failures checks"
    exit 1
  }
  puts "check_layout: $level passed"
  exit 0
}

# Find the partitions and the sensor
set lanes {}
set partitions {}
set sensors {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    qpv_lane {
      lappend lanes $inst
      lappend partitions $inst
    }
    qpv_budget {
      lappend partitions $inst
    }
    droop_temp_sensor {
      lappend sensors $inst
    }
  }
}
result [expr {[llength $lanes] == 4 && [llength $partitions] == 5 && [llength $sensors] == 1}] \
  "[llength $lanes] lanes, [llength $partitions] partitions, [llength $sensors] sensor"

# Measure the plain channels between facing partitions
# A gap over 40 um is a placement region of the top, like the spine, not a channel.
foreach first $partitions {
  foreach second $partitions {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    lassign [box_um [$first getBBox]] a0 b0 a1 b1
    lassign [box_um [$second getBBox]] c0 d0 c1 d1
    if {min($b1, $d1) - max($b0, $d0) > 0} {
      set gap [expr {max($a0, $c0) - min($a1, $c1)}]
    } elseif {min($a1, $c1) - max($a0, $c0) > 0} {
      set gap [expr {max($b0, $d0) - min($b1, $d1)}]
    } else {
      continue
    }
    if {$gap < 40.0} {
      result [expr {$gap <= $channel_limit}] [format "channel %s to %s %.2f um" [$first getName] [$second getName] $gap]
    }
  }
}

# Place the sensor on the lanes' common corner
# The corner is the mean of the lanes' outline corners, which the four lanes frame around the spine.
set sensor [lindex $sensors 0]
set sum_x 0.0
set sum_y 0.0
foreach lane $lanes {
  lassign [box_um [$lane getBBox]] x0 y0 x1 y1
  set sum_x [expr {$sum_x + $x0 + $x1}]
  set sum_y [expr {$sum_y + $y0 + $y1}]
}
set corner_x [expr {$sum_x / (2 * [llength $lanes])}]
set corner_y [expr {$sum_y / (2 * [llength $lanes])}]
set sensor_box [box_um [$sensor getBBox]]
lassign $sensor_box sx0 sy0 sx1 sy1
set center_x [expr {($sx0 + $sx1) / 2}]
set center_y [expr {($sy0 + $sy1) / 2}]
set distance [expr {hypot($center_x - $corner_x, $center_y - $corner_y)}]
result [expr {$distance <= $sensor_reach}] \
  [format "sensor centre (%.1f, %.1f) %.1f um from the lanes' corner (%.1f, %.1f)" $center_x $center_y $distance $corner_x $corner_y]

# Keep every cell out of the halo
set halo_box [list [expr {$sx0 - $sensor_halo}] [expr {$sy0 - $sensor_halo}] [expr {$sx1 + $sensor_halo}] [expr {$sy1 + $sensor_halo}]]
set intruders {}
foreach inst [$block getInsts] {
  if {$inst ne $sensor && [$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $halo_box]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells in the sensor's 3 um halo[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# Keep M1 to M5 over the sensor free of wires, supply wires too
set keep_out {M1 M2 M3 M4 M5}
set sensor_nets {VDD_SNS VSS_SNS}
set crossing {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $keep_out && [overlaps [box_um $sbox] $sensor_box]} {
          lappend crossing "[$net getName] $layer"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set shape_box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
    if {[[$shape getTechLayer] getName] in $keep_out && [overlaps $shape_box $sensor_box]} {
      lappend crossing "[$net getName] [[$shape getTechLayer] getName]"
    }
  }
}
set crossing [lsort -unique $crossing]
result [expr {[llength $crossing] == 0}] \
  "[llength $crossing] wires on M1 to M5 over the sensor[expr {[llength $crossing] ? ": [lrange $crossing 0 4]" : ""}]"

# Feed the sensor from its own pair alone
# Each net of the pair reaches only the sensor's pin of the same name, and no core supply shape touches its shapes.
set pair_shapes {}
foreach name $sensor_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    result 0 "$name exists"
    continue
  }
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  result [expr {$pins eq [list [list [$sensor getName] $name]]}] "$name reaches [llength $pins] pins: $pins"
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend pair_shapes [list $name [[$sbox getTechLayer] getName] [box_um $sbox]]
      }
    }
  }
}
set touching {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set core_box [box_um $sbox]
      foreach shape $pair_shapes {
        lassign $shape pair_name pair_layer pair_box
        if {$layer eq $pair_layer && [touches $core_box $pair_box]} {
          lappend touching "$name-$pair_name $layer"
        }
      }
    }
  }
}
set touching [lsort -unique $touching]
result [expr {[llength $pair_shapes] > 0 && [llength $touching] == 0}] \
  "[llength $pair_shapes] sensor supply shapes, [llength $touching] touching the core grid[expr {[llength $touching] ? ": $touching" : ""}]"

# Take the two bump sites nearest the sensor for the pair
# Each bump is a group of pins on its net's M9 straps under one 16 um pad, so pins of one net that lie within a pad
# of each other form one site.
set bumps {}
foreach name {VDD VSS VDD_SNS VSS_SNS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    result 0 "bump pins of $name"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set joined 0
      for {set index 0} {$index < [llength $bumps]} {incr index} {
        lassign [lindex $bumps $index] bump_name sum_x sum_y count
        if {$bump_name eq $name && abs($x - $sum_x / $count) < 16.0 && abs($y - $sum_y / $count) < 16.0} {
          lset bumps $index [list $name [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend bumps [list $name $x $y 1]
      }
    }
  }
}
set ranked [lsort -real -index 0 [lmap bump $bumps {
  lassign $bump name sum_x sum_y count
  list [expr {hypot($sum_x / $count - $center_x, $sum_y / $count - $center_y)}] $name
}]]
set nearest [lsort [lmap item [lrange $ranked 0 1] {lindex $item 1}]]
result [expr {$nearest eq {VDD_SNS VSS_SNS}}] \
  "[llength $bumps] bump sites, nearest the sensor: [join [lmap item [lrange $ranked 0 2] {format "%s %.1f um" [lindex $item 1] [lindex $item 0]}] {, }]"

# Drive sensor_alarm from the sensor through buffers alone, at the north edge
set alarm [$block findBTerm sensor_alarm]
set net [$alarm getNet]
set path {}
set reached 0
for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    break
  }
  set inst [$driver getInst]
  if {$inst eq $sensor} {
    set reached [expr {[[$driver getMTerm] getName] eq "ALARM"}]
    break
  }
  lappend path [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    break
  }
  set net [[$inst findITerm A] getNet]
}
set only_buffers [expr {[llength $path] > 0 && [llength [lsearch -all -inline -regexp -not $path {^(BUF|HB)}]] == 0}]
result [expr {$reached && $only_buffers}] "sensor_alarm from u_sensor/ALARM through [join $path {, }]"
set die [$block getDieArea]
set north 0
foreach bpin [$alarm getBPins] {
  foreach box [$bpin getBoxes] {
    if {[$box yMax] == [$die yMax]} {
      set north 1
    }
  }
}
result $north "sensor_alarm on the north edge"

# Match the sensor's LVS netlist at its pins
# The analog team's subcircuit is a black box, so every one of its pins must be a pin of the abstract
# and be wired on the placed instance.
set spice_file [expr {[info exists ::env(SENSOR_SPICE)] ? $::env(SENSOR_SPICE) : "views/droop_temp_sensor.sp"}]
set spice_pins {}
set in_subckt 0
set spice [open $spice_file]
foreach line [split [read $spice] "\n"] {
  if {[regexp -nocase {^\.subckt\s+droop_temp_sensor\s+(.*)$} $line -> pins]} {
    set spice_pins $pins
    set in_subckt 1
  } elseif {$in_subckt && [regexp {^\+\s*(.*)$} $line -> pins]} {
    append spice_pins " $pins"
  } else {
    set in_subckt 0
  }
}
close $spice
set spice_pins [lsort $spice_pins]
set lef_pins [lsort [lmap mterm [[$sensor getMaster] getMTerms] {$mterm getName}]]
result [expr {[llength $spice_pins] > 0 && $spice_pins eq $lef_pins}] \
  "[llength $spice_pins] pins in $spice_file against [llength $lef_pins] in the abstract"
set unwired {}
foreach pin $spice_pins {
  set iterm [$sensor findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend unwired $pin
  }
}
result [expr {[llength $spice_pins] > 0 && [llength $unwired] == 0}] \
  "[expr {[llength $spice_pins] - [llength $unwired]}] of [llength $spice_pins] subcircuit pins wired on [$sensor getName][expr {[llength $unwired] ? ": unwired $unwired" : ""}]"

if {$failures} {
  puts "check_layout: $level FAILED, $failures checks"
  exit 1
}
puts "check_layout: $level passed"
