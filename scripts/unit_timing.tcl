# Worst setup slack by unit

set level $::env(LEVEL)
set stage [expr {[info exists ::env(UNIT_STAGE)] ? $::env(UNIT_STAGE) : "place"}]
set slack_limit [expr {[info exists ::env(UNIT_SLACK_PS)] ? $::env(UNIT_SLACK_PS) : 100}]
set start_db build/$level/$stage.odb
if {![file exists $start_db]} {
  error "unit_timing: $start_db is missing"
}
# Count the port budgets from the built tree's mean arrival after the clock tree stage
if {$stage ne "floorplan" && $stage ne "place"} {
  set ::clock_tree_built 1
}
source flow/$level/setup.tcl
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
  read_sdc $sdc
  if {[llength [info procs free_scan_enable]]} {
    free_scan_enable
  }
}
estimate_parasitics -placement
puts "unit_timing: $level $stage, endpoints within $slack_limit ps"

# Group the endpoints by the first two levels of their register's name
# A name such as g_unit[1].u_unit.v1[3]$_DFF_P_ keeps g_unit.u_unit, and a port keeps its prefix.
set worst [dict create]
set count [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_limit]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  regsub {/[A-Za-z0-9_]+$} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  set parts [split $name .]
  set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
  if {[llength [get_ports -quiet $name]] == 1} {
    regsub {_[^_]*$} $name {_*} unit
  } elseif {[llength $parts] == 1} {
    set unit $name
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  dict incr count $unit
}

# Report the units from the worst
set rows {}
dict for {unit slack} $worst {
  lappend rows [list $unit $slack [dict get $count $unit]]
}
set report [open build/$level/unit_timing_$stage.rpt w]
puts $report [format "%-40s %10s %8s" unit "worst ps" ends]
foreach row [lsort -real -index 1 $rows] {
  lassign $row unit slack ends
  puts $report [format "%-40s %10.1f %8d" $unit $slack $ends]
}
close $report
puts "unit_timing: [llength $paths] endpoints in [llength $rows] units, build/$level/unit_timing_$stage.rpt"
