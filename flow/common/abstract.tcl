# Partition abstract

set level $::env(LEVEL)
set start_db build/$level/place.odb

# Read the constraints without input drivers, which a timing view would count into every arc
set timing_view 1
source flow/$level/setup.tcl

# Write the outline, pins and blockages, and the slow-corner timing
# The top only routes over a partition on M7, so every layer up to M6 is blocked whole.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers build/$level/abstract/$level.lef
write_timing_model build/$level/abstract/${level}_SS.lib
