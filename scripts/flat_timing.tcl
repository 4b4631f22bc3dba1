# setup and hold of the flat routed block in func mode at one corner, against the pending list
source scripts/flat_design.tcl
set record_path $::env(OUT)
set pending_path $::env(PENDING)

set ::clock_tree_built 1
read_sdc constraints/bdc_top.func.sdc
set_propagated_clock [all_clocks]

# project keys of the pending list, the ones without a colon
set keys {}
if {[file readable $pending_path]} {
  set source [open $pending_path]
  foreach line [split [read $source] \n] {
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
      lappend keys $key
    }
  }
  close $source
} else {
  puts "FAIL $pending_path is missing"
  exit 1
}

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $record_path
report_checks -path_delay min -group_path_count 10 -digits 1 >> $record_path

set failures 0
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set name bdc_top.flat_${check}_$corner
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "FAIL $name has no slack ($slack)"
    incr failures
    continue
  }
  set line [format "%s %.1f ps, %d endpoints below zero" $name $slack [sta::endpoint_violation_count $side]]
  if {$slack >= 0} {
    puts "pass $line"
  } elseif {$name in $keys} {
    puts "open $line, listed in $pending_path"
  } else {
    puts "FAIL $line, not listed in $pending_path"
    incr failures
  }
}
puts "flat timing $corner: $failures failures"
exit [expr {$failures > 0}]
