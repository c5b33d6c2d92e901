# Top placement

set start_db build/pepino_qpv/floorplan.odb
source flow/pepino_qpv/setup.tcl
set_routing_layers {*}$routing_layers

# Spread the cells once without timing
global_placement -density 0.70 -pad_left 1 -pad_right 1

# Find the pins that a register drives and the pin that drives it
# Both walks pass the buffers and inverters that synthesis puts behind a flop's QN.
set block [ord::get_db_block]
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}
proc port_point {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc load_points {flop} {
  set points {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend points [port_point $bterm]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst eq $flop} {
        continue
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend points [pin_point $iterm]
      }
    }
  }
  return $points
}
proc driver_point {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [port_point $bterm]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [pin_point $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Index the row segments by height for the nearest free site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_heights [lsort -integer [dict keys $row_segments]]
proc nearest_site {x y width} {
  global row_segments row_heights site_width
  set index [lsearch -sorted -integer -bisect $row_heights $y]
  set best {}
  set best_cost 1e12
  foreach step {1 -1} {
    for {set i [expr {$step > 0 ? max($index, 0) : $index - 1}]} {$i >= 0 && $i < [llength $row_heights]} {incr i $step} {
      set row_y [lindex $row_heights $i]
      if {abs($row_y - $y) >= $best_cost} {
        break
      }
      foreach segment [dict get $row_segments $row_y] {
        lassign $segment x0 x1 orient
        set site_x [expr {$x0 + round((min(max($x, $x0), $x1 - $width) - $x0) / double($site_width)) * $site_width}]
        set cost [expr {abs($site_x - $x) + abs($row_y - $y)}]
        if {$site_x >= $x0 && $site_x + $width <= $x1 && $cost < $best_cost} {
          set best_cost $cost
          set best [list $site_x $row_y $orient]
        }
      }
    }
  }
  return $best
}

# Move registers of the stream to where their bits go
# Placement alone leaves a register anywhere on the straight way between its source and its loads, and
# took the delay line's write register into the spine. A register of the rule "loads" stands at the mean
# of the pins that it drives, one of the rule "between" halfway from its source to that mean.
set stream_registers {}
proc place_stream {patterns rule} {
  global block stream_registers
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    set points [load_points $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0] / double([llength $points])}]
      set y [expr {$y + [lindex $point 1] / double([llength $points])}]
    }
    if {$rule eq "between"} {
      set source [driver_point $inst]
      if {[llength $source] == 2} {
        set x [expr {($x + [lindex $source 0]) / 2.0}]
        set y [expr {($y + [lindex $source 1]) / 2.0}]
      }
    }
    set site [nearest_site [expr {int($x)}] [expr {int($y)}] [[$inst getMaster] getWidth]]
    if {[llength $site] != 3} {
      continue
    }
    lassign $site site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    lappend stream_registers $inst
    incr moved
  }
  puts "place: $moved registers of $patterns by $rule"
}
place_stream {u_delay_line.write_row*} loads
place_stream {u_trunk_west.* u_trunk_middle.*} loads
place_stream {u_delay_line.haul_*} between
place_stream {u_ingress.dispatch_*} between
place_stream {u_delay_line.haul_*} between
place_stream {u_ingress.ingress_beat*} between
place_stream {u_egress.pkt_out_*} between

# Hand the spare module nearest the ring node to ring_clk
source flow/common/spare_cells.tcl
set ring_x 0.0
set ring_y 0.0
set ring_registers [all_registers -clock ring_clk]
foreach register $ring_registers {
  lassign [[$block findInst [get_full_name $register]] getLocation] x y
  set ring_x [expr {$ring_x + $x / double([llength $ring_registers])}]
  set ring_y [expr {$ring_y + $y / double([llength $ring_registers])}]
}
set ring_module ""
set ring_distance 1e12
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_flop0$} [$inst getName] -> module]} {
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
    if {$distance < $ring_distance} {
      set ring_distance $distance
      set ring_module $module
    }
  }
}
clock_spare_module $ring_module [[$block findBTerm ring_clk] getNet]
puts [format "place: spare module %s on ring_clk, %.1f um from the ring node's mean" $ring_module \
  [ord::dbu_to_microns [expr {int($ring_distance)}]]]

