# Arrival of the top's signals at each tile's input pins and the time by which the top needs each
# output, at SS on extracted wires, against the tile's port budgets (357 ps after the mean clock
# arrival at the registers, inside the 892.8 ps period and its 30 ps of uncertainty).
source flow/bdc_top/routing.tcl

open_top_stage final
read_spef $build/final.spef
read_port_budgets
read_spef $build/final.spef

set budget 357.0
set period 892.8
set uncertainty 30.0
set pins [dict get [::clock_arrival::sinks clk] ss]
set times [dict values $pins]
if {[llength $times] == 0} {
  error "tile budgets: no register clock arrival at SS"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set input_limit [expr {$mean + $budget}]
set output_limit [expr {$mean + $period - $uncertainty - $budget}]

# latest arrival of a pin at SS, in ps
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
  set late ""
  foreach {all early value} [regexp -all -inline {\(clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
    if {$late eq "" || $value > $late} {
      set late $value
    }
  }
  if {$late eq ""} {
    error "tile budgets: no arrival at [get_full_name $pin]"
  }
  return $late
}

set out [open $build/reports/tile_budgets.txt w]
puts $out [format "mean clock arrival at SS %.1f ps, inputs due by %.1f ps, outputs allowed until %.1f ps" $mean $input_limit $output_limit]
puts $out [format "%-8s %-14s %-10s %10s %10s" tile port direction time over]
set over 0
for {set tile 0} {$tile < 8} {incr tile} {
  foreach pattern {feed_weight* feed_delta* feed_valid feed_op feed_slot* rst_n scan_en} {
    set worst ""
    foreach pin [get_pins u_tile_$tile/$pattern] {
      set late [late_arrival $pin]
      if {$worst eq "" || $late > $worst} {
        set worst $late
      }
    }
    set margin [expr {$worst - $input_limit}]
    puts $out [format "%-8s %-14s %-10s %10.1f %10.1f" u_tile_$tile $pattern input $worst $margin]
    if {$margin > 0} {
      incr over
    }
  }
  foreach pattern {drain_valid drain_data*} {
    set needed ""
    foreach pin [get_pins u_tile_$tile/$pattern] {
      set path [lindex [find_timing_paths -corner ss -path_delay max -through $pin -group_path_count 1] 0]
      if {$path eq ""} {
        error "tile budgets: no path through [get_full_name $pin]"
      }
      set time [expr {[late_arrival $pin] + [$path slack] * 1e12}]
      if {$needed eq "" || $time < $needed} {
        set needed $time
      }
    }
    set margin [expr {$output_limit - $needed}]
    puts $out [format "%-8s %-14s %-10s %10.1f %10.1f" u_tile_$tile $pattern output $needed $margin]
    if {$margin > 0} {
      incr over
    }
  }
}
puts $out "ports over their budget: $over"
close $out
puts "tile budgets: $over tile ports over their budget, build/bdc_top/reports/tile_budgets.txt"
