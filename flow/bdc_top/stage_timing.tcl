source flow/lib/common.tcl
source flow/bdc_top/blocks.tcl

read_views
read_block_views
read_db $build/placed.odb
read_constraints
estimate_parasitics -placement

proc pin_location {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {$object eq "NULL"} {
    set object [[ord::get_db_block] findBTerm [get_full_name $pin]]
    lassign [$object getFirstPinLocation] ok x y
  } else {
    lassign [$object getAvgXY] ok x y
  }
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# worst endpoints with where their paths start and end, the cells between and the
# wire that they span
set report [open $build/reports/placed_paths.txt w]
puts $report [format "%-8s %-6s %-9s %-9s %-8s %s" slack cells wire_um span_um start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  # pins run from the end back to the clock source: keep the data part
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} {
      set start $i
    }
  }
  set pins [lrange $pins $start end]
  set wire 0.0
  set previous ""
  set cells 0
  foreach pin $pins {
    set here [pin_location $pin]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
    if {[sta::pin_direction $pin] eq "output"} {
      incr cells
    }
  }
  set first [pin_location [lindex $pins 0]]
  set last [pin_location [lindex $pins end]]
  set span [expr {abs([lindex $last 0] - [lindex $first 0]) + abs([lindex $last 1] - [lindex $first 1])}]
  puts $report [format "%-8.1f %-6d %-9.1f %-9.1f %s (%.0f %.0f) -> %s (%.0f %.0f)" [expr {[$path_end slack] * 1e12}] $cells $wire $span \
    [get_full_name [lindex $pins 0]] {*}$first [get_full_name [lindex $pins end]] {*}$last]
}
close $report

set summary [open $build/reports/placed_timing.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $summary
