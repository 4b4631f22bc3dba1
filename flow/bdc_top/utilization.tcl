# utilization of the top's own cells, over the band and over all the area that blocks
# and memories leave free
proc report_utilization {name} {
  global build
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band_bottom [$core yMin]
  set band_top [$core yMax]
  set block_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "bdc_tile"} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } elseif {[[$inst getMaster] isBlock]} {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
    if {[[$inst getMaster] isBlock]} {
      set block_area [expr {$block_area + double([$box dx]) * [$box dy]}]
    }
  }

  set cell_area 0.0
  set band_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    set cell_area [expr {$cell_area + $area}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $band_bottom && $y <= $band_top} {
      set band_area [expr {$band_area + $area}]
    }
  }
  set band [expr {double([$core dx]) * ($band_top - $band_bottom)}]
  set free [expr {double([$core dx]) * [$core dy] - $block_area}]
  set scale [expr {double($dbu) * $dbu}]

  set report [open $build/reports/${name}_utilization.txt w]
  puts $report [format "band_um %.2f %.2f" [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}]]
  puts $report [format "band_area_um2 %.1f" [expr {$band / $scale}]]
  puts $report [format "free_area_um2 %.1f" [expr {$free / $scale}]]
  puts $report [format "top_cell_area_um2 %.1f" [expr {$cell_area / $scale}]]
  puts $report [format "band_cell_area_um2 %.1f" [expr {$band_area / $scale}]]
  puts $report [format "band_utilization %.1f%%" [expr {100.0 * $band_area / $band}]]
  puts $report [format "free_area_utilization %.1f%%" [expr {100.0 * $cell_area / $free}]]
  close $report
}
