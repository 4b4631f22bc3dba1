# clock insertion and skew of the flat routed block at one corner and mode
source scripts/flat_design.tcl
set mode $::env(MODE)
set record_path $::env(OUT)

set insertion_limit 640
set tile_share_limit 380
set block_skew_limit 120
set tile_skew_limit 60

set ::clock_tree_built 1
read_sdc constraints/bdc_top.$mode.sdc
set_propagated_clock [all_clocks]

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# tile clock pins
set entries [dict create]
foreach tile $tiles {
  set times [arrival [get_pins $tile/clk]]
  if {$times eq ""} {
    fail "no arrival at $tile/clk"
    set times {0 0}
  }
  dict set entries $tile $times
}

# every flop and memory clock pin, with the tile it lies in
set sinks {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set times [arrival $pin]
  if {$times eq ""} {
    incr unclocked
    continue
  }
  set tile ""
  regexp {^(u_tile_[0-7])/} $name -> tile
  set kind [expr {$master eq "fakeram_256x64" ? "memory" : "flop"}]
  lappend sinks [list $name $tile $kind {*}$times]
}
if {$unclocked > 0} {
  fail "$unclocked clock pins have no arrival from clk"
}
if {[llength $sinks] == 0} {
  fail "no clock pin found"
  exit 1
}

# Each sink counts midway between its early and late arrival for skew, as in the
# clock tree records, and by its late arrival for insertion.
proc middle {sink} {
  expr {([lindex $sink 3] + [lindex $sink 4]) / 2}
}

set record [open $record_path w]
puts $record "corner $corner, mode $mode, [llength $sinks] clock pins"
puts $record ""
puts $record [format "%-10s %6s %8s %8s %8s %8s %8s %8s %8s" group sinks min max skew pin_min pin_max share_min share_max]

set middles [lmap sink $sinks {middle $sink}]
set block_min [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 3}]]
set block_max [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 4}]]
set block_skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
puts $record [format "%-10s %6d %8.1f %8.1f %8.1f" block [llength $sinks] $block_min $block_max $block_skew]

foreach kind {memory flop} {
  set group [lsearch -all -inline -index 2 -exact [lsearch -all -inline -index 1 -exact $sinks ""] $kind]
  if {[llength $group] == 0} {
    fail "no $kind clock pin at the top"
    continue
  }
  set group_middles [lmap sink $group {middle $sink}]
  puts $record [format "%-10s %6d %8.1f %8.1f %8.1f" top_$kind [llength $group] \
    [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 3}]] [tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 4}]] \
    [expr {[tcl::mathfunc::max {*}$group_middles] - [tcl::mathfunc::min {*}$group_middles]}]]
}

set worst_share 0
set worst_tile_skew 0
foreach tile $tiles {
  set group [lsearch -all -inline -index 1 -exact $sinks $tile]
  if {[llength $group] == 0} {
    fail "no flop found in $tile"
    continue
  }
  lassign [dict get $entries $tile] pin_early pin_late
  set group_middles [lmap sink $group {middle $sink}]
  set skew [expr {[tcl::mathfunc::max {*}$group_middles] - [tcl::mathfunc::min {*}$group_middles]}]
  set share_min [expr {[tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 3}]] - $pin_early}]
  set share_max [expr {[tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 4}]] - $pin_late}]
  puts $record [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $tile [llength $group] \
    [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 3}]] [tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 4}]] \
    $skew $pin_early $pin_late $share_min $share_max]
  set worst_share [expr {max($worst_share, $share_max)}]
  set worst_tile_skew [expr {max($worst_tile_skew, $skew)}]
}

# earliest and latest sinks
puts $record ""
foreach {label index order} {earliest 3 -increasing latest 4 -decreasing} {
  foreach sink [lrange [lsort -real $order -index $index $sinks] 0 4] {
    puts $record [format "%-9s %8.1f %8.1f  %s" $label [lindex $sink 3] [lindex $sink 4] [lindex $sink 0]]
  }
}
close $record

# limits
set results [list \
  insertion_max_ps $block_max $insertion_limit \
  tile_share_max_ps $worst_share $tile_share_limit \
  block_skew_ps $block_skew $block_skew_limit \
  tile_skew_max_ps $worst_tile_skew $tile_skew_limit]
foreach {name value limit} $results {
  if {$value <= $limit} {
    puts [format "pass %s %.1f (limit %d)" $name $value $limit]
  } else {
    fail [format "%s %.1f over the limit of %d" $name $value $limit]
  }
}
puts [format "insertion_min_ps %.1f" $block_min]
puts "clock report $mode $corner: $failures failures"
exit [expr {$failures > 0}]
