source flow/bdc_top/routing.tcl

open_top_stage cts

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

run_hook global_route

# the router writes a congestion report only where it leaves overflow
set congestion $build/reports/global_route_congestion.rpt
file delete $congestion ${congestion}.repair
global_route -congestion_report_file $congestion -verbose

# timing on the global routes, before and after repair
estimate_parasitics -global_routing
read_port_budgets
estimate_parasitics -global_routing
set before [corner_slacks]
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/global_route_before_repair_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/global_route_before_repair_hold.txt

# No repair_design here: placement repaired slew and load, and at global route it buffered
# thousands of nets over the tiles, which crowded the band and cost setup.
repair_timing -setup -setup_margin $route_setup_margin

# memories and registers behind the input ports
set edge_clocks {}
set ports [get_ports {gin_valid gin_data* gout_ready mask_valid mask_data* scan_in*}]
foreach pin [get_fanout -from $ports -endpoints_only -flat] {
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      lappend edge_clocks $input
    }
  }
}
foreach memory [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  lappend edge_clocks [get_pins [get_full_name $memory]/clk]
}
set edge_clocks [lsort -unique $edge_clocks]
set_clock_uncertainty -hold $route_edge_hold_uncertainty $edge_clocks
repair_timing -hold -hold_margin $route_hold_margin
unset_clock_uncertainty -hold $edge_clocks

# legalize the repair's cells and route the nets they touched
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${congestion}.repair
check_placement -verbose
estimate_parasitics -global_routing

report_stage global_route
set summary [open $build/reports/global_route_summary.txt a]
foreach line $before {
  puts $summary "before_repair_$line"
}
foreach line [corner_slacks] {
  puts $summary $line
}
foreach report [list $congestion ${congestion}.repair] {
  puts $summary "overflow_report [file tail $report] [expr {[file exists $report] ? {written} : {none}}]"
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/global_route_limits.txt

save_stage global_route
