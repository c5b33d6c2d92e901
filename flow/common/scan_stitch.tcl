# Scan stitching by location

set block [ord::get_db_block]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the net on a port, making one if the port is bare
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Group the scan flops by clock
array unset scan_flops
array set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    error "scan stitch: [$inst getName] is clocked by '$root', which has no chains"
  }
  lappend scan_flops($root) $inst
}

# Order each clock's flops along serpentine stripes, or along the clock tree once it is built
# Stripes of ten rows keep neighbours close in both directions. After the tree, the chain walks the tree depth
# first and takes each leaf's flops in turn, so that neighbours in a chain share all of their clock path but the
# last buffer. Their hold then loses almost nothing to the derates and skew of branches they do not share.
set stripe [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set scan_en_net [port_net scan_en]
set hop_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set hops 0

# Buffer a long hop of a chain
# Along a die-wide tree a chain can jump between distant leaves, and the wire would load the functional QN
# net and slow its edge past the slew limit. A buffer beside the driving flop takes the hop, and another
# follows every 60 um on the way.
proc scan_hop {net from_x from_y to_x to_y name {master ""} {step_um 60.0}} {
  global block hop_master scan_hop_limit_um hops
  if {$master eq ""} {
    set master $hop_master
  }
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  if {![info exists scan_hop_limit_um] || $distance <= [ord::microns_to_dbu $scan_hop_limit_um]} {
    return $net
  }
  set count [expr {int(ceil($distance / double([ord::microns_to_dbu $step_um])))}]
  for {set step 0} {$step < $count} {incr step} {
    set x [expr {int($from_x + ($to_x - $from_x) * $step / double($count))}]
    set y [expr {int($from_y + ($to_y - $from_y) * $step / double($count))}]
    set hop [odb::dbInst_create $block $master "${name}_$step"]
    $hop setLocation $x $y
    $hop setPlacementStatus PLACED
    [$hop findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net_$step"]
    [$hop findITerm Y] connect $net
    incr hops
  }
  return $net
}
if {![info exists scan_order]} {
  set scan_order location
}

proc serpentine {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Take instances nearest first from a point
proc nearest_first {insts x y} {
  set ordered {}
  while {[llength $insts]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend ordered $inst
    set insts [lreplace $insts $best $best]
    lassign [$inst getLocation] x y
  }
  return $ordered
}

# Walk a clock net depth first and list its scan flops
# Each leaf's flops and each net's branches are taken nearest first from where the chain stands, so that the
# chain's wires stay short.
proc tree_order {net x y depth} {
  if {$depth > 32} {
    error "scan stitch: clock tree deeper than 32 levels at [$net getName]"
  }
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master_name]} {
      lappend children $inst
    }
  }
  set ordered [nearest_first $flops $x $y]
  if {[llength $ordered]} {
    lassign [[lindex $ordered end] getLocation] x y
  }
  while {[llength $children]} {
    set child [lindex [nearest_first $children $x $y] 0]
    set children [lsearch -all -inline -not -exact $children $child]
    foreach iterm [$child getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set branch [tree_order [$iterm getNet] $x $y [expr {$depth + 1}]]
        lappend ordered {*}$branch
        if {[llength $branch]} {
          lassign [[lindex $branch end] getLocation] x y
        }
      }
    }
  }
  return $ordered
}

