set level bdc_top
set build build/$level
set kit $::env(PLATFORM_DIR)
set corner $::env(CORNER)
source flow/$level/setup.tcl
source flow/$level/clock.tcl

# technology, cells, memories and tile view of this corner alone
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
read_lef build/bdc_tile/views/bdc_tile.lef
set kit_corner [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
  }
}
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}
set tile_view build/bdc_tile/views/bdc_tile_$corner.lib
read_liberty $tile_view
read_db $build/cts.odb

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set tables [view_tables $tile_view]
set groups [dict create flops {} gates {} memories {} tile_pins {} tile_flops {}]
set tile_rows {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    set group flops
    set pin $name/CLK
  } elseif {[string match ICG* $master]} {
    set group gates
    set pin $name/CLK
  } elseif {$master eq "fakeram_256x64"} {
    set group memories
    set pin $name/clk
  } elseif {$master eq "bdc_tile"} {
    set group tile_pins
    set pin $name/clk
  } else {
    continue
  }
  set times [arrival [get_pins $pin]]
  if {$times eq ""} {
    continue
  }
  dict lappend groups $group $times
  if {$group eq "tile_pins"} {
    set slew [get_property [get_pins $pin] slew_max]
    set inner_min [table_value [dict get $tables min_clock_tree_path] $slew]
    set inner_max [table_value [dict get $tables max_clock_tree_path] $slew]
    lassign $times early late
    dict lappend groups tile_flops [list [expr {$early + $inner_min}] [expr {$late + $inner_max}]]
    lappend tile_rows [list $name $early $late $slew $inner_min $inner_max]
  }
}

# Each sink counts midway between its early and late arrival, as in the tile's record,
# and also by the timer's extremes, early against late with derates.
proc spread {items} {
  set middles [lmap item $items {expr {([lindex $item 0] + [lindex $item 1]) / 2}}]
  set earlies [lmap item $items {lindex $item 0}]
  set lates [lmap item $items {lindex $item 1}]
  list [llength $items] [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
    [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]
}

set record [open $build/reports/cts_clock_$corner.txt w]
puts $record "corner $corner, clock wires estimated on $clock_layer, tile view $tile_view"
puts $record ""
puts $record [format "%-12s %6s %10s %10s %10s %10s %10s" group sinks mid_min mid_max spread early late]
set sinks {}
foreach group {flops memories tile_pins tile_flops gates} {
  set items [dict get $groups $group]
  if {[llength $items] == 0} {
    continue
  }
  lassign [spread $items] count low high early late
  puts $record [format "%-12s %6d %10.1f %10.1f %10.1f %10.1f %10.1f" $group $count $low $high [expr {$high - $low}] $early $late]
  if {$group in {flops memories tile_flops}} {
    lappend sinks {*}$items
  }
}
lassign [spread $sinks] count low high early late
puts $record [format "%-12s %6d %10.1f %10.1f %10.1f %10.1f %10.1f" block $count $low $high [expr {$high - $low}] $early $late]
puts $record ""
puts $record [format "insertion_max_ps %.1f (limit %d)" $late $clock_insertion_limit]
puts $record [format "skew_mid_ps %.1f (limit %d)" [expr {$high - $low}] $clock_skew_limit]
puts $record [format "skew_early_late_ps %.1f" [expr {$late - $early}]]
puts $record ""
puts $record [format "%-12s %8s %8s %8s %10s %10s %10s %10s" tile pin_early pin_late slew view_min view_max flops_early flops_late]
foreach row $tile_rows {
  lassign $row name early late slew inner_min inner_max
  puts $record [format "%-12s %8.1f %8.1f %8.1f %10.1f %10.1f %10.1f %10.1f" $name $early $late $slew $inner_min $inner_max \
    [expr {$early + $inner_min}] [expr {$late + $inner_max}]]
}
puts $record ""
foreach report {{report_clock_latency -include_internal_latency -digits 1} {report_clock_skew -setup -digits 1}} {
  with_output_to_variable text $report
  puts $record $text
}
close $record
