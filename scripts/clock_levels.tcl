# Clock insertion and skew per level and across levels

source scripts/flat_design.tcl

# Allow each partition's registers 5% of the core period from the top's own, as sign-off allows port registers
# on ASAP7, because every partition port faces a top register.
set period 800.0
set level_limit [expr {0.05 * $period}]

# Collect the clock arrival at every register of the core clock, by level
# Late arrivals are the derated late edge, which is what setup sees at the launching register.
array set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach instance [dict keys $partitions] {
    if {[string match $instance/* $name]} {
      set level $instance
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  lappend arrivals($level) $arrival
}
if {![info exists arrivals(top)]} {
  error "clock_levels: no top register on clk"
}

# Report each level and hold it to the top
set failed 0
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set top_mean [mean $arrivals(top)]
set all {}
puts [format "%-9s %6s %8s %8s %8s %8s %9s" level flops min_ps max_ps mean_ps skew_ps vs_top_ps]
foreach level [concat top [dict keys $partitions]] {
  if {![info exists arrivals($level)]} {
    puts "clock_levels: FAIL, no register of $level on clk"
    set failed 1
    continue
  }
  set values $arrivals($level)
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set level_mean [mean $values]
  set offset [expr {$level_mean - $top_mean}]
  lappend all {*}$values
  puts [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $level [llength $values] $low $high $level_mean \
    [expr {$high - $low}] $offset]
  if {abs($offset) > $level_limit} {
    puts [format "clock_levels: FAIL, %s is %.1f ps from the top's mean, over %.0f ps" $level $offset $level_limit]
    set failed 1
  }
}
puts [format "clock_levels: across levels %d registers from %.1f to %.1f ps, skew %.1f ps" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
exit $failed
