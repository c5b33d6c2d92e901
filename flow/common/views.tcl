# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# Read the technology and cell LEFs, unless a saved stage brings them
if {![info exists start_db]} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_views {
    read_lef $lef_dir/$macro.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# Read Liberty for each corner
if {![info exists corners]} {
  set corners {SS}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty {*}$corner_option $lib_dir/$file
    }
  }
  foreach macro $macro_views {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
  foreach block $block_libs {
    read_liberty {*}$corner_option [string map [list CORNER $corner corner [string tolower $corner]] $block]
  }
}

# Keep repair to the flow's cell set
# Scan and clock-gate cells are placed by script only, and SLVT stays where synthesis put it to hold the Vt share.
# A level that sets repair_slvt lets repair resize within SLVT, since repair otherwise swaps each SLVT cell it
# resizes for a larger RVT or LVT one.
set repair_cells_barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
if {![info exists repair_slvt] || !$repair_slvt} {
  lappend repair_cells_barred *_ASAP7_75t_SL
}
set_dont_use $repair_cells_barred

# Read the router's own settings of every level
# The tool settings may name a folder of options that only this router takes, and the stages pass them on.
set hold_repair_options {}
if {[info exists ::env(PNR_SETTINGS)] && [file exists $::env(PNR_SETTINGS)/common.tcl]} {
  source $::env(PNR_SETTINGS)/common.tcl
}

# Repair hold with the delay cells
# One delay cell does the work of two or three buffers on a short path. The other repairs would take them as
# slow buffers, so they are freed only while hold is repaired. SLVT stays barred.
proc repair_hold {margin} {
  set delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use $delay_cells
}
