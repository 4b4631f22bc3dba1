tile_place_1: tile placed with scan at 892.8 ps
===============================================

``make place LEVEL=bdc_tile`` on the netlist of ``tile_synth_1``: floorplan, scan swap, global
placement, scan stitching, port buffers, repair and detailed placement, on 4 threads.

Outline. The scan-mapped netlist has 2,040.8 um2 of cells. At 70% that needs 2,915 um2 of core.
Four tile columns share the die's 375 um with 6 um channels, so the tile is 88.128 um wide
(85.968 um of core), and the core then needs 126 rows of 0.27 um. With 1.08 um margins the tile
is 88.128 by 36.180 um. Two rows of tiles and their channel take 78 um of the die's 250 um
height, against 154 um in the plan, which leaves the top more room than it planned.

Pins. All 300 pins are on M5 at the north edge: each lane's 16 weight and 16 drain bits above
the lane, west to east, the controls within 6 um of the middle, clk in the middle, and each
scan chain's pair above its strip.

Scan. 2,509 flops became SDFHx* after the floorplan and were stitched into ten chains of 251
(one of 250), each running down the west half of its strip and up the east half. A trace of
the database from every ``scan_in[k]`` reached ``scan_out[k]`` through all the flops of its
chain, and every SE pin is on the ``scan_en`` tree.

================================  ===================
figure                            value
================================  ===================
cells (without taps)              13,843
flops                             2,509
RVT / LVT / SLVT                  45.8% / 39.6% / 14.5%
cell area, taps included          2,122.5 um2
utilization                       72.6% (70.0% at start)
setup WNS / TNS, func             +1.6 ps / 0
hold WNS, func                    +14.3 ps
setup WNS, shift                  +2,781 ps
hold WNS, shift                   +14.3 ps
global placement overflow         0.100
run time                          synthesis 9 s, floorplan 3 s, placement 12 s
================================  ===================

The latest paths all lie inside the lanes::

    s1_subtract -> s2_zero         +1.6 ps  28-bit add, then the zero test (23 cells, 3 FAx1 chains)
    g_slot[1].value[23] -> s1_small[0]  +5.0 ps  accumulator read, compare and alignment
    s1_small[1] -> s2_leading[0]   +6.7 ps  add, then the leading-zero count
    in_delta[1] -> product_exponent[3]  +7.4 ps  broadcast delta, exponent sum

Not checked. Clocks are ideal, so the slack holds no skew or clock-gate insertion, and the
hold of the scan paths (QN straight into the next SI) will need buffers once the tree is
built. Nothing was routed.
