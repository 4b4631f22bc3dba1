source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/bdc_top/blocks.tcl
source flow/bdc_top/utilization.tcl
source flow/bdc_top/scan_pins.tcl
source flow/bdc_top/output_stage.tcl

read_views
read_block_views
read_db $build/floorplan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

fence_output_stage {gout_valid gout_data*} 0.5

global_placement -timing_driven -routability_driven -density $place_density

# chains follow the global placement
set chains [scan_stitch $top_chains $chain_limit]
set record [open $build/reports/placed_chains.txt w]
puts $record "chain flops"
foreach chain $chains {
  puts $record $chain
}
close $record
place_chain_pins $top_chains

# port buffers, then slew and load repair, which also builds the scan_en tree. The nets between
# the pins and their buffers are kept as they are: the clock tree's setup repair once took
# gin_valid's buffer out and joined its logic to the pin.
buffer_ports
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ne "clk"} {
    set_dont_touch [get_nets -of_objects $port]
  }
}
estimate_parasitics -placement
repair_design

detailed_placement
drop_output_stage
check_placement -verbose
estimate_parasitics -placement

report_stage placed
report_utilization placed
save_stage placed
