source flow/lib/common.tcl
source flow/lib/corners.tcl

open_routing_stage routed
global_connect

# database, layout and netlist are written before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells {FILLER*} $build/final.v

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_stage final
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $build/reports/final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build/reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_limits.txt
with_output_to_variable text {report_clock_skew -digits 1}
set record [open $build/reports/final_clock.txt w]
puts $record $text
close $record

set summary [open $build/reports/final_summary.txt a]
foreach line [corner_slacks] {
  puts $summary $line
}
close $summary
