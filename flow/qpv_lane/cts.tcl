# Lane clock tree

set start_db build/qpv_lane/place.odb
set corners {SS FF}
source flow/qpv_lane/setup.tcl
set_routing_layers {*}$routing_layers

# Build the tree on M5 wire values
# The platform's clock wire estimate is for M1 to M3, while the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Stitch the chains again along the tree
set scan_chains {clk {0 6}}
set scan_order clock
source flow/common/scan_stitch.tcl

# Hold the spare flops at their size from here on
source flow/common/spare_cells.tcl
hold_spare_flops

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_flow_constraints $sdc

# Repair setup at SS and hold at FF, then legalize
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_hold 5
detailed_placement
check_placement

# Report both corners
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/cts_timing.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $build_dir/cts_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
