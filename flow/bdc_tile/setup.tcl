set top bdc_tile
set macros {}

# floorplan
set utilization 0.70
# four tile columns share the die's 375 um width with 6 um channels, so a tile is 88 um wide
set die_width 88.128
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
