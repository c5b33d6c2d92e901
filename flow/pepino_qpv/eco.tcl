# Top hold and setup ECO

set start_db build/pepino_qpv/route.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/pepino_qpv/setup.tcl
set_routing_layers {*}$routing_layers
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Time the routed top on extracted wires
# Each corner reads the parasitics on its own, as sign-off does.
extract_parasitics -ext_model_file $rules
write_spef $build_dir/eco_start.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_start.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Lock the placed cells so that only new and resized ones move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew, setup and hold, then legalize what changed
# At 0.8 ns routing left three trunk pins at up to 364 ps of slew against the 320 ps limit at SS.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup

# Repair hold with the core inputs' minimum delay counted 10 ps early
# Flat timing counts the port budgets from the mean arrival over both levels, and the routed partitions'
# registers are clocked 11 ps (FF) to 20 ps (SS) before the top's own (make clock-levels), so the packet and
# scan inputs that met here missed hold by up to 8.6 ps in flat timing. The constraint returns to 0 ps after.
set core_inputs [concat [get_ports pkt_in_*] [delete_from_list [get_ports scan_in*] [get_ports {scan_in[35]}]]]
set core_reference [at_mean_arrival clk]
set_input_delay {*}$core_reference -min -10 $core_inputs
repair_hold 14
set_input_delay {*}$core_reference -min 0 $core_inputs
buffer_bare_inputs
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill again, then route what changed
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_*}
global_connect
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt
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
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
