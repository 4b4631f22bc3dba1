# last hold and setup misses mended on extracted wires
repair_routed_timing -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $kit/rcx_patterns.rules]

# rings of wire that the router leaves on clock leaf nets
set rings [finish_route]
puts "hook: $rings markers or rings left after finish_route"
