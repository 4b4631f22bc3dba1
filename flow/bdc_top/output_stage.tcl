# The registers that drive the gradient outputs are fenced beside their pins on the west edge. Left to the
# placer they sat 120 to 160 um east, next to the egress chain, and the port path took 430 ps
# of its 463 ps budget, since flat timing counts the budget from a tile register with 55 ps
# less latency than the top's own. The chain's last stage then crosses the band inside its
# full cycle instead.
proc fence_output_stage {patterns density} {
  global core_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports {}
  set ys {}
  foreach port [get_ports $patterns -filter "direction == output"] {
    set term [$block findBTerm [get_full_name $port]]
    set box [[lindex [$term getBPins] 0] getBBox]
    if {[$box xMin] != 0} {
      error "output stage: [get_full_name $port] is not on the west edge"
    }
    lappend ports $port
    lappend ys [$box yMin] [$box yMax]
  }

  set cells [get_fanin -to $ports -only_cells -trace_arcs all]
  set area 0.0
  set insts {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend insts $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set y1 [expr {[tcl::mathfunc::min {*}$ys] - 2 * $dbu}]
  set y2 [expr {[tcl::mathfunc::max {*}$ys] + 2 * $dbu}]
  set height [expr {double($y2 - $y1) / $dbu}]
  set width [expr {max(5.0, $area / $density / $height)}]
  set x1 [expr {round($core_margin * $dbu)}]
  set x2 [expr {round(($core_margin + $width) * $dbu)}]

  set region [odb::dbRegion_create $block output_stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region output_stage]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "output stage: %d cells of %.1f um2 for %d ports, fenced in %.1f x %.1f um at the west edge" \
    [llength $insts] $area [llength $ports] $width $height]
}

# The fence only guides global placement. Left in the database, later legalization and the
# sign-off placement check read the cells that repair pushed past its edge as misplaced.
proc drop_output_stage {} {
  set block [ord::get_db_block]
  set region [$block findRegion output_stage]
  if {$region eq "NULL"} {
    error "output stage: no fence to drop"
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
