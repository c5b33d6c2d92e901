# Budget partition timing ECO

set start_db build/qpv_budget/route.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/qpv_budget/setup.tcl
set_routing_layers {*}$routing_layers
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Time the routed partition on extracted wires
# Each corner reads the parasitics on its own, as sign-off does.
extract_parasitics -ext_model_file $rules
write_spef $build_dir/eco_start.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_start.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Lock the placed cells so that only new and resized cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew, setup and hold, then legalize the changes
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup
repair_hold 12
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off the nets that the route left with markers, so that they are routed afresh
set report [open $build_dir/route_drc.rpt]
set marked [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
close $report
foreach item $marked {
  set net [$block findNet [string range $item 4 end]]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "budget eco: [$net getName] routed afresh"
  }
}

# Fill again and route what changed
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_*}
global_connect
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt
for {set pass 0} {$pass < 3} {incr pass} {
  set report [open $build_dir/eco_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  if {$markers == 0} {
    break
  }
  puts "budget eco: $markers markers left, routing again"
  detailed_route -output_drc $build_dir/eco_drc.rpt -or_seed [expr {$pass + 1}]
}
check_placement

# Save the final layout before extraction drops the router's patches
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Report both corners on the extracted wires
extract_parasitics -ext_model_file $rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1 > $build_dir/eco_timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $build_dir/eco_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
