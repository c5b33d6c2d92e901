# Lane power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps become the block's supply pins, which the top joins from M8.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add an M5 pair just inside the east end of the rows
# The 5.4 um pitch can leave up to 5.4 um of rail past the last via at the core's east edge, where the tree's
# root and leaf buffers stand (5.0 um on a core 113.508 um wide, with the lane's worst drop there). The pair
# sits on the half-track positions of M5 like the core straps, clear of them.
source flow/common/strap_pair.tcl
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set strap_width 0.12
set pair_step [expr {$strap_width + 0.072}]
set last [expr {$core_x0 + 0.3 + floor(($core_x1 - $strap_width / 2 - $pair_step - $core_x0 - 0.3) / 5.4) * 5.4}]
if {$core_x1 - $last > 2.7} {
  set centre [expr {0.036 + floor(($core_x1 - 2 * $strap_width - $pair_step - 0.036) / 0.048) * 0.048}]
  set end_offset [expr {[clear_strap_pair $centre -0.048 $core_x0] - $core_x0}]
  puts [format "pdn: M5 pair added at the rows' east end, offset %.3f um" $end_offset]
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch 5.4 -offset $end_offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen
