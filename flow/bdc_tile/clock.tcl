# tree of LVT BUFx12, with skew held near 40 ps so that the tree does not spend it on setup
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 40

# clock wires are estimated on M5, where the tree is routed, in place of the kit's average
set clock_layer M5

# limits of the tree at SS
set clock_insertion_limit 380
set clock_skew_limit 60
