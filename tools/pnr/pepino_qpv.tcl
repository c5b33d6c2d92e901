# Router settings of the top

# Turn off the router's noise cures
# No limit of the top asks for them, and they buffered the stream, configuration and scan nets that run
# into and over the partitions and the delay-line macros.
set_signoff_parts -noise_cures 0

# Repair setup on the paths under the margin alone
# Setup repair otherwise sizes and buffers the whole top for slack in hand, on paths that met as well
# (RSZ-9969). The margin keeps the flow's slack at SS clear of the 25 ps that the top must hold.
if {[info commands ::pnr_repair_timing] eq ""} {
  rename ::repair_timing ::pnr_repair_timing
  proc ::repair_timing {args} {
    if {"-hold" in $args || "-few_cells" in $args} {
      uplevel 1 [list ::pnr_repair_timing {*}$args]
      return
    }
    uplevel 1 [list ::pnr_repair_timing {*}$args -few_cells -setup_margin 40]

    # Fall back to the whole repair where the few-cell repair leaves a miss
    # A long port path across the die stayed 51 ps short under the few-cell repair alone.
    if {[sta::worst_slack -max] < 0} {
      uplevel 1 [list ::pnr_repair_timing {*}$args]
    }
  }
}
