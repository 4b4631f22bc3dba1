# global routing capacity held back on each layer for the detailed router
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}

# margins of the repair on global routes, in ps; hold keeps some in hand for the top,
# where a tile's hold read a few ps worse than alone, and for detailed routing, after which
# sign-off read 5.8 ps at FF with 8 here
set route_setup_margin 5
set route_hold_margin 10

set route_seed 1

# fillers only, since decaps after routing can break spacing to wires; each threshold
# has its own, to continue the implant of its neighbours
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
