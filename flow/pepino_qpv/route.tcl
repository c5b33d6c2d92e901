# Top routing

set start_db build/pepino_qpv/cts.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/pepino_qpv/setup.tcl
set_routing_layers {*}$routing_layers

# Route globally and repair on the routed estimate
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_hold 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Fill, route in detail and check
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_*}
global_connect
detailed_route -output_drc $build_dir/route_drc.rpt
check_placement

# Report both corners
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1 > $build_dir/route_timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $build_dir/route_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/route.odb
write_def $build_dir/route.def
