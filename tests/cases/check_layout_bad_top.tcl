# Bad routed top for the layout check

# Read the routed top
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [list $lef_dir/fakeregfile_64x64.lef views/droop_temp_sensor.lef \
    build/qpv_lane/abstract/qpv_lane.lef build/qpv_budget/abstract/qpv_budget.lef] {
  read_lef $lef
}
read_def build/pepino_qpv/final.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set sensor [$block findInst u_sensor]
set box [$sensor getBBox]
puts "bad top: sensor at [$box xMin] [$box yMin]"

# Put a buffer into the sensor's halo, 1 um left of its edge
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] bad_halo_buffer]
$buffer setLocation [expr {[$box xMin] - 1000}] [$box yMin]
$buffer setPlacementStatus PLACED

# Run an M3 supply shape of VDD across the sensor
set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $vdd_wire [$tech findLayer M3] [expr {[$box xMin] + 2000}] [$box yMin] \
  [expr {[$box xMin] + 2100}] [$box yMax] STRIPE

# Join VDD to VSS_SNS with an M8 shape that abuts the end of the pair's strap
foreach sbox [[lindex [[$block findNet VSS_SNS] getSWires] 0] getWires] {
  if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
    odb::dbSBox_create $vdd_wire [$tech findLayer M8] [$sbox xMax] [$sbox yMin] [expr {[$sbox xMax] + 2000}] [$sbox yMax] STRIPE
    break
  }
}

write_def build/pepino_qpv/check_layout_bad.def
puts "bad top: build/pepino_qpv/check_layout_bad.def"
