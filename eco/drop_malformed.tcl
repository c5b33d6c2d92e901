# Metal-only ECO: drop Malformed packets

set start_db build/pepino_qpv/eco.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/pepino_qpv/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set eco_dir build/eco
file mkdir $eco_dir

# Spare gates and what they drive
# Each row is a spare instance, its input pins with their nets, and the new net on its output. Names that
# begin with eco_ are the nets of the fix, the others are nets of the release 1.2 netlist. The ring module
# (spine14, on ring_clk) holds CONTROL, its decode and the uncommitted flag's new set, the spine module west of
# it the read path, the module beside the core configuration the core copy on clk, and the module beside the
# verdict registers the drop.
#
# The shadow flop's weak output reaches the two far modules through the ring module's buffer, since its
# slew there broke the 320 ps limit at SS.
#
# Every net tapped here lies on M5 and below, so that M6 and M7 stay as released even where the router lays
# a tapped net anew. The load of the core copy is therefore rebuilt from the inputs of the copy's clock-gate
# enable, with a reset net of its own, since the enable and its reset buffer run on M6 and M7.
set ring spare_spine14
set ring_read spare_spine13
set copy spare_spine04
set drop spare_spine05
set control_n [[[$block findInst ${ring}_flop0] findITerm QN] getNet]
set copy_n [[[$block findInst ${copy}_flop0] findITerm QN] getNet]
set gates [list \
  ${ring}_nand2a      [list A _11563_ B _09901_] eco_control_address_n \
  ${ring}_nor2a       [list A eco_control_address_n B _11572_] eco_control_address \
  ${ring}_nand2b      [list A eco_control_address B _09916_] eco_control_write_n \
  ${ring}_nor2b       [list A eco_control_write_n B _09919_] eco_control_write \
  ${ring}_aoi         [list A1 [$control_n getName] A2 [$control_n getName] B _09919_] eco_control_kept \
  ${ring}_mux2        [list A1 eco_control_write A2 _12901_ B1 eco_control_write_n B2 eco_control_kept] eco_control_next \
  ${ring}_inva        [list A _15850_] eco_uncommitted_next_n \
  ${ring}_oai         [list A1 eco_control_write_n A2 _09919_ B eco_uncommitted_next_n] eco_uncommitted_next \
  ${ring}_buf         [list A [$control_n getName]] eco_control_far_n \
  ${ring_read}_nor2b  [list A _11555_ B eco_control_far_n] eco_control_read \
  ${ring_read}_mux2   [list A1 _12901_ A2 _12901_ B1 eco_control_address B2 eco_control_read] eco_read_data0 \
  ${copy}_aoi         [list A1 _06303_ A2 _09921_ B _06238_] eco_copy_load_n \
  ${copy}_inva        [list A eco_copy_load_n] eco_copy_load \
  ${copy}_nor2a       [list A _06238_ B eco_control_far_n] eco_copy_shadow \
  ${copy}_invb        [list A [$copy_n getName]] eco_drop_malformed \
  ${copy}_mux2        [list A1 eco_copy_load A2 eco_copy_shadow B1 eco_copy_load_n B2 eco_drop_malformed] eco_copy_next \
  ${drop}_inva        [list A _15572_] eco_align_drop_n \
  ${drop}_oai         [list A1 [$copy_n getName] A2 _06292_ B eco_align_drop_n] eco_align_drop \
  ${drop}_nor2a       [list A [$copy_n getName] B _06292_] eco_malformed_drop \
  ${drop}_invb        [list A _15744_] eco_passed_n \
  ${drop}_nor2b       [list A eco_passed_n B eco_malformed_drop] eco_passed \
]

# Register inputs that the fix drives anew, with the net each one has in release 1.2
set sinks [list \
  ${ring}_flop0 D eco_control_next ${ring}_tie_lo \
  u_commit_ring.uncommitted\$_SDFFE_PP0P_ D eco_uncommitted_next _15850_ \
  {u_ring_node.stage[1][0]$_DFF_P_} D eco_read_data0 _12901_ \
  ${copy}_flop0 D eco_copy_next ${copy}_tie_lo \
  {u_verdict.align_drop[0]$_DFF_P_} D eco_align_drop _15572_ \
  {u_verdict.count_strobe[1]$_SDFF_PP0_} D eco_passed _15744_ \
]

