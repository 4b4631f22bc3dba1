# threshold mix of a level's own standard cells in its routed netlist, and its leakage at TT
set level $::env(LEVEL)
set netlist $::env(NETLIST)
set kit $::env(PLATFORM_DIR)
set record_path $::env(OUT)
set slvt_limit 28.0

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
  } elseif {$skipped} {
    dict incr counts excluded
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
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

set record [open $record_path w]
puts $record "level $level, $netlist, typical corner"
puts $record [format "%-8s %8s %8s" vt cells share]
set failures 0
foreach {vt label} {R rvt L lvt SL slvt} {
  set share [expr {100.0 * [dict get $counts $vt] / $cells}]
  dict set shares $label $share
  puts $record [format "%-8s %8d %7.1f%%" $label [dict get $counts $vt] $share]
}
puts $record [format "%-8s %8d" excluded [dict get $counts excluded]]
puts $record [format "%-8s %8d" blocks [dict get $counts blocks]]
puts $record ""
puts $record $power
close $record

foreach label {rvt lvt slvt} {
  puts [format "figure %s_pct %.1f" $label [dict get $shares $label]]
}
set cell_leakage [expr {[dict get $leakage Total] - [dict get $leakage Macro]}]
puts [format "figure leakage_cells_uw %.2f" [expr {1e6 * $cell_leakage}]]
puts [format "figure leakage_macros_uw %.2f" [expr {1e6 * [dict get $leakage Macro]}]]
puts [format "figure leakage_total_uw %.2f" [expr {1e6 * [dict get $leakage Total]}]]
if {[dict get $shares slvt] <= $slvt_limit} {
  puts [format "pass slvt %.1f%% of %d cells (limit %.0f%%)" [dict get $shares slvt] $cells $slvt_limit]
} else {
  puts [format "FAIL slvt %.1f%% of %d cells, over %.0f%%" [dict get $shares slvt] $cells $slvt_limit]
  incr failures
}
if {[dict get $shares rvt] < 35.0} {
  puts [format "note rvt %.1f%%, under the 35%% that the leakage recovery must reach" [dict get $shares rvt]]
}
puts "threshold check of $level: $failures failures"
exit [expr {$failures > 0}]
