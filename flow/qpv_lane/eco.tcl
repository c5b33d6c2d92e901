# Lane hold and setup ECO

set start_db build/qpv_lane/route.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/qpv_lane/setup.tcl
set_routing_layers {*}$routing_layers

# Repair on the extracted routes
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

# Route what changed and fill again
detailed_route -output_drc $build_dir/eco_drc.rpt
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_*}
global_connect

extract_parasitics -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
