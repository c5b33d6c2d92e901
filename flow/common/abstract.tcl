# Partition abstract

set level $::env(LEVEL)
set stage $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
set start_db build/$level/$stage.odb
set corners [list $corner]
set ::clock_tree_built [expr {$stage ni {floorplan place}}]

# Read the constraints without input drivers, which a timing view would count into every arc
set timing_view 1
source flow/$level/setup.tcl
set view_dir build/$level/abstract

# Time the partition at this corner alone
# With several corners loaded, every view would take the slow clock-to-output and hide hold at the top.
if {$stage in {route eco}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef build/$level/abstract_$corner.spef
  read_spef build/$level/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
puts "abstract: $view_dir/${level}_$corner.lib from the $stage stage"

# Write the outline, pins and blockages once
# The top only routes over a partition on M7, so every layer up to M6 is blocked whole.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "abstract: $view_dir/$level.lef"
}