dict for {root allocation} $scan_chains {
  lassign $allocation first_port chain_count
  if {![info exists scan_flops($root)]} {
    error "scan stitch: no scan flops on $root"
  }
  if {$scan_order eq "clock"} {
    set ordered [tree_order [[$block findBTerm $root] getNet] 0 0 0]
    if {[llength $ordered] != [llength $scan_flops($root)]} {
      error "scan stitch: the tree of $root reaches [llength $ordered] of [llength $scan_flops($root)] scan flops"
    }
  } else {
    set ordered [serpentine $scan_flops($root) $stripe]
  }
  set total [llength $ordered]
  set per_chain [expr {($total + $chain_count - 1) / $chain_count}]
  if {$per_chain > 1000} {
    error "scan stitch: $total flops on $root need chains of $per_chain, over 1000"
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {$first_port + $chain}]
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {![llength $members]} {
      error "scan stitch: chain $index on $root is empty"
    }

    # Start each chain at the end nearer its scan_in pin
    # On a level whose tree spans the die, a chain cut from the tree's order may start far from its pin, and
    # its input is timed in every mode. Such a level sets scan_hop_limit_um.
    if {$scan_order eq "clock" && [info exists scan_hop_limit_um]} {
      set pin_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      lassign [[lindex $members 0] getLocation] first_x first_y
      lassign [[lindex $members end] getLocation] last_x last_y
      if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
        set members [lreverse $members]
      }
    }

    # Keep a synchronizer's first stage off the end of a chain
    if {[llength $members] > 1 && [string match *.meta* [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    # Thread scan_in through the chain
    # A second stitch along the tree keeps the enables on the buffer tree that repair gave them.
    set previous [port_net "scan_in\[$index\]"]
    set previous_inst ""

    # Carry the scan input from its pin to the chain's head
    # A head cut from the tree's order can stand far from the west edge, as a delay-line register 400 um
    # away did, and its input is timed in every mode. The chain starts from the port's input buffer where
    # the port has one, so that the buffer keeps a load, and hop buffers take the wire to the head, of the
    # cell that the level names in scan_input_hop_cell.
    if {$scan_order eq "clock" && [info exists scan_hop_limit_um]} {
      set start_x $pin_x
      set start_y $pin_y
      set port_loads [$previous getITerms]
      if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        set input_buffer [[lindex $port_loads 0] getInst]
        set buffer_net [[$input_buffer findITerm Y] getNet]
        if {$buffer_net ne "NULL"} {
          set previous $buffer_net
          lassign [$input_buffer getLocation] start_x start_y
        }
      }
      set input_master ""
      if {[info exists scan_input_hop_cell]} {
        set input_master [[ord::get_db] findMaster $scan_input_hop_cell]
      }
      lassign [[lindex $members 0] getLocation] head_x head_y
      set previous [scan_hop $previous $start_x $start_y $head_x $head_y "scan_in_hop_$index" $input_master]
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect

      if {$scan_order eq "clock" && $previous_inst ne ""} {
        lassign [$previous_inst getLocation] from_x from_y
        lassign [$inst getLocation] to_x to_y
        set previous [scan_hop $previous $from_x $from_y $to_x $to_y "scan_hop_buffer_[$inst getId]"]
      }
      $si connect $previous
      if {$scan_order ne "clock"} {
        set se [$inst findITerm SE]
        $se disconnect
        $se connect $scan_en_net
      }
      set previous_inst $inst
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Drive scan_out from the last flop through the cell that held it low
    set out_net [port_net "scan_out\[$index\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      if {$scan_order eq "clock"} {
        lassign [[lindex $members end] getLocation] from_x from_y
        lassign [[$driver getInst] getLocation] to_x to_y
        set previous [scan_hop $previous $from_x $from_y $to_x $to_y "scan_out_hop_$index"]
      }
      $input connect $previous
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
      $buffer setLocation {*}[[lindex $members end] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
    }
    puts [format "scan chain %2d on %-8s %4d flops" $index $root [llength $members]]
  }
}

# Carry each partition's scan inputs from their pins
# The scan ports stand on the west edge, and the budget partition's chains start 350 um east of it. A repair
# buffer every 110 um or so left those inputs 80 ps short at 1 GHz, where they are timed in mission mode
# through the partition's view. Hop buffers every 60 um on the straight way keep the wire's delay near linear
# in its length. A level calls this once its cells are placed, since global placement pulled such buffers
# together and left gaps of 180 um between them; legalization then moves those that fall on a partition.
proc buffer_partition_scan_inputs {master_name step_um} {
  global block hops
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan stitch: no cell $master_name"
  }
  set before $hops
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set load [lindex [$net getITerms] 0]
    if {![[[$load getInst] getMaster] isBlock]} {
      continue
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$load getAvgXY] found load_x load_y
    if {!$found} {
      error "scan stitch: [[$load getInst] getName]/[[$load getMTerm] getName] has no place"
    }
    $load disconnect
    regsub -all {[][]} [$bterm getName] {_} tag
    $load connect [scan_hop $net $pin_x $pin_y $load_x $load_y "${tag}hop" $master $step_um]
  }
  puts "scan stitch: [expr {$hops - $before}] hop buffers on partition scan inputs"
}

if {[info exists scan_hop_limit_um]} {
  puts "scan stitch: $hops hops over $scan_hop_limit_um um buffered"
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        break
      }
    }
  }
}
