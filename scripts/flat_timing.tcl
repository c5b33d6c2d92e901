# Flat timing across both levels

source scripts/flat_design.tcl
set report_dir [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/pepino_qpv/flat"}]
file mkdir $report_dir
set report $report_dir/${flat_mode}_$flat_corner.rpt

# Count driven nets that no SPEF covers
# Every partition and the top carry their own routed wires, so an unannotated net with loads means a file was
# wrong. Outputs left open, such as unused adder carries and spare macro bits, have no wire to annotate.
report_parasitic_annotation -report_unannotated > $report_dir/${flat_mode}_${flat_corner}_annotation.rpt
set annotation [split [read [open $report_dir/${flat_mode}_${flat_corner}_annotation.rpt]] \n]
if {![regexp {Found ([0-9]+) unannotated drivers} [lindex $annotation 0] -> listed]} {
  error "flat: the annotation report has no count"
}
set unannotated 0
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "flat: no parasitics on $name"
    }
  }
}
puts "flat: $unannotated of $listed unannotated drivers have loads"

# Report the worst paths of both kinds
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
set setup_ps [sta::worst_slack -max]
set hold_ps [sta::worst_slack -min]

# Name the level at each end of the worst paths
proc level_of {pin_name} {
  foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_budget} {
    if {[string match $instance/* $pin_name]} {
      return $instance
    }
  }
  return top
}
foreach kind {max min} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "flat: no $kind path found"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "flat: worst %s path %s (%s) to %s (%s), slack %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] \
    $start [level_of $start] $end [level_of $end] [get_property $path slack]]
}

# Report the worst hold path across each partition's edge
# These paths test the partitions' port budgets against what the top really gives.
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_budget} {
  foreach direction {input output} {
    set edge [get_pins -quiet $instance/* -filter "direction == $direction"]
    set path [lindex [find_timing_paths -path_delay min -through $edge -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      error "flat: no hold path through the ${direction}s of $instance"
    }
    puts [format "flat: worst hold path across the %ss of %s, %s to %s, slack %.1f ps" $direction $instance \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}

# Time the sensor alarm to its port and its synchronizer
# The sensor's views give ALARM no arc, as its data sheet gives none, so no path starts there in the top's own
# timing. A virtual clock starts one here, and the SDC's 0.8 ns bound then applies to every path from the pin.
create_clock -name alarm_source -period 10000
set_input_delay 0 -clock alarm_source [get_pins u_sensor/ALARM]
set alarm_ends {}
set alarm_failed 0
foreach path [find_timing_paths -from [get_pins u_sensor/ALARM] -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  lappend alarm_ends $end
  puts [format "flat: alarm path to %s, arrival %.1f ps, slack %.1f ps" $end [get_property $path arrival] $slack]
  if {$slack < 0 || [get_property $path arrival] > 800} {
    set alarm_failed 1
  }
}

# Judge the corner
set failed 0
if {[lsearch -exact $alarm_ends sensor_alarm] < 0} {
  puts "flat: FAIL, no timed path from u_sensor/ALARM to sensor_alarm"
  set failed 1
}
if {$alarm_failed} {
  puts "flat: FAIL, an alarm path misses its 1 ns bound"
  set failed 1
}
if {$unannotated > 0} {
  puts "flat: FAIL, $unannotated drivers have no parasitics"
  set failed 1
}
foreach {kind slack} [list setup $setup_ps hold $hold_ps] {
  if {$slack < 0} {
    puts [format "flat: FAIL, %s slack %.1f ps in %s at %s" $kind $slack $flat_mode $flat_corner]
    set failed 1
  } else {
    puts [format "flat: %s slack %.1f ps in %s at %s" $kind $slack $flat_mode $flat_corner]
  }
}
puts "flat: report in $report"
exit $failed
