# Budget partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps become the block's supply pins, which the top joins from M7. The sixteen macros draw
# most of the partition's current, and at a 5.4 um pitch the pins carried it with 2.9% of drop at the
# top, so M6 and M5 run at 2.7 um.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Set the M5 phase from the rows
# The rows beside the table macros start 4.5 um from a macro, off the phase of the core straps. At the
# nominal offset of 0.3 um the VSS strap stood 18 nm west of the opening's rows, whose 130 VSS rails then
# ran 2.622 um to their first via. The offset is taken instead from the half-track positions of M5 as the
# one whose strap pairs leave the shortest rail end over every row, VDD and VSS alike.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set track_pitch 0.048
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set segments {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set segment [list [expr {[ord::dbu_to_microns [$box xMin]] - $core_x0}] [expr {[ord::dbu_to_microns [$box xMax]] - $core_x0}]]
  if {$segment ni $segments} {
    lappend segments $segment
  }
}
set strap_offset 0.3
set best_end $strap_pitch
for {set step 0} {$step * $track_pitch < $strap_pitch} {incr step} {
  set offset [expr {fmod(0.3 + $step * $track_pitch, $strap_pitch)}]
  set longest 0.0
  foreach segment $segments {
    lassign $segment x0 x1
    foreach centre [list $offset [expr {$offset + $strap_width + $strap_spacing}]] {
      set first [expr {$centre + ceil(($x0 + $strap_width / 2 - $centre) / $strap_pitch) * $strap_pitch}]
      set last [expr {$centre + floor(($x1 - $strap_width / 2 - $centre) / $strap_pitch) * $strap_pitch}]
      set longest [expr {max($longest, $first - $x0, $x1 - $last)}]
    }
  }
  if {$longest < $best_end - 1e-6} {
    set best_end $longest
    set strap_offset [expr {round($offset * 1000) / 1000.0}]
  }
}
puts [format "pdn: M5 offset %.3f um over %d row segments, longest rail end %.3f um" $strap_offset [llength $segments] $best_end]
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap the table macros' M4 supply bars with M5, joined to the core M6
# The core straps stop at this halo. Above and below a macro it is 0.5 um, so that they still cross the
# rails of the rows next to the macro rows, which dropped 8 mV (1.2%) when fed only along the rails.
define_pdn_grid -name table -macro -cells fakeregfile_128x64 -halo {1.0 0.5 1.0 0.5}
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

pdngen
