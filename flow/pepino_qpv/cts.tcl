# Top clock tree

set start_db build/pepino_qpv/place.odb
set corners {SS FF}
source flow/pepino_qpv/setup.tcl
set_routing_layers {*}$routing_layers
set block [ord::get_db_block]

# Take the delay line's clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well ahead of the top's registers, so they
# wait off the net and are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set pin [$inst findITerm $pin_name]
    lappend macro_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $macro_clocks] delay-line clock pins held off the tree"

# Take the spare flops off their clocks while the tree is built
# The modules in the plain channels and east of the delay line stand far from the top's registers, and as
# sinks they made the builder clock the top's registers 26 ps later on average against the partitions' pins,
# which took that much from every path into a partition. They join the built tree at the nearest leaf instead.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    lappend spare_clocks [list $inst [[lindex [[$pin getNet] getBTerms] 0] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $spare_clocks] spare flops held off the tree"

# Build the tree on M5 wire values
# The platform's clock wire estimate is for M1 to M3, while the tree is routed on M4 to M6. The partitions' views
# carry their own insertion delay, so the builder clocks their pins early by that much.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable

# Find the leaf net of a register on the free-running tree
# The walk stops at a clock gate, since a gated leaf would stop the macros with its registers.
proc free_leaf {flop root} {
  set net [[$flop findITerm CLK] getNet]
  set leaf $net
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $root} {
        return $leaf
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Give each macro a buffer of its own, two stages above the nearest free-running register's leaf
# The new buffer copies the tree's buffer at that stage and hangs on the same net, so the macro is clocked two
# buffer delays before the registers around it. The write registers stand beside the macros, and their data
# would otherwise need a delay cell at every bit for the macro's 50 ps of hold, while the write and read paths
# have the time to spare. Loading a register leaf itself with both clock pins slowed its edge past the slew limit.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set macro_leaves {}
foreach item $macro_clocks {
  lassign $item pin root
  set macro [$pin getInst]
  if {[dict exists $macro_leaves [$macro getName]]} {
    $pin connect [dict get $macro_leaves [$macro getName]]
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [free_leaf $flop $root] ne ""} {
      set best_distance $distance
      set best $flop
    }
  }
  if {$best eq ""} {
    error "cts: no free-running register on $root for [$macro getName]"
  }
  set leaf [free_leaf $best $root]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    error "cts: [$leaf getName] has no buffer to copy"
  }

  # Climb two buffers up the tree
  set tap_buffer $leaf_buffer
  for {set stage 0} {$stage < 2} {incr stage} {
    set parent ""
    foreach iterm [[[$tap_buffer findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
      break
    }
    set tap_buffer $parent
  }

  set name "macro_clock_buffer_[dict size $macro_leaves]"
  set buffer [odb::dbInst_create $block [$tap_buffer getMaster] $name]
  [$buffer findITerm A] connect [[$tap_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  $pin connect $net
  dict set macro_leaves [$macro getName] $net
  puts [format "cts: %s on %s (%s, %d stages above the leaf), beside %s %.1f um away" [$macro getName] $name \
    [[$tap_buffer getMaster] getName] $stage [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Hang each spare flop on the leaf of the nearest free-running register of its clock
# A module in a plain channel can stand far from every register: the north channel's flops hung 85 um from a
# BUFx4 leaf and reached 67.5 ps of clock slew at TT against the 60 ps limit. A module more than 40 um from its
# leaf buffer gets a copy of that buffer of its own, beside it on the same parent net, so its flops keep the
# leaf's depth in the tree.
set spare_leaf_limit [ord::microns_to_dbu 40.0]
set spare_leaves [dict create]
foreach item $spare_clocks {
  lassign $item spare root
  lassign [$spare getLocation] spare_x spare_y
  set best ""
  set best_distance 1e12
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$distance < $best_distance && [free_leaf $flop $root] ne ""} {
      set best_distance $distance
      set best $flop
    }
  }
  if {$best eq ""} {
    error "cts: no free-running register on $root for [$spare getName]"
  }
  set leaf [free_leaf $best $root]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set reach $spare_leaf_limit
  if {$leaf_buffer ne ""} {
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    set reach [expr {abs($leaf_x - $spare_x) + abs($leaf_y - $spare_y)}]
  }
  if {$leaf_buffer eq "" || $reach <= $spare_leaf_limit} {
    [$spare findITerm CLK] connect $leaf
    continue
  }
  set module [regsub {_flop[0-9]+$} [$spare getName] ""]
  if {![dict exists $spare_leaves $module]} {
    set name "clock_buffer_[regsub {^spare_} $module {}]"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $spare_x $spare_y
    $buffer setPlacementStatus PLACED
    dict set spare_leaves $module $net
    puts [format "cts: %s on %s (%s), %.1f um from the nearest leaf buffer %s" $module $name \
      [[$leaf_buffer getMaster] getName] [ord::dbu_to_microns $reach] [$leaf_buffer getName]]
  }
  [$spare findITerm CLK] connect [dict get $spare_leaves $module]
}
puts "cts: [llength $spare_clocks] spare flops hung on the tree"
set_propagated_clock [all_clocks]

# Stitch the top's own chains again along the tree
set scan_chains {clk {28 7} ring_clk {35 1}}
set scan_order clock
set scan_hop_limit_um 20.0
set scan_input_hop_cell BUFx12f_ASAP7_75t_R
source flow/common/scan_stitch.tcl

# Hold the spare flops at their size from here on
source flow/common/spare_cells.tcl
hold_spare_flops

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
free_scan_enable

# Pull late port registers toward the tree's mean arrival
# Sign-off holds the registers on port paths within 5% of the period of the mean arrival, 40 ps at 0.8 ns. The
# ingress registers stand at the west end of the tree and the egress registers at the east end, and the builder
# clocked some of them up to 38 ps after the mean. The leaf buffer of such a register moves one stage up the
# tree, beside its parent, which clocks it one buffer delay earlier.
estimate_parasitics -placement
set port_pull_limit 15.0
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
    lappend clock_pins $pin
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max($count, 1)}]
}
set mean [mean_arrival $clock_pins]
set port_cells {}
foreach pin [concat [get_fanout -from [get_ports pkt_in_*] -endpoints_only] \
    [get_fanin -to [get_ports pkt_out_*] -startpoints_only]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_pins -quiet -of_objects $cell -filter "name == CLK"] ne ""} {
    lappend port_cells $cell
  }
}
set late_leaves [dict create]
foreach cell $port_cells {
  set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {$pin eq "" || [get_property $pin arrival_max_rise] - $mean <= $port_pull_limit} {
    continue
  }
  set leaf_net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set late_leaves [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}

# Find the widest offset from the mean among the port registers on a leaf
proc leaf_port_offset {leaf mean} {
  set widest 0.0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $::port_clock_pins $name]} {
      continue
    }
    set pin [dict get $::port_clock_pins $name]
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) > abs($widest)} {
      set widest $offset
    }
  }
  return $widest
}

