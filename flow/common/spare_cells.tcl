# Spare cell modules

# Cells of one module
# The library has no multiplexer, so AO22x1 with one of the module's inverters on its select serves as one.
set spare_mix {
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  nand2a NAND2x1_ASAP7_75t_R
  nand2b NAND2x1_ASAP7_75t_R
  nor2a NOR2x1_ASAP7_75t_R
  nor2b NOR2x1_ASAP7_75t_R
  inva INVx2_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
  invb INVx2_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
  mux2 AO22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  oai OAI21x1_ASAP7_75t_R
}
# Find the row under a point and the spans already taken in it
proc spare_row {x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

proc spare_taken {row} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMax] <= [$box yMin] || [$inst_box yMin] >= [$box yMax]} {
      continue
    }
    lappend spans [list [$inst_box xMin] [$inst_box xMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set blockage_box [$blockage getBBox]
    if {[$blockage_box yMax] <= [$box yMin] || [$blockage_box yMin] >= [$box yMax]} {
      continue
    }
    lappend spans [list [$blockage_box xMin] [$blockage_box xMax]]
  }
  return [lsort -integer -index 0 $spans]
}

# Place one module centred on a point, clear of taps and earlier modules
# The cells stand side by side in the row under the point, and where that row is too short, as in a plain
# channel, they go on in the rows above it. A flop takes its clock from clock_net and joins the chains when
# they are stitched. Every other input is tied low, and the outputs stay open.
proc insert_spare_module {module x_um y_um clock_net} {
  global spare_mix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set x [ord::microns_to_dbu $x_um]
  set y [ord::microns_to_dbu $y_um]

  # Sum the module's width
  set width 0
  foreach {cell master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    incr width [$master getWidth]
  }

  # Create the tie net first, so that each cell's inputs can join it
  set tie_net [odb::dbNet_create $block "spare_${module}_tie_lo"]
  set cells {}
  set row ""
  foreach {cell master_name} $spare_mix {
    set master [$db findMaster $master_name]
    set cell_width [$master getWidth]

    # Step past taken spans until the cell fits, moving up a row at the row's end
    set placed 0
    for {set tries 0} {!$placed && $tries < 40} {incr tries} {
      if {$row eq ""} {
        set row [spare_row $x $y]
        if {$row eq ""} {
          error "spare cells: module $module at ($x_um, $y_um) is not over a row"
        }
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set start [expr {max([$row_box xMin], min($x - $width / 2, [$row_box xMax] - $width))}]
        set cursor [expr {[$row_box xMin] + (($start - [$row_box xMin]) / $site_width) * $site_width}]
        set spans [spare_taken $row]
      }
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $spans {
          lassign $span span_x0 span_x1
          if {$cursor < $span_x1 && $cursor + $cell_width > $span_x0} {
            set cursor [expr {[$row_box xMin] + (($span_x1 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
            set moved 1
          }
        }
      }
      if {$cursor + $cell_width <= [$row_box xMax]} {
        set placed 1
      } else {
        set y [expr {[$row_box yMax] + 1}]
        set row ""
      }
    }
    if {!$placed} {
      error "spare cells: module $module at ($x_um, $y_um) finds no room"
    }

    set inst [odb::dbInst_create $block $master "spare_${module}_$cell"]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend spans [list $cursor [expr {$cursor + $cell_width}]]
    set cursor [expr {$cursor + $cell_width}]
    lappend cells $inst

    # Tie the inputs and clock the flops
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name]} {
        switch $pin {
          CLK { $iterm connect $clock_net }
          D { $iterm connect $tie_net }
        }
      } elseif {[string match TIE* $master_name] || [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }

  # Keep the gates, the tie and its net as they are
  # The flops stay free until the clock tree is built, since the tree builder refuses a sink under dont_touch.
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return $cells
}

# Move a module's flops to another clock
proc clock_spare_module {module clock_net} {
  set block [ord::get_db_block]
  foreach cell {flop0 flop1} {
    set clock_pin [[$block findInst "spare_${module}_$cell"] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $clock_net
  }
}

# Hold the spare flops at their size once the tree is built
proc hold_spare_flops {} {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "spare cells: $held spare flops held"
}

# Report the modules and cells inserted
proc report_spare_cells {} {
  set block [ord::get_db_block]
  set count 0
  set modules {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> module]} {
      incr count
      dict set modules $module 1
    }
  }
  puts "spare cells: $count cells in [dict size $modules] modules"
}
