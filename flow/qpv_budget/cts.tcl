# Budget partition clock tree

set start_db build/qpv_budget/place.odb
set corners {SS FF}
source flow/qpv_budget/setup.tcl
set_routing_layers {*}$routing_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Take the table macros' clock gates off the clock
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers,
# so the gates in front of their clock pins join the register tree once that stands.
set macro_gate_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate_pins {}
  foreach pin {wclk rclk} {
    set gated_net [[$inst findITerm $pin] getNet]
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate_pin [[$iterm getInst] findITerm CLK]
      }
    }
    set clock_net_name [[$gate_pin getNet] getName]
    lappend gate_pins $gate_pin
    $gate_pin disconnect
  }
  lappend macro_gate_pins $inst $gate_pins
}
puts "budget cts: [expr {[llength $macro_gate_pins] / 2}] macros' clock gates taken off $clock_net_name"

# Build the tree on M5 wire values
# The platform's clock wire estimate is for M1 to M3, while the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable

# Hang the macros on the root of the register tree
# A trunk buffer near the root feeds each quarter of four macros, and each macro gets a buffer of its
# own, which drives the macro's two clock gates. Fed straight from the root net, the macros spread that net
# over the whole die, and its first-level buffers then differed by 20 ps at FF.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
set root_net [$block findNet clknet_0_$clock_net_name]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] root_x root_y
  }
}

# Find the logic band between the macro rows and the opening between the groups
set core [$block getCoreArea]
set band_top [$core yMax]
set band_bottom [$core yMin]
set opening_left [$core xMin]
set opening_right [$core xMax]
foreach {macro gate_pins} $macro_gate_pins {
  set box [$macro getBBox]
  regexp {g_macro\\?\[([0-9]+)\\?\]} [$macro getName] -> index
  if {$index < 8} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
  if {$index % 8 == 3} {
    set opening_left [$box xMax]
  } elseif {$index % 8 == 4} {
    set opening_right [$box xMin]
  }
}

# Spread the clock buffers over the rows
# Two macro buffers legalized side by side at a row end, far from the last M5 strap, dropped 10 mV
# (1.4%), and the trunks stacked on the root 4 mV. A macro whose pin edge faces the opening gets its
# buffer inside the opening, and every other one in the band, in line with its pin edge. Every buffer
# keeps 6 um from a row end.
set edge_keep [ord::microns_to_dbu 6.0]
set halo [ord::microns_to_dbu 4.5]
set row_step [ord::microns_to_dbu 0.54]
set trunk_step_x [ord::microns_to_dbu 10.0]
set trunk_step_y [ord::microns_to_dbu 5.0]
set quarter_nets {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set trunk [odb::dbInst_create $block $buffer_master "macro_clock_trunk_$quarter"]
  set net [odb::dbNet_create $block "macro_clock_feed_$quarter"]
  $net setSigType CLOCK
  set x [expr {$root_x + ($quarter % 2 ? $trunk_step_x : -$trunk_step_x)}]
  set y [expr {$root_y + ($quarter < 2 ? $trunk_step_y : -$trunk_step_y)}]
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect $root_net
  [$trunk findITerm Y] connect $net
  lappend quarter_nets $net
}
foreach {macro gate_pins} $macro_gate_pins {
  regexp {g_macro\\?\[([0-9]+)\\?\]} [$macro getName] -> index
  lassign [[$macro findITerm rclk] getAvgXY] found pin_x pin_y
  if {abs($pin_x - $opening_left) < $halo} {
    set x [expr {$opening_left + $halo + $edge_keep}]
    set y $pin_y
  } elseif {abs($pin_x - $opening_right) < $halo} {
    set x [expr {$opening_right - $halo - $edge_keep}]
    set y $pin_y
  } else {
    set x [expr {min(max($pin_x, [$core xMin] + $edge_keep), [$core xMax] - $edge_keep)}]
    set y [expr {$index < 8 ? $band_top - $row_step : $band_bottom + $row_step}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $quarter_nets [expr {$index / 4}]]
  [$buffer findITerm Y] connect $net

  # Put the two gates beside their buffer
  set gate_x [expr {int($x) + [ord::microns_to_dbu 1.0]}]
  foreach gate_pin $gate_pins {
    set gate [$gate_pin getInst]
    $gate setLocation $gate_x [expr {int($y)}]
    $gate setPlacementStatus PLACED
    $gate_pin connect $net
    set gate_x [expr {$gate_x + [ord::microns_to_dbu 1.0]}]
  }
  puts [format "budget cts: macro %2d clocked from %.1f %.1f" $index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement
set_propagated_clock [all_clocks]

# Stitch the chains again along the tree
set scan_chains {clk {0 4}}
set scan_order clock
source flow/common/scan_stitch.tcl

# Hold the spare flops at their size from here on
source flow/common/spare_cells.tcl
hold_spare_flops

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
flow_constraints

# Repair setup at SS and hold at FF, then legalize
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_hold 5
detailed_placement
check_placement

# Report both corners
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/cts_timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $build_dir/cts_timing.rpt
report_checks -path_delay min -corner FF -through [get_pins -hierarchical */wclk] -digits 1 >> $build_dir/cts_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
