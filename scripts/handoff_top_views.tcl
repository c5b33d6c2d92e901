# Top hand-off views

set level pepino_qpv
set corner $::env(HANDOFF_CORNER)
set view_dir $::env(HANDOFF_DIR)
set start_db build/$level/eco.odb
set corners [list $corner]
set ::clock_tree_built 1

# Read the routed top at this corner alone
# LEVEL_SDC names a copy of the functional SDC without its set_driving_cell lines, because a timing view counts
# the driver into every arc. With several corners loaded, every view would take the slow clock-to-output.
source flow/$level/setup.tcl

# Extract the final layout
# ASAP7 has one set of extraction rules, so the SPEF of every corner comes from the same rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${level}_$corner.spef
read_spef $view_dir/${level}_$corner.spef
puts "handoff: $view_dir/${level}_$corner.spef"

# Write the timing view
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
puts "handoff: $view_dir/${level}_$corner.lib"

# Write the abstract once
# Every layer in use is blocked whole, since the top's wires and mesh cover the die up to M9.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "handoff: $view_dir/$level.lef"
}
