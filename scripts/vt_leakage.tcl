# threshold mix of a level's own standard cells in its routed netlist, and its leakage at TT
set level $::env(LEVEL)
set netlist $::env(NETLIST)
set kit $::env(PLATFORM_DIR)
set record_path $::env(OUT)
set slvt_limit 28.0
# RVT_FLOOR, in percent, is set for a netlist after the leakage recovery, which must reach it
set rvt_floor ""
if {[info exists ::env(RVT_FLOOR)]} {
  set rvt_floor $::env(RVT_FLOOR)
}

if {![file readable $netlist]} {
  puts "FAIL $netlist is missing"
  exit 1
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_verilog $netlist
link_design $level

# Fillers, taps and decaps are physical only and tie cells hold constants, and all of them
# come in RVT alone, so they stay out of the mix.
set excluded {FILLER* TAPCELL* DECAP* TIEHI* TIELO*}
set counts [dict create R 0 L 0 SL 0 excluded 0 blocks 0]
set members [dict create R {} L {} SL {} excluded {} blocks {}]
set memories 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set skipped 0
  foreach pattern $excluded {
    if {[string match $pattern $master]} {
      set skipped 1
    }
  }
  if {$master in {fakeram_256x64 bdc_tile}} {
    dict incr counts blocks
    dict lappend members blocks $inst
    if {$master eq "fakeram_256x64"} {
      incr memories
    }
  } elseif {$skipped} {
    dict incr counts excluded
    dict lappend members excluded $inst
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
    dict lappend members $vt $inst
  } else {
    puts "FAIL $master has no threshold in its name"
    exit 1
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "FAIL no standard cell in $netlist"
  exit 1
}

# leakage from the typical views, switching left at its defaults
with_output_to_variable power {report_power -digits 6}
set leakage {}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leak total]} {
    puts "FAIL no $group row in the power report"
    exit 1
  }
  dict set leakage $group $leak
}

# leakage of each group, summed over its instances from the same views
proc group_leakage {cells} {
  if {[llength $cells] == 0} {
    return 0.0
  }
  with_output_to_variable text {report_power -instances $cells -digits 6}
  set sum 0.0
  set rows 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leak total name]
        && [string is double -strict $leak]} {
      set sum [expr {$sum + $leak}]
      incr rows
    }
  }
  if {$rows != [llength $cells]} {
    puts "FAIL the power report has $rows rows for [llength $cells] instances"
    exit 1
  }
  return $sum
}

set group_sum 0.0
foreach group {R L SL excluded blocks} {
  dict set group_leakage $group [group_leakage [dict get $members $group]]
  set group_sum [expr {$group_sum + [dict get $group_leakage $group]}]
}
if {abs($group_sum - [dict get $leakage Total]) > 1e-3 * [dict get $leakage Total]} {
  puts [format "FAIL the groups' leakage, %.3e W, differs from the total of %.3e W" $group_sum [dict get $leakage Total]]
  exit 1
}

set record [open $record_path w]
puts $record "level $level, $netlist, typical corner"
puts $record [format "%-8s %8s %8s %14s %8s" vt cells share leakage_uw share]
set failures 0
set cell_leakage [expr {[dict get $leakage Total] - [dict get $leakage Macro]}]
foreach {vt label} {R rvt L lvt SL slvt} {
  set share [expr {100.0 * [dict get $counts $vt] / $cells}]
  dict set shares $label $share
  set leak [dict get $group_leakage $vt]
  puts $record [format "%-8s %8d %7.1f%% %14.3f %7.1f%%" $label [dict get $counts $vt] $share [expr {1e6 * $leak}] \
    [expr {100.0 * $leak / $cell_leakage}]]
}
puts $record [format "%-8s %8d %8s %14.3f" excluded [dict get $counts excluded] "" [expr {1e6 * [dict get $group_leakage excluded]}]]
puts $record [format "%-8s %8d %8s %14.3f" blocks [dict get $counts blocks] "" [expr {1e6 * [dict get $group_leakage blocks]}]]
puts $record ""
puts $record $power
close $record

foreach label {rvt lvt slvt} {
  puts [format "figure %s_pct %.1f" $label [dict get $shares $label]]
}
puts [format "figure leakage_cells_uw %.2f" [expr {1e6 * $cell_leakage}]]
puts [format "figure leakage_macros_uw %.2f" [expr {1e6 * [dict get $leakage Macro]}]]
puts [format "figure leakage_total_uw %.2f" [expr {1e6 * [dict get $leakage Total]}]]
foreach {vt label} {R rvt L lvt SL slvt} {
  puts [format "figure leakage_%s_uw %.3f" $label [expr {1e6 * [dict get $group_leakage $vt]}]]
}
set fast [expr {[dict get $group_leakage L] + [dict get $group_leakage SL]}]
puts [format "figure leakage_lvt_slvt_pct %.1f" [expr {100.0 * $fast / $cell_leakage}]]
# The memories have one typical view only, so their figure is the same at every corner.
if {$memories > 0} {
  puts [format "note memories: %d fakeram_256x64, %.2f uW at TT, from a typical-only model" \
    $memories [expr {1e6 * [dict get $leakage Macro]}]]
}
if {[dict get $shares slvt] <= $slvt_limit} {
  puts [format "pass slvt %.1f%% of %d cells (limit %.0f%%)" [dict get $shares slvt] $cells $slvt_limit]
} else {
  puts [format "FAIL slvt %.1f%% of %d cells, over %.0f%%" [dict get $shares slvt] $cells $slvt_limit]
  incr failures
}
if {$rvt_floor ne ""} {
  if {[dict get $shares rvt] >= $rvt_floor} {
    puts [format "pass rvt %.1f%% of %d cells (floor %.0f%%)" [dict get $shares rvt] $cells $rvt_floor]
  } else {
    puts [format "FAIL rvt %.1f%% of %d cells, under the floor of %.0f%%" [dict get $shares rvt] $cells $rvt_floor]
    incr failures
  }
} elseif {[dict get $shares rvt] < 35.0} {
  puts [format "note rvt %.1f%%, under the 35%% that the leakage recovery must reach; not judged before the recovery" \
    [dict get $shares rvt]]
}
puts "threshold check of $level: $failures failures"
exit [expr {$failures > 0}]
