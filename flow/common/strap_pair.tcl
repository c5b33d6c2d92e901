# Added strap pairs

# Move an added M5 pair by half tracks until it stands clear of the core straps
# A pair whose strap stood one spacing from a core strap lost that strap without a message, and one that
# overlapped a core strap at a row's end was dropped whole, so each strap keeps 0.288 um between centres.
proc clear_strap_pair {centre step core_x} {
  while {1} {
    set clear 1
    set column [expr {round(($centre - $core_x - 0.3) / 5.4)}]
    foreach near [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      set core_vss [expr {$core_x + 0.3 + $near * 5.4}]
      foreach core_strap [list $core_vss [expr {$core_vss + 0.192}]] {
        foreach own [list $centre [expr {$centre + 0.192}]] {
          if {abs($core_strap - $own) < 0.288 - 1e-6} {
            set clear 0
          }
        }
      }
    }
    if {$clear} {
      return $centre
    }
    set centre [expr {$centre + $step}]
  }
}
