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
      # the tiles' scan pins are on the south edge already: step past any that is taken
      for {set step 0} {$step < 20} {incr step} {
        set offset [expr {$shift + 0.192 * $step}]
        if {$y < [$die xMax] - $x} {
          set location [list [expr {double($x) / $dbu + $offset}] 0]
          place_pin -pin_name $port -layer M5 -location $location -force_to_die_boundary
        } else {
          set location [list [expr {double([$die xMax]) / $dbu}] [expr {double($y) / $dbu + $offset}]]
          place_pin -pin_name $port -layer M4 -location $location -force_to_die_boundary
        }
        if {![pin_crowded $port [expr {round(0.1 * $dbu)}]]} {
          break
        }
      }
      set shift 1.0
    }
  }
}

# another port's shape on the same layer within the given distance
proc pin_crowded {port distance} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  foreach box [[lindex [$term getBPins] 0] getBoxes] {
    set layer [$box getTechLayer]
    foreach other [$block getBTerms] {
      if {$other eq $term} {
        continue
      }
      foreach pin [$other getBPins] {
        foreach shape [$pin getBoxes] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          if {[$shape xMin] - $distance < [$box xMax] && [$box xMin] < [$shape xMax] + $distance &&
              [$shape yMin] - $distance < [$box yMax] && [$box yMin] < [$shape yMax] + $distance} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
