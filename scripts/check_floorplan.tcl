# floorplan and scan targets of a placed level, read from its DEF
# usage: openroad -exit -no_splash scripts/check_floorplan.tcl (env LEVEL, DEF, SETUP, and for the top TILE_LEF)

set level $::env(LEVEL)
set def_file $::env(DEF)
set kit $::env(PLATFORM_DIR)
source $::env(SETUP)
set floorplan_utilization $utilization

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
if {[info exists ::env(TILE_LEF)]} {
  read_lef $::env(TILE_LEF)
}
read_def $def_file

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set micron [$block getDefUnits]
proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# routing layers of the flow settings
set top_layer [lindex [split $signal_layers -] end]
set top_limit [dict get {bdc_tile M5 bdc_top M7} $level]
if {$top_layer eq $top_limit} {
  pass "signal layers $signal_layers end at $top_limit"
} else {
  fail "signal layers $signal_layers do not end at $top_limit"
}
set layer_limit [[[ord::get_db_tech] findLayer $top_limit] getRoutingLevel]

# pins: edge and layer of every signal port
proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getRoutingLevel]
      if {[$box yMax] >= [$die yMax]} { return [list north $x $layer] }
      if {[$box yMin] <= [$die yMin]} { return [list south $x $layer] }
      if {[$box xMin] <= [$die xMin]} { return [list west $y $layer] }
      if {[$box xMax] >= [$die xMax]} { return [list east $y $layer] }
    }
  }
  return [list none 0 0]
}

proc expected_sides {level name} {
  if {$level eq "bdc_tile"} {
    return north
  }
  switch -glob -- $name {
    clk { return north }
    mask_* { return north }
    gin_* - gout_* - rst_n - scan_en { return west }
    scan_* { return {south east} }
  }
  return {}
}

set pin_faults 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  lassign [pin_edge $bterm] edge position layer
  set sides [expected_sides $level $name]
  if {[lsearch -exact $sides $edge] < 0} {
    fail "pin $name lies on the $edge edge, expected $sides"
    incr pin_faults
  }
  if {$layer > $layer_limit} {
    fail "pin $name is above $top_limit"
    incr pin_faults
  }
  if {$level eq "bdc_top" && $name eq "clk"} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    if {abs($position - $middle) > 0.05 * [$die dx]} {
      fail "clk lies [format %.1f [um [expr {$position - $middle}]]] um from the middle of the north edge"
    }
  }
}
if {$pin_faults == 0} {
  pass "$signal_pins signal pins on their edges and layers"
}

# outline
if {$level eq "bdc_top"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 1.5) <= 0.015} {
    pass [format "outline %.1f x %.1f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $ratio]
  } else {
    fail [format "outline ratio %.3f, expected 1.5" $ratio]
  }
}

