source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$level/route.tcl

# the closed database with its own wires, at every corner
proc open_eco_start {} {
  global build
  read_corner_views
  read_db $build/final.odb
  set ::clock_tree_built 1
  read_sdc constraints/$::level.func.sdc
  source $::kit/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
}

set eco_keep {}
set eco_swap_clock_cells 0
set eco_port_margin 0
proc eco_held_pins {} {
  return {}
}
source flow/eco/$level.tcl

set eco $build/eco
file mkdir $eco/reports
set corners {ss tt ff}
open_eco_start

# margins of the flow's repair on global routes
set setup_margin $route_setup_margin
set hold_margin $route_hold_margin
set port_margin [expr {max($setup_margin, $eco_port_margin)}]
set start_slacks [corner_slacks]
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
puts "start: [join $start_slacks {, }]"

# the database escapes brackets in names, so cells and nets are looked up as objects
proc is_clock_net {net} {
  expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}
}

proc drives_clock {cell} {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# candidates: cells below RVT, outside the kept patterns and, unless asked, the clock tree
set clock_cells [dict create]
set candidates {}
set kept 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt] || [regexp {^(FILLER|TAPCELL|DECAP|TIE)} $base]} {
    continue
  }
  set keep 0
  if {[drives_clock $cell]} {
    dict set clock_cells $name 1
    set keep [expr {!$eco_swap_clock_cells}]
  }
  foreach pattern $eco_keep {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
  } else {
    lappend candidates $cell
  }
}
puts "[llength $candidates] cells below RVT may swap, $kept are kept"

proc slack_value {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# A swap changes the cell's own delay, its input loads and its output slew, so its pins, the
# drivers of its inputs and the outputs of its loads are watched: a load's output slew is the
# worst over its inputs, and so also moves paths that do not pass the swapped cell. A flop's
# clock pin load moves the clock of every flop on its leaf net, so their pins are watched too.
proc watched_pins {cell} {
  set pins [get_pins -of_objects $cell]
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
      continue
    }
    lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[is_clock_net $net]} {
      foreach neighbour [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]] {
        lappend pins {*}[get_pins -of_objects $neighbour]
      }
    }
  }
  return [lsort -unique $pins]
}

# cells that share a clock net with this one
proc clock_neighbours {cell} {
  set cells {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [is_clock_net $net]} {
      lappend cells {*}[lmap member [get_cells -of_objects [get_pins -of_objects $net]] {get_full_name $member}]
    }
  }
  return $cells
}

proc pin_slacks {pins} {
  lmap pin $pins {list [slack_value $pin max] [slack_value $pin min]}
}

# pins on the paths from input ports and to output ports, outside the clock network
set port_pins [dict create]
foreach pin [concat [get_fanin -to [all_outputs] -flat] [get_fanout -from [all_inputs -no_clocks] -flat]] {
  set name [get_full_name $pin]
  if {[llength [get_pins -quiet $name]] == 1 && ![sta::is_clock $pin]} {
    dict set port_pins $name 1
  }
}
puts "[dict size $port_pins] pins on port paths keep [format %.1f $port_margin] ps of setup"

# pins that the level holds at their closed timing lose no setup at all
set held_pins [dict create]
foreach pin [eco_held_pins] {
  dict set held_pins [get_full_name $pin] 1
}
set free {}
foreach cell $candidates {
  set held 0
  foreach pin [get_pins -of_objects $cell] {
    if {[dict exists $held_pins [get_full_name $pin]]} {
      set held 1
    }
  }
  if {!$held} {
    lappend free $cell
  }
}
puts "[dict size $held_pins] pins keep all their setup, [expr {[llength $candidates] - [llength $free]}] cells on them stay"
set candidates $free

proc setup_margins {pins} {
  global setup_margin port_margin port_pins held_pins
  lmap pin $pins {
    set name [get_full_name $pin]
    expr {[dict exists $held_pins $name] ? 1e9 : [dict exists $port_pins $name] ? $port_margin : $setup_margin}
  }
}

