Floorplan at the goal outline, and the VSS drop
===============================================

The locked limits now carry a goal on the die area: at most 3,600 um2 for the tile and 61,600 um2
for the top, the outline that the starting utilization gives (about 304 x 203 um at 1.5:1). The
top of signoff_1 is 330.5 x 220.3 um (72,811 um2). Seven floorplans at the goal were placed, and
five of them given their clock tree and globally routed, in the working tree at faf8d76 with the
flow's own stages at 8 threads. Only trial F was detailed-routed, and none is in the flow: the scripts of trial F are kept
apart from main.

The height left above the two tile rows is 98 um, and the two macro rows take 84.6 um of it, so
the band between tiles and macros is 3 to 11 um tall and most of the top's cells must sit in rooms
between the macro groups. Tiles use M1 to M6, so the top's horizontal wires run only in the band
and on M6 over the macros, about 1,800 tracks across any north-south cut.

Trials
------

=====  ===================================================  ============  ==========  ===================================
trial  floorplan                                            placed (ps)   tree (ps)   global route
=====  ===================================================  ============  ==========  ===================================
A      tile 70.2 x 50.8 um, 5.8 um channels, banks at       -540.0        not run     not run
       their neurons' places, front end room 26 um
B      as A, all banks east, one front end room of 87 um    -163.0        +4.0        32% of the die over capacity,
                                                                                      3,321 nets over 1,633 tracks
B2     as A, front end room 56 um                           -348.0        not run     not run
C      tile 73.0 x 48.9 um, 2.1 um column channels, 4 um    -421.9        +1.7        17% over, 2,160 nets over
       row channel, band 9.1 um, front end room 40 um                                 1,780 tracks at x = 177 um
D      as C, 2.2 um row channel, band 11.0 um               -693.9        -100.6      17% over, 2,052 over 1,800
E      as C, each column's banks together with a room       -178.9        +1.0        15% over, 2,012 over 1,779
       east of columns 0 and 2, mask pair east of the                                 at x = 57.6 um
       front end room
F      as E, mask pair at the west edge                     -93.8         +15.5       completes, with the congestion
                                                                                      reports that signoff_1 also had
=====  ===================================================  ============  ==========  ===================================

Figures are setup WNS at SS. The die is 302.94 x 201.96 um (61,182 um2) in every trial; the tile
of C to F is that of signoff_1.

- A: the front end's cells spread over three rooms, and the paths from gin_data into the ingress
  ran 450 um of wire.
- B: the scan enable entered at the middle of the south edge and crossed the tile array unbuffered
  (-155.9 ps); at the east edge at the band's level the worst placed path was -109.4 ps, and the run that went on read -163.0 ps. Global routing then
  failed because the feeders and egress beats sat in the front end room, so the tiles' feed and
  drain buses crossed the whole die.
- C: the weight columns' address and write-data registers for columns 0 and 1 found no room
  beside their banks and stood 100 um east of them (598 crossing nets).
- E: the mask pair's pins face its own channel, so its 556 wires crossed the pair's west macro
  and met every westward bus at the front end room's edge.
- F: global route after repair reads setup -102.0 ps at SS (TNS -260.3 ps) and hold +8.9 ps at
  FF. The worst path is u_weights.g_column[0].row_address[1] to the address of
  u_weights.g_bank[10], with a 434.6 ps stage on a wire of 61 fF over the column-0 banks; the
  next is u_tile_2 to u_egress.g_beat[2] at -79.9 ps. Five path groups fail.

VSS drop
--------

The via and strap counts from each memory's M4 supply pins up to M9 are the same for
u_mask.u_bank_3 as for the other memories of its kind, so the cause is not local. The feed points
lie on every M9 strap 40 um apart, at y = 10.16 + 40k um. With M8 at a 20 um pitch the VDD M8
straps lie under every VDD feed point (96 of 96), and the nearest VSS M8 strap lies 2.4 um from
every VSS one (0 of 102), so each VSS feed drives its current about 15 um along M9 first. Bank 3
is only the peak of a drop that is high over the whole die.

M8 carries no signals, so its straps can alternate at the least spacing that the deck allows
beside wide metal (1.0 um, pitch 5.2 um). The grid was rebuilt so over a copy of the routed top of
signoff_1 and the drop check of the sign-off command was run alone on it (--only ir):

==========================  ===========  ===========================
grid                        VDD          VSS
==========================  ===========  ===========================
signoff_1                   1.76%        4.53% (31.7 mV)
rebuilt, M8 at 20 um        1.76%        4.41% (30.9 mV)
rebuilt, M8 at 5.2 um       1.36%        1.66% (11.6 mV)
==========================  ===========  ===========================

The rebuilt grid with the old pitch gave a DEF equal to that of signoff_1. On the patched grid
the grid, macros and routing checks passed; DRC and LVS were not run on it, and it has not been
through a layout run.

Trial F routed
--------------

The routing stage of trial F was run to its end on the same working tree (detailed routing at 8
threads, about 19 minutes, then extraction at SS and FF). It left 2,194 router violations and 12
wiring faults, and extracted setup reads -11.4 ps at SS (at ``scan_en``, then -2.4 ps at
``gin_data[50]``) with hold +9.2 ps at FF. Of the 2,649 markers in the router's last report, 1,619
are on M6 and 2,094 lie in x = 80 to 120 um, y = 100 to 200 um, over the column-0 weight banks next
to the front end room:

==========  ===========  ==========  ==========
layer       markers      type        markers
==========  ===========  ==========  ==========
M6          1,619        EOL keepout 984
M4          413          short       798
M2          213          EOL spacing 394
V6          130          cut spacing 246
others      274          others      227
==========  ===========  ==========  ==========

Over a memory only M5 and above are free, so every east-west wire from the front end room to the
feeders, the egress chain and the tiles' columns crosses the column-0 banks on M6 or in the band,
which is 3 to 11 um tall at this outline. That capacity, and not the placement of any one unit, is
what the goal outline lacks with the front end at the west end: the die's 18 um of lost height
comes out of the band, which carried the same traffic on M2, M4 and M6 at 27.5 um in signoff_1.

Outcome
-------

The seven floorplans at the goal outline (A, B, B2 and C to F) miss it, so the floorplan of signoff_1
stands for closure, with the goal's row in the pending list giving its figure and what limits it.
A floorplan that could meet the goal has to move the front end off the west end of the strip (so
that the strip is crossed from its middle both ways) or give the top an east-west layer over the
memories, and neither has been tried.

Not done
--------

The flat setup miss at gout_data[103] and the leakage ECO are treated in the closure and ECO records
that follow this one.
