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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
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