# a pin may lose slack only while it stays above its margin
proc kept_within {before after margins} {
  foreach old $before new $after margin $margins {
    if {$new eq "" || $old eq ""} {
      continue
    }
    if {$new < min($old, $margin) - 0.001} {
      return 0
    }
  }
  return 1
}

proc setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set value [slack_value $pin max]
    if {$value ne "" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc lib_cell {name} {
  lindex [get_lib_cells */$name] 0
}

# Each cell takes the next threshold up if no watched pin loses setup below the margin or
# hold below its own margin. Clock cells move every arrival behind them, so for those the
# whole design's worst slacks are compared instead.
set swaps {}
set start_masters [dict create]
proc try_swap {cell from to} {
  global setup_margin hold_margin swaps clock_cells start_masters
  set master [get_property $cell ref_name]
  regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" target
  set name [get_full_name $cell]
  set whole [dict exists $clock_cells $name]
  if {$whole} {
    set before [list [worst_slack -max] [worst_slack -min]]
  } else {
    set pins [watched_pins $cell]
    set before [pin_slacks $pins]
  }

  replace_cell $cell [lib_cell $target]

  if {$whole} {
    set after [list [worst_slack -max] [worst_slack -min]]
    set pairs [list $before]
    set results [list $after]
    set margins [list $setup_margin]
  } else {
    set pairs $before
    set results [pin_slacks $pins]
    set margins [setup_margins $pins]
  }
  set setup_before [lmap pair $pairs {lindex $pair 0}]
  set setup_after [lmap pair $results {lindex $pair 0}]
  set hold_before [lmap pair $pairs {lindex $pair 1}]
  set hold_after [lmap pair $results {lindex $pair 1}]
  set hold_margins [lrepeat [llength $pairs] $hold_margin]
  if {[kept_within $setup_before $setup_after $margins] && [kept_within $hold_before $hold_after $hold_margins]} {
    lappend swaps [list $name $master $target $cell]
    if {![dict exists $start_masters $name]} {
      dict set start_masters $name [list $master $cell]
    }
    return 1
  }
  replace_cell $cell [lib_cell $master]
  return 0
}

# Port paths short of their margin first take the next threshold down, cell by cell from the
# port, while no watched pin loses setup or hold below its margin. Registers and clock cells
# keep theirs, since they would move clock arrivals.
proc port_paths_short {} {
  global port_margin
  set limit [expr {$port_margin - 0.001}]
  concat \
    [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit] \
    [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $limit]
}

proc try_lower {cell end_pin} {
  global hold_margin start_masters eco_keep
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|FILLER|TAPCELL|DECAP|TIE)} $master] || [drives_clock $cell]} {
    return 0
  }
  foreach pattern $eco_keep {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return 0
  }
  set target ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
  if {[llength [get_lib_cells -quiet */$target]] == 0} {
    return 0
  }
  set pins [watched_pins $cell]
  set before [pin_slacks $pins]
  set end_before [slack_value $end_pin max]

  replace_cell $cell [lib_cell $target]

  set after [pin_slacks $pins]
  set end_after [slack_value $end_pin max]
  set setup_ok [kept_within [lmap pair $before {lindex $pair 0}] [lmap pair $after {lindex $pair 0}] [setup_margins $pins]]
  set hold_ok [kept_within [lmap pair $before {lindex $pair 1}] [lmap pair $after {lindex $pair 1}] \
    [lrepeat [llength $pins] $hold_margin]]
  if {$end_after ne "" && $end_before ne "" && $end_after > $end_before + 0.05 && $setup_ok && $hold_ok} {
    if {![dict exists $start_masters $name]} {
      dict set start_masters $name [list $master $cell]
    }
    return 1
  }
  replace_cell $cell [lib_cell $master]
  return 0
}