# Index the port registers' clock pins by instance
set port_clock_pins [dict create]
foreach cell $port_cells {
  set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {$pin ne ""} {
    dict set port_clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
  }
}

# Move each late leaf beside its parent
set moved_leaves [dict create]
foreach {name leaf} $late_leaves {
  set parent ""
  foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
    continue
  }
  set input [$leaf findITerm A]
  set old_net [$input getNet]
  dict set moved_leaves $name [list $leaf $old_net [leaf_port_offset $leaf $mean] [$parent getName]]
  $input disconnect
  $input connect [[$parent findITerm A] getNet]
}

# Take back a move that leaves the leaf's port registers further from the mean
# A parent that drives a long wire can take more time than the leaf was late, and one such move put seven
# ingress registers 62 ps ahead of the mean after routing. A leaf that joins its parent's input net also slows
# that net for the leaves that stay, so each move in doubt is tried both ways with the others in place.
estimate_parasitics -placement
set moved_mean [mean_arrival $clock_pins]
set kept [dict size $moved_leaves]
foreach {name item} $moved_leaves {
  lassign $item leaf old_net before parent_name
  set after [leaf_port_offset $leaf $moved_mean]
  if {abs($after) <= abs($before)} {
    puts [format "cts: %s moved beside %s, port registers %.1f ps from the mean, %.1f before" $name $parent_name $after $before]
    continue
  }
  set input [$leaf findITerm A]
  set moved_net [$input getNet]
  $input disconnect
  $input connect $old_net
  estimate_parasitics -placement
  set moved_mean [mean_arrival $clock_pins]
  set in_place [leaf_port_offset $leaf $moved_mean]
  if {abs($in_place) <= abs($after)} {
    puts [format "cts: %s left in place, %.1f ps from the mean, beside %s %.1f" $name $in_place $parent_name $after]
    incr kept -1
    continue
  }
  $input disconnect
  $input connect $moved_net
  estimate_parasitics -placement
  set moved_mean [mean_arrival $clock_pins]
  puts [format "cts: %s moved beside %s, port registers %.1f ps from the mean, %.1f in place" $name $parent_name $after $in_place]
}
estimate_parasitics -placement
set mean [mean_arrival $clock_pins]
set low 1e9
set high -1e9
foreach cell $port_cells {
  set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {$pin ne ""} {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
}
puts [format "cts: %d leaf buffers moved up, port registers %.1f to %.1f ps from the mean of %.1f ps at SS" \
  $kept $low $high $mean]

# Repair setup at SS and hold at FF, then legalize
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup

# Repair hold, leaving the packet inputs to routing
# Their hold is counted from the register nearest the tree's mean arrival. Where that register sits on
# another branch than the ingress registers, the placement estimate here put them 26 ps after it and
# the routed estimate 39 ps, so the cells chosen here were too small and routing added a second and
# third cell on most bits, 1,201 in one build. The exception lasts for this repair alone.
set_false_path -hold -from [get_ports pkt_in_*]
repair_hold 5
unset_path_exceptions -hold -from [get_ports pkt_in_*]
detailed_placement
check_placement

# Report both corners
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/cts_timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $build_dir/cts_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