# utilization of standard cells over the core, and macros by class
set cell_area 0.0
set macro_area 0.0
set tiles {}
set rams {}
set placed_faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "bdc_tile"} {
      lappend tiles $inst
    } else {
      lappend rams $inst
    }
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr placed_faults
  }
}
if {$placed_faults > 0} {
  fail "$placed_faults instances are not placed"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "bdc_tile"} {
  set utilization [expr {$cell_area / $core_area}]
  puts [format "figure utilization_pct %.1f" [expr {100 * $utilization}]]
  if {$utilization >= 0.60 && $utilization <= 0.85} {
    pass [format "tile utilization %.1f%% after placement (%.0f%% at the floorplan)" [expr {100 * $utilization}] \
      [expr {100 * $floorplan_utilization}]]
  } else {
    fail [format "tile utilization %.1f%%" [expr {100 * $utilization}]]
  }
} else {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  set free_area [expr {$die_area - $macro_area}]
  set own [expr {100 * $cell_area / $free_area}]
  puts [format "figure top_free_area_utilization_pct %.1f" $own]
  if {$own >= 15.0 && $own <= 70.0} {
    pass [format "top's own cells fill %.1f%% of the free area (15 to 70%%)" $own]
  } else {
    fail [format "top's own cells fill %.1f%% of the free area, outside 15 to 70%%" $own]
  }

  # the band between the tile array and the lowest macro row, and the front end's room
  # between the mask banks of each row
  set band_bottom [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] yMax}]]
  set band_top [tcl::mathfunc::min {*}[lmap inst $rams {[$inst getBBox] yMin}]]
  set strip_top [tcl::mathfunc::max {*}[lmap inst $rams {[$inst getBBox] yMax}]]
  set room_west [$core xMin]
  set room_east [$core xMin]
  foreach inst $rams {
    if {[string match u_mask.* [$inst getName]]} {
      set box [$inst getBBox]
      if {[$inst getOrient] eq "MY"} {
        set room_west [expr {max($room_west, [$box xMax])}]
      } else {
        set room_east [expr {max($room_east, [$box xMin])}]
      }
    }
  }
  set logic_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set in_band [expr {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top}]
    set in_room [expr {[$box xMin] >= $room_west && [$box xMax] <= $room_east && [$box yMin] >= $band_top && [$box yMax] <= $strip_top}]
    if {$in_band || $in_room} {
      set logic_cells [expr {$logic_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set band_area [expr {[um [$core dx]] * [um [expr {$band_top - $band_bottom}]]}]
  set room_area [expr {[um [expr {$room_east - $room_west}]] * [um [expr {$strip_top - $band_top}]]}]
  if {$room_area <= 0} {
    fail "no front end room between the mask banks"
    set room_area 0.0
  }
  set logic [expr {100 * $logic_cells / ($band_area + $room_area)}]
  puts [format "figure top_band_utilization_pct %.1f" $logic]
  if {$logic >= 35.0 && $logic <= 75.0} {
    pass [format "band %.1f um tall and room %.1f um wide, their cells fill %.1f%% of them (35 to 75%%)" \
      [um [expr {$band_top - $band_bottom}]] [um [expr {$room_east - $room_west}]] $logic]
  } else {
    fail [format "band and room cells fill %.1f%% of them, outside 35 to 75%%" $logic]
  }
}

# macros: unrotated, and tiles in two rows of four with narrow channels
foreach inst $rams {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro [$inst getName] has orientation $orient"
  }
}
if {$level eq "bdc_top"} {
  if {[llength $rams] > 0} {
    pass "[llength $rams] SRAM macros checked for orientation"
  } else {
    fail "no SRAM macro found"
  }
  set xs {}
  set ys {}
  foreach inst $tiles {
    set box [$inst getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set columns [lsort -integer -unique $xs]
  set rows [lsort -integer -unique $ys]
  if {[llength $tiles] == 8 && [llength $columns] == 4 && [llength $rows] == 2} {
    pass "eight tiles in two rows of four"
  } else {
    fail "[llength $tiles] tiles in [llength $rows] rows and [llength $columns] columns"
  }
  set tile_box [[lindex $tiles 0] getBBox]
  set tile_width [expr {[$tile_box xMax] - [$tile_box xMin]}]
  set tile_height [expr {[$tile_box yMax] - [$tile_box yMin]}]
  set widest 0
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set gap [expr {[lindex $columns $i] - [lindex $columns [expr {$i - 1}]] - $tile_width}]
    set widest [expr {max($widest, $gap)}]
  }
  for {set i 1} {$i < [llength $rows]} {incr i} {
    set gap [expr {[lindex $rows $i] - [lindex $rows [expr {$i - 1}]] - $tile_height}]
    set widest [expr {max($widest, $gap)}]
  }
  if {[um $widest] <= 12.0} {
    pass [format "channels between tiles at most %.1f um" [um $widest]]
  } else {
    fail [format "a channel between tiles is %.1f um wide" [um $widest]]
  }
}

# keep-outs: no standard cell on a macro or within its halo
set halo_um 1.0
set overlaps 0
foreach macro [concat $rams $tiles] {
  set box [$macro getBBox]
  set halo [expr {int($halo_um * $micron) - 1}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr overlaps
    }
  }
}
if {$overlaps == 0} {
  pass "no standard cell within $halo_um um of a macro"
} else {
  fail "$overlaps standard cells lie within $halo_um um of a macro"
}

# scan chains: trace each from its scan_in port through SI and QN to its scan_out port
# A flop's output can reach the next SI behind one of several buffer branches that repair
# made, so every branch of buffers and inverters is searched.
proc scan_chain_of {block bterm} {
  set length 0
  set net [$bterm getNet]
  set seen {}
  while {$net ne "NULL" && $length <= 100000} {
    set next ""
    set front [list $net]
    set reached {}
    while {$next eq "" && [llength $front] > 0} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      lappend reached $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
          break
        } elseif {[regexp {^(BUF|INV|HB)} [$cell getName]]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend front $out
          }
        }
      }
    }
    if {$next eq ""} {
      foreach net $reached {
        foreach other [$net getBTerms] {
          if {[string match scan_out* [$other getName]]} {
            return [list $length [$other getName] $seen]
          }
        }
      }
      return [list $length "" $seen]
    }
    incr length
    lappend seen [$next getName]
    set out [$next findITerm QN]
    if {$out eq "NULL"} {
      set out [$next findITerm Q]
    }
    set net [$out getNet]
  }
  return [list $length "" $seen]
}

if {$level eq "bdc_tile"} {
  set chain_count $tile_chains
} else {
  set chain_count $top_chains
}
set on_chain [dict create]
set chain_faults 0
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "port scan_in\[$chain\] missing"
    incr chain_faults
    continue
  }
  lassign [scan_chain_of $block $port] length end members
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$end' after $length flops"
    incr chain_faults
  }
  if {$length > $chain_limit || $length == 0} {
    fail "chain $chain holds $length flops"
    incr chain_faults
  }
  set longest [expr {max($longest, $length)}]
  foreach name $members {
    dict set on_chain $name $chain
  }
}
set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr off_chain
  }
}
if {$off_chain > 0} {
  fail "$off_chain flops are on no chain"
  incr chain_faults
}
if {$chain_faults == 0} {
  pass "$chain_count chains, longest $longest flops (limit $chain_limit), every flop on a chain"
}

puts "floorplan check of $level: $failures failures"
if {$failures > 0} {
  exit 1
}
