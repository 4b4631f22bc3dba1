Floorplans at the goal outline with M6 over the tiles
=====================================================

The seven trials of floorplan_goal_1 kept release_1_0's stack and lost the top's east-west
capacity with the band: a tile took M1 to M6, so the top had no horizontal layer over a tile. Here
the tile gives up M6. It routes on M2 to M5 with its supply pins on its M5 straps, and the top adds
M6 straps over each tile at 10.752 um, joined down to the tile's M5 and up to its own M7, so that
every tile leaves the top about 1,200 M6 tracks east to west. The tile alone used M6 for 6% of its
wire in release_1_0 (3,434 of 60,110 um) and global routing filled 24% of its resources, so it
loses little.

Every candidate has the die of floorplan_goal_1, 302.94 x 201.96 um (61,182 um2, 1.5:1), set by
four 73.008 um tiles at a 75.072 um pitch (2.064 um channels) and the margins. The north tile row
starts 4.05 um above the south one. The runs used the flow's own stages at 8 threads on the
working tree at 8b3cbde with the edits named below, and the last one is commit c55f278. Timing is
setup at SS and hold at FF.

=========  =================================================  ============  =============  ===========  =======================
candidate  floorplan                                          placed (ps)   global route   overflow     routed
=========  =================================================  ============  =============  ===========  =======================
g1a        tile at 80% (42.93 um tall, band 21.0 um), banks   -206.7        not run        not run      not run
           at release_1_0's places over their neurons, mask
           pair at the west edge, rows kept in the rooms
           between bank groups
g1b        as g1a, the two mask banks of each row either       -178.6        not run        not run      not run
           side of a 30 um front end room, their pins facing
           it, mask pins above the room
g1c        as g1b, weight banks together at the east end,      -205.9        +50.1 / +10.5  118 tracks   0 violations,
           front end room 83.7 um                                                                        +54.2 / +10.5
g1c-fence  as g1c, the front end's registers fenced in the    -369.3        not run        not run      not run
           room and the band below it for global placement
g1         as g1c, tile at 78% (44.01 um tall, band 18.8 um)   -74.4         -29.3 / +10.1  15 tracks    0 violations,
                                                                                                         +2.4 / +10.2
g2         as g1, the room flush with the west edge and the    n/a           -490.5 /       12,536       9,765
           mask banks as a facing pair east of it, router                   +10.1          tracks       violations
           pins beside the room, scan_en on the west edge,
           feed registers fenced above their tile columns
g3         as g1, router pins within the band, scan_en on     -68.8         failed         52,660       not run
           the west edge, feed registers fenced                                            tracks
g4         as g3 without the fences, upper memory row        +9.6          +15.1 / +10.6  25 tracks    0 violations,
           rounded down into the core (8ed9998)                                                          +1.5 / +12.2
=========  =================================================  ============  =============  ===========  =======================

- g1a: the mask logic settled in the room 120 um east of the mask banks (x 146 um) and its paths
  from the banks' clock to ``u_mask.survived`` ran 362 um of wire. Nothing of the front end fits
  the west end of the band, which the egress chain and the feeders of tile 0 also need.
- g1b: ``gin_data[65]`` to ``u_ingress.head_data[65]`` took 331 um (the head register went to the
  top of the room, 75 um above the pins), and the mask decisions still went to the middle room
  (x 190 to 206 um). A 30 um room holds too little of the front end.
- g1c: only two paths failed at placement, from ``u_reset.rst_top_n`` to bank 8's enables (230 um,
  still unbuffered), and the next stood at +40.8 ps. The overflow lay in the band above tile 2
  (x 168 to 196 um, 78 of the 118 tracks on M4), where 191 cells of ``u_compact.g_queue[1]`` had
  followed the issue unit's loads east. The routed tile read hold at FF +2.5 ps: at 80% the hold
  repair on global routes ended at +3.2 ps with "unable to repair all hold checks within margin"
  and its legalizer at 86.3%.
- g1c-fence: the fence held the named registers but not the unnamed logic between them, and the
  mask paths grew to 400 to 740 um of wire. The fence was dropped.
- g1: at 78% the tile's hold repair reaches its margin (+7.8 ps at FF, setup +24.8 ps, 0 router
  violations). At placement only ``scan_en`` misses, from its pin on the east edge to the tiles'
  pins (-74.4 ps, before its tree is built). After the clock tree, setup is +23.4 ps and hold
  +15.8 ps, with insertion 394.1 ps and skew 40.7 ps at SS. Global routing leaves 15 tracks on
  15 gcell edges. The repair on extracted wires brings setup from -29.3 ps to +2.4 ps, and hold is
  +10.2 ps.

A review of g1 on its routed database (its rows are R15 to R23 of the design review) found the
router pins on the west edge beside the west mask bank, 78 to 115 um from their head registers, and
``scan_en`` reaching the room, which holds most of the top's flops, through 17 buffers from the east
edge, both with little slack, and feed weights that reached five tiles 26 to 239 ps after the tiles'
budget. g2 to g4 answer these findings:

- g2: with the mask pair's pins in its own channel, the mask unit's wires crossed the pair's west
  macro, and global routing overflowed over it (x 80 to 100 um, 8,356 of the tracks on M6), as in
  trial E of floorplan_goal_1. The mask banks stay either side of the room.
- g3: the placer kept every other cell out of the fenced band, so that the front end's room took
  nearly all of the top's cells (the placement picture shows the band almost empty), and global
  routing failed. Fences stay out of the flow, as in g1c-fence.
- g4: the router pins in the band meet by +60.4 ps at ``gin_data[16]`` (+16.9 ps in g1) and
  ``scan_en`` by +107.2 ps (+10.6 ps). At SS 21 endpoints lie under 30 ps (333 in g1), and the worst
  paths are now inside the mask unit, from ``u_mask.u_waiting.read_pointer[2]`` to the words of mask
  line 3. No top register lies more than 44.6 ps from the mean arrival at SS. The tiles' budgets are
  still not kept everywhere (``make tile-budgets``): feed weights reach tiles 1, 4, 5 and 6 1.1 to
  71.8 ps late, ``scan_en`` reaches tile 1 24.6 ps late, and the egress needs ``drain_valid`` 38 to
  229 ps before the tiles may deliver it. Flat timing closes these paths.

The worst path of g1 is ``u_tile_3/drain_valid`` to ``u_egress.g_beat[4].data[46]``: beat 4 is loaded
from tile 3 at the north-east and tile 4 at the south-west, and the valid reaches 128 selects
through nine buffers after the tile's own 330 ps. Its traffic over the cuts is counted in
traffic_1.

The commit message of c55f278 gives the band of g1c (21 um). The band of g1 is 18.8 um.

Outcome
-------

g4 (8ed9998) meets the goal and is the floorplan of the flow. The top was rebuilt from a clean build
of 4e069a4 and gave the same final DEF, byte for byte, and on that build every check of the project
passed: equivalence at both levels, the scan shift (104 and 10 chains) and reset simulations, flat
timing (setup +1.5 ps at SS, hold +7.8 ps at FF; recovered +3.6 ps and +8.1 ps), the clock report
(insertion at most 433.8 ps, skew 81.1 ps at SS and 44.7 ps at FF), the tile views' clock insertion,
and the recovery's timing at every corner and mode. Its sign-off runs are in the record of the
release that follows.

Not done
--------

The families with the front end in the middle of the memory strip, or with the memories split
between the north and south edges, were not built, since g1 routed clean at the goal outline.
