# Floorplan and scan check

set level $::env(LEVEL)
set def_file $::env(CHECK_DEF)
set setup_file [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/$level/setup.tcl"}]
set start_stage [string match *floorplan.def $def_file]
puts "check_floorplan: $level, [file tail $def_file]"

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
set targets {
  qpv_lane {
    utilization 0.58 top_layer M6 chains 6
    pins {{*} bottom}
  }
  qpv_budget {
    utilization 0.52 top_layer M6 chains 4
    pins {{bud_req_* bud_rsp_*} bottom}
  }
  pepino_qpv {
    utilization {} top_layer M7 chains 36
    pins {{pkt_in_*} left {pkt_out_*} right {ring_* sensor_alarm} top}
  }
}
if {![dict exists $targets $level]} {
  error "check_floorplan: no targets for $level"
}
set target [dict get $targets $level]

# Read the views and the design
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob $lef_dir/fakeregfile_*.lef] [glob -nocomplain views/*.lef]] {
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

# Measure utilization over the rows, which the floorplan cuts around macros and their gaps
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {$cell_area / $row_area}]
set wanted [dict get $target utilization]
if {$wanted eq ""} {
  puts [format "  note  utilization %.1f%%, no target at this level" [expr {100 * $utilization}]]
} elseif {$start_stage} {
  result [expr {abs($utilization - $wanted) <= 0.015}] \
    [format "starting utilization %.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $wanted}]]
} else {
  # Allow repair and the tree's buffers ten points over the start
  result [expr {$utilization >= $wanted - 0.015 && $utilization <= $wanted + 0.10}] \
    [format "placed utilization %.1f%% from a start of %.0f%%" [expr {100 * $utilization}] [expr {100 * $wanted}]]
}

# Check macro orientation and placement
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  result [expr {$orient in {R0 MY MX R180} && [$inst isFixed] && $inside}] "macro [$inst getName] $orient, fixed inside the die"
}

# Check pin sides
foreach {patterns side} [dict get $target pins] {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    set pin_box [lindex [$bterm getBPins] 0]
    if {$pin_box eq ""} {
      lappend wrong $name
      continue
    }
    set box [$pin_box getBBox]
    set edge [dict create left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
      bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
    if {![dict get $edge $side]} {
      lappend wrong $name
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins of $patterns on the $side edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
}

# Check the routing layers against the setup and the target
set setup_text [read [open $setup_file]]
if {![regexp {set routing_layers \{-signal M([0-9])-M([0-9])} $setup_text -> low high]} {
  error "check_floorplan: no signal layers in $setup_file"
}
set limit [string range [dict get $target top_layer] 1 end]
result [expr {$high <= $limit}] "signal layers M$low-M$high within M$limit"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          incr high_wires
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
        incr high_wires
      }
    }
  }
}
result [expr {$high_wires == 0}] "$high_wires signal pins or wires above M$limit"

# Check the channels and the sensor at the top
if {$level eq "pepino_qpv"} {
  set partitions {}
  set lanes {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name in {qpv_lane qpv_budget}} {
      lappend partitions $inst
    }
    if {$master_name eq "qpv_lane"} {
      lappend lanes $inst
    }
  }

  # A gap under 40 um between facing partitions is a plain channel, wider ones are placement regions like the spine
  foreach first $partitions {
    foreach second $partitions {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      if {$overlap_y > 0} {
        set gap [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
      } elseif {$overlap_x > 0} {
        set gap [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
      } else {
        continue
      }
      if {$gap < 40.0} {
        result [expr {$gap <= 12.0}] [format "channel %s to %s %.2f um" [$first getName] [$second getName] $gap]
      }
    }
  }

  # Find the lanes' common corner, where the corners nearest their middle meet
  set sum_x 0.0
  set sum_y 0.0
  foreach lane $lanes {
    set box [$lane getBBox]
    set sum_x [expr {$sum_x + [um [$box xMin]] + [um [$box xMax]]}]
    set sum_y [expr {$sum_y + [um [$box yMin]] + [um [$box yMax]]}]
  }
  set corner_x [expr {$sum_x / (2 * [llength $lanes])}]
  set corner_y [expr {$sum_y / (2 * [llength $lanes])}]

  set sensors [lsearch -all -inline -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] droop_temp_sensor]
  result [expr {[llength $sensors] == 1 && [llength $lanes] == 4}] "one sensor and four lanes"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "droop_temp_sensor"} {
      continue
    }
    set box [$inst getBBox]
    set center_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set center_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {hypot($center_x - $corner_x, $center_y - $corner_y)}]
    result [expr {$distance <= 30.0}] [format "sensor center %.2f um from the lanes' corner (%.1f, %.1f)" $distance $corner_x $corner_y]

    set halo [ord::microns_to_dbu 3.0]
    set hx0 [expr {[$box xMin] - $halo}]
    set hy0 [expr {[$box yMin] - $halo}]
    set hx1 [expr {[$box xMax] + $halo}]
    set hy1 [expr {[$box yMax] + $halo}]
    set intruders {}
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox xMin] < $hx1 && [$obox xMax] > $hx0 && [$obox yMin] < $hy1 && [$obox yMax] > $hy0} {
        lappend intruders [$other getName]
      }
    }
    result [expr {[llength $intruders] == 0}] "no cell in the sensor's 3 um halo[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

    # Every lower layer must be blocked over the halo, and carry no wire there
    foreach layer_name {M1 M2 M3 M4 M5} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set obox [$obstruction getBBox]
        if {[[$obox getTechLayer] getName] eq $layer_name && [$obox xMin] <= $hx0 && [$obox yMin] <= $hy0 && [$obox xMax] >= $hx1 && [$obox yMax] >= $hy1} {
          set covered 1
        }
      }
      set wires 0
      foreach net [$block getNets] {
        foreach swire [$net getSWires] {
          foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
              continue
            }
            if {[$sbox xMin] < $hx1 && [$sbox xMax] > $hx0 && [$sbox yMin] < $hy1 && [$sbox yMax] > $hy0} {
              incr wires
            }
          }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name && [$shape xMin] < $hx1 \
                && [$shape xMax] > $hx0 && [$shape yMin] < $hy1 && [$shape yMax] > $hy0} {
              incr wires
            }
          }
        }
      }
      result [expr {$covered && $wires == 0}] "sensor halo on $layer_name blocked, $wires wires over it"
    }
  }
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $master_name
    }
  }
  return "unknown"
}

# Follow a scan net to the next element, through buffers and inverters
proc next_element {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set found {}
    set buffers {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} {
          lappend found [list pin $iterm]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend buffers [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set frontier $buffers
  }
  return {}
}

# Trace every chain from its scan_in port
set sync_first_stage {(^|\.|/)meta(\\?\[[0-9]+\\?\])?(\$|$)}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $master_name] && ![regexp $sync_first_stage [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
result [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, plain flops only at synchronizer first stages[expr {[llength $plain_flops] ? ", not [lrange $plain_flops 0 4]" : ""}]"

set chain_ports [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]
result [expr {[llength $chain_ports] == [dict get $target chains]}] \
  "[llength $chain_ports] scan_in ports for [dict get $target chains] chains"
set stitched [expr {!$start_stage}]
if {!$stitched} {
  puts "  note  chains are stitched after the first global placement, so this stage has none to trace"
}
for {set index 0} {$stitched && $index < [llength $chain_ports]} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set roots {}
  set last ""
  set ending "open"
  while {$net ne "NULL" && $length <= 20000} {
    set found [next_element $net]
    if {[llength $found] != 1} {
      set ending "branches into [llength $found]"
      break
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      set ending [expr {$item eq "scan_out\[$index\]" ? "closed" : "ends on $item"}]
      break
    }
    set inst [$item getInst]
    if {[[$inst getMaster] isBlock]} {
      # Pass through a partition to the scan_out bit of the same number
      set bit [string map {scan_in scan_out} [[$item getMTerm] getName]]
      set net [[$inst findITerm $bit] getNet]
      lappend roots "[$inst getName] chain"
      set last [$inst getName]
      continue
    }
    incr length
    lappend roots [clock_root [$inst findITerm CLK]]
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  set clocks [lsort -unique $roots]
  set ok [expr {$ending eq "closed" && $length <= 1000 && [llength $clocks] == 1 && ![regexp $sync_first_stage $last]}]
  result $ok "chain $index: $length flops on [join $clocks {, }], $ending"
}

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
