# clock trunk on M6 and M7
# The router's own set_net_routing is the only way to hold a net to a layer range. M7 runs
# north to south and M8 carries the grid alone, so the trunk's east to west runs take M6.
source flow/bdc_top/clock.tcl
set trunk_nets [get_nets -of_objects [get_ports clk]]
foreach buffer [get_cells ${trunk_prefix}*] {
  lappend trunk_nets [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
}
set_net_routing -layers M6-$trunk_layer $trunk_nets
puts "hook: [llength $trunk_nets] trunk nets held to M6-$trunk_layer"