set lowered 0
set short_ports 0
foreach end [port_paths_short] {
  incr short_ports
  set end_pin [$end pin]
  set cells [dict create]
  foreach pin [lreverse [[$end path] pins]] {
    if {![$pin is_top_level_port]} {
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  foreach round {1 2} {
    foreach cell [dict values $cells] {
      if {[slack_value $end_pin max] >= $port_margin} {
        break
      }
      incr lowered [try_lower $cell $end_pin]
    }
  }
}
set line "ports: $lowered cells lowered on $short_ports port paths under [format %.1f $port_margin] ps"
append line ", [join [corner_slacks] {, }]"
puts $line
set step_results [list $line]

# SLVT to LVT first, where most leakage lies, then LVT to RVT, most slack first
foreach {from to} {SL L L R} {
  set ranked {}
  foreach cell $candidates {
    if {[string match "*_ASAP7_75t_$from" [get_property $cell ref_name]]} {
      set slack [setup_slack $cell]
      if {$slack >= $setup_margin} {
        lappend ranked [list $slack $cell]
      }
    }
  }
  set accepted 0
  set refused 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {[try_swap [lindex $entry 1] $from $to]} {
      incr accepted
    } else {
      incr refused
    }
  }
  set line "$from to $to: $accepted swapped, $refused refused, [join [corner_slacks] {, }]"
  puts $line
  lappend step_results $line
}

set swapped [dict create]
foreach swap $swaps {
  dict set swapped [lindex $swap 0] $swap
}

proc restore {name} {
  global swapped
  if {![dict exists $swapped $name]} {
    return 0
  }
  lassign [dict get $swapped $name] name master target cell
  replace_cell $cell [lib_cell $master]
  dict unset swapped $name
  return 1
}

# What the watched pins did not show is caught here: while a worst slack lies under its
# limit, one swapped cell of the worst path goes back at a time. For setup the path's own
# cells come first, from the end, then the drivers of their other inputs and the flops on
# their clock nets. Hold gets worse only where a capturing flop or its clock changed.
proc path_suspects {end side} {
  set cells {}
  foreach pin [lreverse [[$end path] pins]] {
    if {![$pin is_top_level_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  set end_pin [$end pin]
  set capture {}
  if {![$end_pin is_top_level_port]} {
    set capture [get_cells -of_objects $end_pin]
  }
  set side_drivers {}
  set neighbours {}
  foreach cell [concat $capture $cells] {
    lappend neighbours {*}[clock_neighbours $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend side_drivers [get_full_name [get_cells -of_objects $driver]]
        }
      }
    }
  }
  set capture [lmap cell $capture {get_full_name $cell}]
  set cells [lmap cell $cells {get_full_name $cell}]
  if {$side eq "max"} {
    return [concat $capture $cells $side_drivers $neighbours]
  }
  return [concat $capture $neighbours]
}

proc restore_paths {side limit} {
  set restored 0
  while {[worst_slack -$side] < $limit - 0.001} {
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
    set taken 0
    foreach name [path_suspects $end $side] {
      if {[restore $name]} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      puts "no swapped cell left to take back on the worst $side path"
      break
    }
    incr restored
  }
  return $restored
}

set restored [restore_paths max [expr {min($start_setup, $setup_margin)}]]
incr restored [restore_paths min [expr {min($start_hold, $hold_margin)}]]

# port paths still under their margin give back the swaps on them
set port_restored 0
set taken 1
while {$taken} {
  set taken 0
  foreach end [port_paths_short] {
    foreach name [path_suspects $end max] {
      if {[restore $name]} {
        set taken 1
        break
      }
    }
    if {$taken} {
      incr port_restored
      break
    }
  }
}
incr restored $port_restored
puts "$restored swaps taken back on paths under their limits"

# limits of slew, load and fanout: swapped cells on a violating net go back
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_restored 0
foreach line [split $limits \n] {
  if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set pins [list $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    lappend pins {*}[get_pins -quiet -of_objects $net]
  }
  foreach member $pins {
    incr limit_restored [restore [get_full_name [get_cells -of_objects $member]]]
  }
}
puts "$limit_restored swaps taken back for slew, load or fanout"

# every cell whose master differs from the start
set changes {}
dict for {name entry} $start_masters {
  lassign $entry master cell
  set final [get_property $cell ref_name]
  if {$final ne $master} {
    lappend changes [list $name $master $final $cell]
  }
}

# Flavors of one cell share their outline, pins and routing obstructions and differ only in
# the implant, which the router never sees. A pair that differs in more gets a routing round.
proc routing_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [box_layer $box]
    if {$layer ne ""} {
      lappend shapes [list OBS $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc box_layer {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    return [[$box getTechVia] getName]
  }
  if {[$layer getType] ni {ROUTING CUT}} {
    return ""
  }
  return [$layer getName]
}

set db [ord::get_db]
set changed_pairs {}
foreach pair [lsort -unique [lmap change $changes {lrange $change 1 2}]] {
  lassign $pair old new
  if {[routing_shapes [$db findMaster $old]] ne [routing_shapes [$db findMaster $new]]} {
    lappend changed_pairs $pair
  }
}

set rerouted 0
if {[llength $changed_pairs] > 0} {
  puts "routing round for [llength $changed_pairs] pairs whose shapes differ: $changed_pairs"
  set touched {}
  foreach change $changes {
    if {[lrange $change 1 2] in $changed_pairs} {
      foreach iterm [[sta::sta_to_db_inst [lindex $change 3]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
    }
  }
  set touched [lsort -unique $touched]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  run_hook route
  detailed_route -output_drc $eco/reports/eco_drc.rpt -or_seed $route_seed -verbose 1
  set rerouted [llength $touched]
}

# the rules and the wiring, whether or not anything was routed
detailed_route -check_only -output_drc $eco/reports/eco_check.rpt
set report [open $eco/reports/eco_check.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set faults [check_wiring]

# database, layout and netlist before extraction, which drops the router's patches
write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells {FILLER*} $eco/final.v

set record [open $eco/reports/eco_swaps.txt w]
foreach change [lsort -index 0 $changes] {
  puts $record [join [lrange $change 0 2] " "]
}
close $record

# ASAP7 has one set of extraction rules, so each corner's file is a copy of the one that the
# flat checks read
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/final.spef
foreach corner $corners {
  file copy -force $eco/final.spef $eco/final_$corner.spef
}
read_spef $eco/final.spef

set build $eco
report_stage eco
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $eco/reports/eco_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $eco/reports/eco_hold_$corner.txt
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set record [open $eco/reports/eco_limits.txt w]
puts $record $limits
close $record
set limit_violations [regexp -all {VIOLATED} $limits]

set summary [open $eco/reports/eco_summary.txt a]
foreach line $start_slacks {
  puts $summary "start_$line"
}
foreach line $step_results {
  puts $summary "step $line"
}
puts $summary "swaps_taken_back [expr {$restored + $limit_restored}]"
foreach {from to} {SL L SL R L R R L L SL R SL} {
  set count [llength [lsearch -all -regexp [lmap change $changes {lrange $change 1 2}] "_ASAP7_75t_$from \\S+_ASAP7_75t_$to\$"]]
  puts $summary "cells_${from}_to_$to $count"
}
puts $summary "kept_cells $kept"
puts $summary "shape_changes [llength $changed_pairs]"
puts $summary "rerouted_nets $rerouted"
puts $summary "router_violations $violations"
puts $summary "wiring_faults $faults"
puts $summary "limit_violations $limit_violations"
set failures [expr {$violations + $faults + $limit_violations}]
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $summary "setup_wns_${corner}_ps [format %.1f $setup]"
  puts $summary "hold_wns_${corner}_ps [format %.1f $hold]"
  if {$setup < 0 || $hold < 0} {
    incr failures
  }
}
set port_worst ""
foreach end [concat [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1] \
    [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1]] {
  set slack [get_property $end slack]
  if {$port_worst eq "" || $slack < $port_worst} {
    set port_worst $slack
  }
}
if {$port_worst ne ""} {
  puts $summary "port_setup_wns_ps [format %.1f $port_worst]"
}
close $summary
exit [expr {$failures > 0}]
