set top bdc_tile
set macros {}

# floorplan
set utilization 0.78
# four tiles of this width and their channels fill the top's core width at its goal outline,
# and the density sets the height (derived in the specification, Floorplan)
set die_width 73.008
set core_margin 1.08
set pin_layer M5
# M6 and above belong to the top, whose east-west wires cross the tiles on M6
set signal_layers M2-M5
set clock_layers M4-M5

# scan
set tile_chains 10
set chain_limit 450

# placement
set place_density 0.86
set port_buffer BUFx3_ASAP7_75t_R