# Check that the release 1.2 nets are those the fix was drawn on
# The function of each tapped net was read from the synthesized netlist. A rebuild that names them differently
# must stop here rather than wire the wrong signal.
set expected_drivers {
  _11563_ _20495_ _09901_ _18833_ _11572_ _20504_ _09916_ _18848_ _09919_ _18851_ _15850_ _24683_
  _11555_ _20487_ _12901_ _21833_ _06303_ u_core_config.request_seen$_SDFF_PP0_ _09921_ _18853_
  _06238_ u_core_reset_sync.rst_n$_DFF_PN0_ _15572_ _24405_ _06292_ u_verdict.verdict_malformed$_DFF_P_
  _15744_ _24577_
}
foreach {name driver} $expected_drivers {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is missing from the start database"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [[$iterm getInst] getName]
    }
  }
  if {$found ne [list $driver]} {
    error "eco: net $name is driven by '$found', not $driver"
  }
}

# List the shapes of a net's wire
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] && [$shape getTechVia] eq "NULL"} {
      lappend shapes [list block_via [[$shape getVia] getName] {*}[$shape getViaXY]]
    } elseif {[$shape isVia]} {
      lappend shapes [list via [[$shape getTechVia] getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Reconnect one pin and note both nets as changed
# The spares and their tie nets are dont_touch, which the database enforces on every edit, so the mark is
# lifted for the edit and set again afterwards.
set changed [dict create]
set untouched {}
proc reconnect {inst_name pin net_name} {
  upvar 1 block block changed changed untouched untouched
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend untouched $old
    }
    dict set changed [$old getName] lost
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    dict set changed $net_name new
  }
  if {![dict exists $changed $net_name]} {
    dict set changed $net_name gained
  }
  $iterm connect $net
}

# Wire the spare gates and the register inputs
set used {}
foreach {inst inputs output} $gates {
  foreach {pin net} $inputs {
    reconnect $inst $pin $net
  }
  reconnect $inst Y $output
  lappend used $inst
}
foreach {inst pin net old} $sinks {
  set found [[[$block findInst $inst] findITerm $pin] getNet]
  if {$found eq "NULL" || [$found getName] ne $old} {
    error "eco: $inst/$pin is not on $old"
  }
  reconnect $inst $pin $net
}
dict set changed [$control_n getName] gained
dict set changed [$copy_n getName] gained
foreach object [lsort -unique $untouched] {
  $object setDoNotTouch 1
}
puts "eco: [llength $used] spare gates and 2 spare flops wired, [dict size $changed] nets changed"

# Stop if a changed release 1.2 net has wiring above M5
# The router lays a changed net anew, so such a net would change the masks that the fix must hold.
set upper_layers {M6 M7 M8 M9 VIA56 VIA67 VIA78 VIA89}
dict for {name change} $changed {
  if {$change eq "new"} {
    continue
  }
  foreach shape [wire_shapes [$block findNet $name]] {
    if {[lindex $shape 1] in $upper_layers} {
      error "eco: net $name has wiring on [lindex $shape 1]"
    }
  }
}

# Remove the old wiring of every net that lost a pin
# A net that only gained pins keeps its wiring, and the router adds the branches to the new pins, so the
# wires of such nets on M6 and M7 stay as released.
set report [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set change [dict get $changed $name]
  if {$change eq "lost" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "$name $change"
}
close $report

# Hold every other wire as a special net while the changed nets are routed
# The router moves sound wires of other nets to make way, so each one that has wiring is made special for the
# routing, with its shapes copied as special boxes and its own wire set aside, and returned to a plain net
# afterwards. The router counts a wire beside its special copy as a short on every via, and then stops early
# with real violations left, so the wire must not stay on the net. A check below compares every held net's
# shapes with those it had.

set held {}
set held_shapes [dict create]
set gained_shapes [dict create]
dict for {name change} $changed {
  if {$change eq "gained"} {
    dict set gained_shapes $name [wire_shapes [$block findNet $name]]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [wire_shapes $net]
  dict set held_shapes [$net getName] $shapes
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via_name x y
      odb::dbSBox_create $swire [$tech findVia $via_name] $x $y NONE
    } elseif {[lindex $shape 0] eq "block_via"} {
      lassign $shape kind via_name x y
      odb::dbSBox_create $swire [$block findVia $via_name] $x $y NONE
    } else {
      lassign $shape kind layer_name x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
    }
  }
  set wire [$net getWire]
  $wire detach
  lappend held $net $wire
}
puts "eco: [expr {[llength $held] / 2}] nets held as special wiring"

# Route the changed nets on M2 to M5
# M6 and M7 stay as released, and with them the power layers above.
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -guide_file $eco_dir/route.guide
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -bridge_antennas

# Return the held nets to plain wiring and check their shapes
set moved 0
foreach {net wire} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  if {[wire_shapes $net] ne [dict get $held_shapes [$net getName]]} {
    puts "eco: held net [$net getName] lost its shapes"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved held nets changed"
}
puts "eco: every held net kept its wiring"

# Check that each net that only gained pins kept its old wiring
# The router may split a segment where a new branch joins it, so an old rectangle counts as kept when the new
# rectangles on its layer cover it. Each layer where one is not covered is reported.
proc covered {rect shapes} {
  lassign $rect kind layer x1 y1 x2 y2
  set along [expr {$x2 - $x1 >= $y2 - $y1 ? "x" : "y"}]
  set spans {}
  foreach shape $shapes {
    lassign $shape other_kind other_layer u1 v1 u2 v2
    if {$other_kind ne "rect" || $other_layer ne $layer} {
      continue
    }
    if {$along eq "x" && $v1 <= $y1 && $v2 >= $y2 && $u1 < $x2 && $u2 > $x1} {
      lappend spans [list $u1 $u2]
    } elseif {$along eq "y" && $u1 <= $x1 && $u2 >= $x2 && $v1 < $y2 && $v2 > $y1} {
      lappend spans [list $v1 $v2]
    }
  }
  set reach [expr {$along eq "x" ? $x1 : $y1}]
  set end [expr {$along eq "x" ? $x2 : $y2}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reach} {
      break
    }
    set reach [expr {max($reach, $high)}]
  }
  return [expr {$reach >= $end}]
}

