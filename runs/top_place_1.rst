top_place_1: top floorplan and placement on the tile's placed views
=====================================================================

``make LEVEL=bdc_top place top-report`` on 8 threads, with the tile's abstract and SS timing
view written from its placed database (``make views``). The RTL was at LANES = 8 when this ran,
so the top holds 20 memories and the tile is 88.128 by 36.45 um. The floorplan script derives
everything below from the netlist and the LEFs, so the same script serves LANES = 9.

Outline. The macro rows, the logic band and the tile array are stacked from north to south.
The die is as wide as the wider of the macro rows and the tile array, and at least as tall as
the stack. The 1.5:1 rule then sets the other side, and the height is rounded up to 2.16 um so
that macros and rows stay on their tracks. A mirrored pair is 2 x 16.72 + 2.88 = 36.32 um
wide, and groups stand 2 x 1.08 um apart. The band's least height is the top's scan-mapped
cell area at 63% over the core width.

=====================  ======================  ======================  =======================
figure                 one row, LANES = 8      folded, LANES = 8       folded, LANES = 9 (est.)
=====================  ======================  ======================  =======================
macros a row           20                      10                      11
macro row width        382.6 um                190.2 um                212.0 um
tile array             370.5 x 78.9 um         370.5 x 78.9 um         258 x 96 um
least band             20.6 um                 21.3 um                 32.6 um
stack                  146.9 um                189.6 um                218.0 um
die                    388.8 x 259.2 um        375.8 x 250.6 um        327.2 x 218.2 um
die area               100,777 um2             94,170 um2              71,400 um2
=====================  ======================  ======================  =======================

The LANES = 9 column takes the tile at about 60 by 45 um and 5,300 um2 of top cells, and is an
estimate until that tile is placed. One row is the longer side in every case, so the folded
row wins. At LANES = 8 the width is the tile array's and the band is 81 um tall, four times
what the cells need. At LANES = 9 the stack sets the height and the band is the least one.

Macros. Each row holds one mask pair flush with the west core edge and then the weight banks
of one tile row: banks 0 to LANES-1 (north tiles) in the upper row, flush with the north core
edge, and banks LANES to 2·LANES-1 (south tiles) below them, so that bank m and m + LANES
stand over the same tile column. Each pair is placed at the middle of the neurons that it holds
over the tiles below, and pushed east where it would overlap its neighbour. Pairs face their
pins across the 2.88 um channel, the west macro mirrored (MY). The strip has no rows, so no
cell lies beside a macro without a tap.

=================  ==========================  ==================  ========
group              instances                   x (um)              rows
=================  ==========================  ==================  ========
mask               u_bank_0 MY, u_bank_1 R0    2.16, 21.74         upper
mask               u_bank_2 MY, u_bank_3 R0    2.16, 21.74         lower
weights, tile 0    g_bank[0], g_bank[1]        40.61, 60.24        upper
weights, tile 1    g_bank[2], g_bank[3]        123.02, 142.66      upper
weights, tile 2    g_bank[4], g_bank[5]        217.30, 236.93      upper
weights, tile 3    g_bank[6], g_bank[7]        311.38, 331.01      upper
south tiles        g_bank[8] to g_bank[15]     as above            lower
=================  ==========================  ==================  ========

The upper row stands at y = 206.4 um and the lower at 164.4 um. Tiles are unmirrored, with
their pins on their north edges, the south row at y = 2.16 um and the north row at 44.82 um
(channels 5.95 um across and 6.21 um between rows). The array is flush with the east edge.

Pins. gin, gout and rst_n are on the west edge between y = 82.4 and 163.3 um (the band),
mask on the north edge over the mask banks, clk on M7 at the middle of the north edge,
scan_en at the middle of the south edge, each tile column's 40 scan pins on the south edge
below it, and each of the top's own chain ports on the south or east edge next to the end of
its chain, placed after stitching.

Grid. M1 and M2 rails, M5 and M6 straps at 5.376 um in the band, M5 straps at 2.688 um over
each memory (joined to its M4 pins), M7 straps of 0.544 um at 10.752 um over the whole die
(joined to the tiles' M6 pins), and M8 and M9 straps of 1.6 um at 20 um, with the supply pins
on M9. M6 to M7 vias have a cut pitch of 0.34 by 0.08 um and M8 to M9 vias one of 0.114 um.

Results. Setup and hold at SS, func mode, ideal clocks, placement wire estimates, the SDC's
5% derates and 10% on the memories:

==========================  =================
figure                      value
==========================  =================
top cells (without taps)    33,559
flops                       8,164
taps and end caps           2,226 and 628
top cell area               5,573 um2
band utilization            17.1% (5,271 um2 over 30,885 um2)
free-area utilization       10.8% (over 51,740 um2)
setup WNS / TNS             +30.6 ps / 0
hold WNS                    +27.4 ps
global placement overflow   0.099
run time                    synthesis 20 s, floorplan 4 s, placement 30 s, report 10 s
==========================  =================

Before the strip lost its rows and the chain and enable pins moved, the same netlist gave
-84.5 ps, and the first floorplan -124.9 ps::

    -124.9  u_mask.u_bank_1 -> u_mask.survived[0]      273 um of wire, 23 cells
    -107.9  u_mask.word_data[8] -> scan_out[2]          412 um, to a pin on the east edge
     -84.5  scan_en -> u_tile_4/scan_en                 461 um, from a pin on the east edge

The mask logic had moved into the gaps between macro groups, and the chain ports and the
enable sat on the east edge, far from most of what they reach. The worst paths now::

     +30.6  scan_en -> u_tile_7/scan_en                 272 um, 5 cells
     +55.4  u_egress.skid_count[1] -> g_beat[4].data    206 um, 12 cells
     +65.3  u_tile_7/clk -> u_egress.g_beat[7].data     303 um (the drain bus of a south tile)

Not met. 8,164 flops need 511 a chain in the 16 chains, which breaks the plan's 450 and the
limit of 500, so this run was stitched with a limit of 520 and the committed setting stops
there until the top has more chains (20 give 409 at LANES = 8). Clocks are ideal, so no skew,
clock-gate insertion or tile latency is counted, and nothing was routed. The early check is
recorded in top_early_1.