# Stitch the top's own chains along the first placement
# Slices 0 to 27 pass through the partitions, as the netlist already connects them.
set scan_chains {clk {28 7} ring_clk {35 1}}
source flow/common/scan_stitch.tcl

# Place again with timing, now that the chains are wired
# The stream's registers hold their places meanwhile, and legalization moves them last. The placer's own
# repairs are kept out of the netlist, since they stayed in it and added a third to the cell area.
foreach inst $stream_registers {
  $inst setPlacementStatus FIRM
}
global_placement -density 0.70 -pad_left 1 -pad_right 1 -timing_driven -incremental -keep_resize_below_overflow 0
foreach inst $stream_registers {
  $inst setPlacementStatus PLACED
}

# Carry the partitions' scan inputs from the west edge
# A BUFx4 every 60 um took 79 ps a hop at placement and left the budget partition's inputs 109 ps short;
# a BUFx12f every 60 um left them 76 ps to spare before the tree.
set scan_hop_limit_um 20.0
buffer_partition_scan_inputs BUFx12f_ASAP7_75t_R 60.0

# Share the delay line's tie cells
# Synthesis ties every constant macro pin to one cell, which repair splits into a cell for each pin, 645 in
# all. Each macro instead gets one tie cell for every 16 neighbouring pins of one value, next to them.
proc share_macro_ties {macro_master group_size} {
  global block
  set groups [dict create]
  set old_ties [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set tie_master [[$driver getInst] getMaster]
        if {[$driver isOutputSignal] && [string match TIE* [$tie_master getName]]} {
          lassign [$iterm getAvgXY] found x y
          dict lappend groups [list [$inst getName] [$tie_master getName]] [list $x $y $iterm]
          dict set old_ties [$driver getInst] 1
        }
      }
    }
  }
  set created 0
  dict for {key pins} $groups {
    lassign $key macro_name tie_name
    set tie_master [[ord::get_db] findMaster $tie_name]
    set output_pin [expr {[string match TIEHI* $tie_name] ? "H" : "L"}]
    set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
    for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
      set group [lrange $pins $first [expr {$first + $group_size - 1}]]
      set x 0.0
      set y 0.0
      foreach pin $group {
        set x [expr {$x + [lindex $pin 0] / double([llength $group])}]
        set y [expr {$y + [lindex $pin 1] / double([llength $group])}]
      }
      set name "[regsub -all {[^A-Za-z0-9_]} $macro_name _]_tie[string tolower $output_pin]_$first"
      set tie [odb::dbInst_create $block $tie_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $output_pin] connect $net
      foreach pin $group {
        set iterm [lindex $pin 2]
        $iterm disconnect
        $iterm connect $net
      }
      lassign [nearest_site [expr {int($x)}] [expr {int($y)}] [$tie_master getWidth]] site_x site_y orient
      $tie setOrient $orient
      $tie setLocation $site_x $site_y
      $tie setPlacementStatus PLACED
      $net setDoNotTouch 1
      incr created
    }
  }

  # Remove the tie cells left without loads
  foreach tie [dict keys $old_ties] {
    set net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  puts "place: $created tie cells for the constant pins of $macro_master"
}
share_macro_ties fakeregfile_64x64 16

# Repair slew, load and setup, then legalize
# Slew keeps a third in hand, because the stream's long nets came out of extraction up to 30% slower
# than their estimate here.
buffer_block_outputs
estimate_parasitics -placement
repair_design -slew_margin 35
repair_timing -setup
buffer_bare_inputs
detailed_placement
check_placement

# Report setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/place.odb
write_def $build_dir/place.def
