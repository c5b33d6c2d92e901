# Final netlists

set level $::env(HANDOFF_LEVEL)
set view_dir $::env(HANDOFF_DIR)
read_db build/$level/eco.odb

# Write the netlist for timing and simulation
write_verilog $view_dir/$level.v
puts "handoff: $view_dir/$level.v"

# Write it again with the supply connections for LVS
write_verilog -include_pwr_gnd $view_dir/${level}_pg.v
puts "handoff: $view_dir/${level}_pg.v"