set changed_layers [dict create]
dict for {name shapes} $gained_shapes {
  set now [wire_shapes [$block findNet $name]]
  foreach shape $shapes {
    if {$shape in $now} {
      continue
    }
    if {[lindex $shape 0] eq "rect" && [covered $shape $now]} {
      continue
    }
    dict lappend changed_layers [lindex $shape 1] $name
  }
}
dict for {layer names} $changed_layers {
  puts "eco: old wiring of [llength [lsort -unique $names]] nets that only gained pins changed on $layer"
  if {$layer in $upper_layers} {
    error "eco: wiring on $layer changed"
  }
}

# Check the wiring and the rules on the whole layout, and write it
check_placement
set faults [check_wiring]
if {$faults > 0} {
  error "eco: $faults wiring faults"
}
detailed_route -check_only -output_drc $eco_dir/final_drc.rpt
set violations [llength [lsearch -all [split [read [open $eco_dir/final_drc.rpt]] "\n"] violation*]]
puts "eco: $violations violations in the whole layout"
if {$violations > 0} {
  error "eco: the routed layout breaks the rules, see $eco_dir/final_drc.rpt"
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Time both corners on the extracted wires
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $eco_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/final.spef
}
set report $eco_dir/eco_timing.rpt
report_checks -path_delay max -corner SS -through [get_nets eco_*] -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -corner FF -through [get_nets eco_*] -group_path_count 10 -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
