# Each port of the top's own chains goes to the south or the east edge, whichever is
# nearer to the flop at its end of the chain.
proc place_chain_pins {chains} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set shift 0
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set iterm [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
      lassign [$iterm getAvgXY] ok x y
      if {$y < [$die xMax] - $x} {
        set location [list [expr {double($x) / $dbu + $shift}] 0]
        place_pin -pin_name $port -layer M5 -location $location -force_to_die_boundary
      } else {
        set location [list [expr {double([$die xMax]) / $dbu}] [expr {double($y) / $dbu + $shift}]]
        place_pin -pin_name $port -layer M4 -location $location -force_to_die_boundary
      }
      set shift 1.0
    }
  }
}
