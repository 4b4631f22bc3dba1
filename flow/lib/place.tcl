source flow/lib/common.tcl
source flow/lib/scan.tcl

open_stage floorplan

global_placement -timing_driven -routability_driven -density $place_density

# chains follow the global placement
set chains [scan_stitch $tile_chains $chain_limit]
set record [open $build/reports/placed_chains.txt w]
puts $record "chain flops"
foreach chain $chains {
  puts $record $chain
}
close $record

# port buffers, then slew and load repair, which also builds the scan_en tree
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage placed
save_stage placed
