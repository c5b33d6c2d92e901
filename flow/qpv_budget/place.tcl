# Budget partition placement

set start_db build/qpv_budget/floorplan.odb
source flow/qpv_budget/setup.tcl
set_routing_layers {*}$routing_layers

# Spread the cells once without timing
global_placement -density 0.70 -pad_left 1 -pad_right 1

# Stitch the chains along the first placement
set scan_chains {clk {0 4}}
source flow/common/scan_stitch.tcl

# Buffer the inputs
# rst and bud_req_valid reach gates straight from their ports otherwise, and every port needs a buffer.
buffer_ports -inputs

# Place again with timing, now that the chains are wired
global_placement -density 0.70 -pad_left 1 -pad_right 1 -timing_driven -incremental

# Repair slew, load and setup, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Report setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/place.odb
write_def $build_dir/place.def
