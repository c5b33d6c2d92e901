# Budget partition routing

set start_db build/qpv_budget/cts.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/qpv_budget/setup.tcl
set_routing_layers {*}$routing_layers

# Route globally and repair on the routed estimate
# Hold buffers placed at the tree stage can end on long routes, so slew is repaired again here.
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin 10
repair_timing -setup
repair_hold 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Fill, route in detail and check
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_*}
global_connect
detailed_route -output_drc $build_dir/route_drc.rpt

# Route again while markers are left
# The router stops once its count of markers no longer falls (57 beside the macros' pin edges in one
# run), and a further call goes on from those wires. Each call draws another seed, because three calls
# with one seed left the same three markers at one pin edge.
for {set pass 0} {$pass < 3} {incr pass} {
  set report [open $build_dir/route_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  if {$markers == 0} {
    break
  }
  puts "budget route: $markers markers left, routing again"
  detailed_route -output_drc $build_dir/route_drc.rpt -or_seed [expr {$pass + 1}]
}
check_placement

# Report both corners
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1 > $build_dir/route_timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $build_dir/route_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/route.odb
write_def $build_dir/route.def
