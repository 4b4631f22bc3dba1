set top bdc_tile
set macros {}

# floorplan
set utilization 0.70
# a tile about 73 um wide gives the smallest 1.5:1 die, with the two macro rows, the band at 63%
# and the two tile rows stacked (derived in the specification, Floorplan)
set die_width 73.008
set core_margin 1.08
set pin_layer M5
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set tile_chains 10
set chain_limit 450

# placement
set place_density 0.78
set port_buffer BUFx3_ASAP7_75t_R
