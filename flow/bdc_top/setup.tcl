set top bdc_top
set macros {fakeram_256x64}
set blocks {bdc_tile}

# floorplan
set core_margin 2.16
set aspect 1.5
# Tiles of a row carry no pins on their sides, so their channels only keep the halo. The
# channel between the rows holds the vias down from M7 into the south tiles' pins.
set tile_channel 2.1
set tile_row_channel 4.0
# least width between the mask banks of each row, beside the router pins
set front_end_min 40.0
# least height of the band between the tiles and the memories
set band_min 12.0
# mirrored pairs face their pins across this channel, reached on M5 and above
set pin_channel 2.88
set macro_halo 1.08
# between the two macro rows: a memory's end pin on M4 lies 0.048 um from its edge, too near
# an abutting neighbour's obstruction for the router
set macro_row_gap 0.576
# rows beside a macro narrower than this get no tap
set row_min_width 14.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set top_chains 24
# the plan's chain length, under the limit of 500
set chain_limit 450

# placement: the top's own cells at 63% wherever they sit
set utilization 0.63
set place_density 0.63
