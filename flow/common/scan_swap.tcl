# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Match the first stage of the synchronizer wrapper
# Its register is named meta in every copy, and it must stay a plain flop so that no chain passes through it.
set sync_first_stage {(^|\.|/)meta(\\?\[[0-9]+\\?\])?(\$|$)}

# Swap each plain flop for the scan flop of the same drive and Vt
# The scan flop has two more pins, which swapMaster refuses, so each flop is rebuilt under its own name.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  if {[regexp $sync_first_stage [$inst getName]]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan swap: $swapped flops now scan flops, $kept synchronizer first stages left plain"
