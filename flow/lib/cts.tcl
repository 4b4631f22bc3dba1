source flow/lib/common.tcl
source flow/$level/clock.tcl

open_stage placed
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# The port budgets count from the mean arrival of the tree once it is built, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# insertion at each register clock pin, midway between early and late, against the limits
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend latencies [expr {($early + $late) / 2}]
  }
}
set insertion [tcl::mathfunc::max {*}$latencies]
set earliest [tcl::mathfunc::min {*}$latencies]
set record [open $build/reports/cts_clock.txt w]
puts $record "clock_pins [llength $latencies]"
puts $record "insertion_max_ps [format %.1f $insertion] (limit $clock_insertion_limit)"
puts $record "insertion_min_ps [format %.1f $earliest]"
puts $record "spread_ps [format %.1f [expr {$insertion - $earliest}]] (limit $clock_skew_limit)"
foreach report {{report_clock_latency -digits 1} {report_clock_skew -setup -digits 1} {report_clock_skew -hold -digits 1}} {
  with_output_to_variable text $report
  puts $record $text
}
close $record

report_stage cts
save_stage cts
