# global routing capacity held back on each layer for the detailed router; M7 carries the
# trunk and the band's long east-west wires over the tiles
set layer_adjustments {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.1}

# margins of the repair on global routes, in ps. Sign-off read the top's hold at FF 1.8 ps
# under the flow's own figure (4.6 against 6.4 ps, on a scan path), so hold is repaired to 10.
set route_setup_margin 5
set route_hold_margin 10

# Hold uncertainty at the memories and at registers behind the input ports while hold is
# repaired, in ps, in place of the constraints' 8. Their hold read 13 ps worse on extracted
# wires than on global routes, and sign-off reads it 2 to 4 ps worse again.
set route_edge_hold_uncertainty 22

# hold slack that the repair on extracted wires aims for, in ps, since sign-off reads hold
# 2 to 4 ps worse than the flow. At 6, signoff_2 read the top's hold at FF 1.0 ps under the
# flow's 6.3 (5.3 ps, on scan paths from the egress skid to the beat registers), 0.2 ps short
# of signoff_1's 5.5, so it aims for 8.
set routed_hold_margin 8

set route_seed 1

# fillers only, since decaps after routing can break spacing to wires
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
