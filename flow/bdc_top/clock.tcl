# tree of LVT BUFx12, clock wires estimated on M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_layer M5
# Clusters of 16 registers within 30 um, and a tight skew aim: with one cluster of 64 to 74
# registers behind each clock gate, the mask unit's gated registers came 30 to 60 ps late
# once routed, and 99 to 131 registers missed the port skew limit of 44.6 ps.
set clock_max_skew 25
set clock_cluster_size 16
set clock_cluster_diameter 30
set memory_buffer BUFx12_ASAP7_75t_L
set memory_reach 80

# buffers that hold a tile's clock pin back, at most this many, and the stage delay
# guessed before the first one is timed
set tile_delay_buffer BUFx12_ASAP7_75t_L
set tile_delay_stages 4
set tile_delay_stage 15
# Routed, the registers' leaf wires read 22 ps later than on the M5 estimate and the tiles'
# pins 0 to 10 ps later, so the tiles aim this far past the estimated mean.
set tile_delay_lead 12

# trunk: LVT buffers under their own prefix and dont_touch, on M6 and M7 at double spacing
set trunk_prefix clk_trunk_
set trunk_layer M7
set trunk_rule clock_trunk

# limits of the block at SS
set clock_insertion_limit 640
set clock_skew_limit 120

# the tile's insertion as its view gives it, against the slew at its clock pin
proc view_tables {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set templates [dict create scalar {0 1}]
  foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first {pin("clk")} $text]
  set tables [dict create]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend values [lindex $values 0]
    }
    dict set tables $type [list [dict get $templates $template] $values]
  }
  return $tables
}

proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Later stages and the clock report read only the settings above: the tree itself is
# built by the clock tree stage alone.
if {![info exists building_clock_tree]} {
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# memories off the clock net while the tree is built
# The tree builder would give them a macro tree of their own, clocked apart from the
# registers that they talk to, so they are hung on the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set iterm [$inst findITerm clk]
    lappend memory_pins $iterm
    $iterm disconnect
  }
}

# The tiles' views carry their insertion (min and max clock tree path), which the tree
# builder reads, so a tile's pin is balanced to arrive that much ahead of the top's flops.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew -apply_ndr none \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock nets by level from the clk port
proc clock_levels {} {
  set block [ord::get_db_block]
  set levels {}
  set front [list [[$block findBTerm clk] getNet]]
  while {[llength $front] > 0} {
    lappend levels $front
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
    set front $next
  }
  return $levels
}

# a net whose loads are all buffers of the tree
proc is_trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} {
      return 0
    }
  }
  return 1
}

# memories on the register tree
# Each memory gets a buffer at the top of the band below its clock pin, driven from the
# net that drives the nearest leaf buffer, so that it sits on the level of the registers
# around it. Its pin (25 fF) lies up to 80 um into the macro rows.
set leaf_buffers {}
foreach tier [clock_levels] {
  foreach net $tier {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![is_trunk_net $net]} {
      lappend leaf_buffers [$driver getInst]
    }
  }
}

set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
  }
}

set buffer_master [[ord::get_db] findMaster $memory_buffer]
set memory_nets {}
set index 0
foreach pin $memory_pins {
  lassign [$pin getAvgXY] ok x y
  set nearest ""
  set best 1e18
  foreach inst $leaf_buffers {
    lassign [[$inst findITerm Y] getAvgXY] ok bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clk_memory_buf_$index]
  set net [odb::dbNet_create $block clk_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$band_top - [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  lappend memory_nets $net
  incr index
}
puts "clock: $index memory clock pins on buffers of the register tree"

# Each memory buffer then moves to the clock net within reach whose arrival, plus the
# buffer's own stage as timed, brings the memory nearest the registers' mean arrival.
proc middle_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set time [middle_arrival $pin]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  expr {$total / $count}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [register_mean]

set sources {}
foreach tier [clock_levels] {
  foreach net $tier {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $net in $memory_nets} {
      continue
    }
    set time [middle_arrival [get_pins [[$driver getInst] getName]/Y]]
    lassign [$driver getAvgXY] ok x y
    lappend sources [list $net $time $x $y]
  }
}

foreach net $memory_nets {
  set buffer [[$net getFirstOutput] getInst]
  set name [$buffer getName]
  set stage [expr {[middle_arrival [get_pins [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0]]] - [middle_arrival [get_pins $name/A]]}]
  set want [expr {$target - $stage}]
  lassign [[$buffer findITerm A] getAvgXY] ok x y
  set best ""
  set error 1e18
  foreach source $sources {
    lassign $source candidate time sx sy
    if {abs($sx - $x) + abs($sy - $y) > $memory_reach * $dbu} {
      continue
    }
    if {abs($time - $want) < $error} {
      set error [expr {abs($time - $want)}]
      set best $candidate
    }
  }
  if {$best ne ""} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best
  }
}
estimate_parasitics -placement

# trunk
# The kit allows M6 and M7 wires of 0.032 um and then 0.16 um, so the rule doubles the spacing
# alone. At double width the router kept the least width and dropped the spacing as well.
create_ndr -name $trunk_rule -spacing *2
set trunk_nets {}
set index 0
foreach tier [clock_levels] {
  foreach net $tier {
    if {![is_trunk_net $net]} {
      continue
    }
    lappend trunk_nets $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      $inst rename ${trunk_prefix}$index
      set_dont_touch [get_cells [$inst getName]]
      incr index
    }
  }
}
foreach net [concat $trunk_nets $memory_nets] {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
puts "clock: trunk of $index buffers on [llength $trunk_nets] nets"
estimate_parasitics -placement

# tiles' clock pins held back to the registers' mean
# tiles' clock pins held back to the registers' mean
# The tree builder places a tile's pin by the insertion that its view gives, which left the
# tiles' flops 17 to 42 ps ahead of the top's mean arrival. Port budgets count from that mean,
# and flat timing counts the tiles' flops in it, so each pin gets buffers in front of it
# until its flops' middle arrival, pin plus view, comes within half a stage of the mean.
proc tile_flops_middle {tile tables} {
  set pin [get_pins $tile/clk]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  set slew [get_property $pin slew_max]
  set inner_min [table_value [dict get $tables min_clock_tree_path] $slew]
  set inner_max [table_value [dict get $tables max_clock_tree_path] $slew]
  expr {($early + $inner_min + $late + $inner_max) / 2}
}

set tile_tables [view_tables build/bdc_tile/views/bdc_tile_ss.lib]
set register_target [expr {[register_mean] + $tile_delay_lead}]
set delay_master [[ord::get_db] findMaster $tile_delay_buffer]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "bdc_tile"} {
    continue
  }
  set tile [$inst getName]
  set pin [$inst findITerm clk]
  set before [tile_flops_middle $tile $tile_tables]
  set middle $before
  set stage $tile_delay_stage
  set added 0
  while {$register_target - $middle > $stage / 2 && $added < $tile_delay_stages} {
    set parent [$pin getNet]
    set driver [[$parent getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block $delay_master clk_tile_delay_${tile}_$added]
    set net [odb::dbNet_create $block clk_tile_${tile}_$added]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    estimate_parasitics -placement
    set now [tile_flops_middle $tile $tile_tables]
    set stage [expr {$now - $middle}]
    set middle $now
    incr added
  }
  puts [format "clock: %s flops at %.1f ps, %.1f after %d buffers, registers' mean %.1f" \
    $tile $before $middle $added $register_target]
}
