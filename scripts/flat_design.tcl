# Flat top with every level's routed netlist and parasitics

set flat_corner $::env(FLAT_CORNER)
set flat_mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set run_dir [expr {[info exists ::env(FLAT_RUNS)] ? $::env(FLAT_RUNS) : "build/signoff"}]

# Take the constraints that the top was signed off with
# The top's port budgets count from the mean clock arrival of its own registers, with the partitions read as
# abstracts. Sourced on the flat design, the SDC would take the mean over the lanes' registers too, whose trees
# end 10 to 15 ps earlier, and time the ports against a budget that the top was never given. The top's sign-off
# run writes the SDC as it applied it, reference register included, for each mode and corner (in ns and fF).
if {[info exists ::env(FLAT_SDC)]} {
  set flat_sdc $::env(FLAT_SDC)
  set flat_sdc_units {-time ps -capacitance fF}
} else {
  set flat_sdc $run_dir/pepino_qpv/timing/$flat_mode/$flat_corner/effective.sdc
  set flat_sdc_units {-time ns -capacitance fF}
}
set partitions {
  u_lane0 qpv_lane
  u_lane1 qpv_lane
  u_lane2 qpv_lane
  u_lane3 qpv_lane
  u_budget qpv_budget
}
puts "flat: $flat_mode at $flat_corner from $run_dir"

# Find every input before reading anything
# A missing netlist or SPEF must stop the run, since timing without it would pass on ideal wires.
set netlists {}
foreach level {qpv_lane qpv_budget pepino_qpv} {
  lappend netlists $run_dir/$level/layout/final.v
}
set spefs [list {} $run_dir/pepino_qpv/parasitics/$flat_corner.spef]
dict for {instance level} $partitions {
  lappend spefs $instance $run_dir/$level/parasitics/$flat_corner.spef
}
foreach file [concat $netlists [dict values $spefs] $flat_sdc] {
  if {$file ne "" && ![file exists $file]} {
    error "flat: $file is missing"
  }
}

# Read the cells and macros of this corner alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_${flat_corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${flat_corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${flat_corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${flat_corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${flat_corner}_nldm_220123.lib] {
    read_liberty $lib_dir/$file
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty views/droop_temp_sensor_[string tolower $flat_corner].lib

# Link the top over the partitions' own netlists
foreach netlist $netlists {
  read_verilog $netlist
}
link_design pepino_qpv

# Annotate each partition copy, then the top
foreach {instance spef} $spefs {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Time from the routed trees
set ::clock_tree_built 1
set_cmd_units {*}$flat_sdc_units
read_sdc $flat_sdc
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]
