source flow/lib/common.tcl
source flow/bdc_top/blocks.tcl

read_views
read_block_views
read_db $build/placed.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set building_clock_tree 1
source flow/bdc_top/clock.tcl

# The port budgets count from the mean arrival of the tree once it is built, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/cts_before_repair_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/cts_before_repair_hold.txt
set record [open $build/reports/cts_before_repair.txt w]
puts $record "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $record "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $record "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $record "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $record

repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
save_stage cts
