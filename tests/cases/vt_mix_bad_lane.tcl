# Placed lane with too many SLVT cells

# Read the placed lane
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def build/qpv_lane/place.def
set block [ord::get_db_block]
set db [ord::get_db]

# Swap four cells in ten to their SLVT twins, which keep the footprint
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} {
    continue
  }
  incr index
  if {$index % 10 >= 4} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "bad lane: $swapped cells swapped to SLVT"

write_def build/qpv_lane/vt_mix_bad.def
puts "bad lane: build/qpv_lane/vt_mix_bad.def"
