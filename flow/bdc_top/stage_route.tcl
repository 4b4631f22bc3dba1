source flow/bdc_top/routing.tcl

open_top_stage global_route

# port budgets from the registers that the global routes pick, for the router and for the
# repair on its extracted wires
estimate_parasitics -global_routing
read_port_budgets

run_hook route

detailed_route -output_drc $build/reports/routed_drc.rpt -or_seed $route_seed -verbose 1
run_hook routed

filler_placement $filler_cells
global_connect
check_placement -verbose

# the rules again, with the fillers in
detailed_route -check_only -output_drc $build/reports/routed_check.rpt
set report [open $build/reports/routed_check.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set faults [check_wiring]

save_stage routed

# timing on extracted wires, after the database is saved, since extraction drops the
# router's patches
extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
read_port_budgets
report_stage routed
set summary [open $build/reports/routed_summary.txt a]
puts $summary "router_violations $violations"
puts $summary "wiring_faults $faults"
foreach line [corner_slacks] {
  puts $summary $line
}
close $summary
