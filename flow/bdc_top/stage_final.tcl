source flow/bdc_top/routing.tcl

open_top_stage routed
global_connect

# database, layout and netlist are written before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells {FILLER*} $build/final.v

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
read_port_budgets

# the constraints' loads are timed right only once the wires are read again
read_spef $build/final.spef

report_stage final
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $build/reports/final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build/reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_limits.txt

# wire length of signal nets
set block [ord::get_db_block]
set length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    incr length [$wire getLength]
  }
}

set summary [open $build/reports/final_summary.txt a]
foreach line [corner_slacks] {
  puts $summary $line
}
puts $summary "wire_length_um [format %.0f [$block dbuToMicrons $length]]"
close $summary
