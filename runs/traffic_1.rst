Traffic over the top's north-south cuts
=======================================

The nets that cross a north-south cut of the top were counted by bus on two global-route databases:
that of release_1_0 (330.5 x 220.3 um) and that of the first goal-sized candidate that routed,
``goal_g1`` of the second floorplan record (302.9 x 202.0 um, commit c55f278). The report is
``flow/bdc_top/cut_traffic.tcl`` (added at 8b3cbde)::

    ODB=build/bdc_top/global_route.odb OUT=<report> CUTS="106 126.2" \
        <router> -exit -no_splash -threads 2 flow/bdc_top/cut_traffic.tcl

A net crosses when its global-route guides span the cut. Its bus is read from its driver and loads,
traced through buffers, inverters and the unnamed logic of synthesis to the registers, ports and macro
pins behind them, so a mixed cone takes its majority group. Without ``CUTS`` the report scans the core
every 2 um and names the worst cut, and it always adds the middle of each channel between tile
columns.

Cuts
----

In release_1_0 the worst cut (x = 12.0 um) lies inside the front end at the west end of the band,
and 94.2 um is the first channel between tile columns. In goal_g1 the worst cut (x = 62.0 um) lies
inside the front end's room, 126.2 um is the west edge of the weight banks, and 151.6 and 226.7 um
are channels between tile columns.

==============================  ========  ========  ========  ========  ========  ========  ========
bus                             r 12.0    r 94.2    r 173.2   g 62.0    g 126.2   g 151.6   g 226.7
==============================  ========  ========  ========  ========  ========  ========  ========
bank address                    0         8         19        0         55        26        17
write data                      0         64        78        0         262       157       185
bank enables                    0         8         0         0         12        4         6
column control                  0         5         0         20        0         0         26
feed weight                     3         60        62        162       166       234       202
feed delta and control          1         31        0         22        1         0         1
drain                           37        291       222       217       216       309       299
bank read data                  27        13        7         99        341       120        48
egress chain                    131       140       416       209       406       312         0
mask unit                       1,193     356       11        1,053     0         0         0
ingress, queues, issue          522       148       106       381       29        29        9
scan                            69        54        19        54        17        19        17
reset                           2         11        8         5         5         5         5
clock-gate enables              15        13        3         34        4         4         4
clock tree                      84        52        21        115       24        26        24
configuration writes            0         4         75        0         74        74        70
total                           2,084     1,258     1,047     2,371     1,612     1,319     913
==============================  ========  ========  ========  ========  ========  ========  ========

Free and guided horizontal tracks at the same cuts (free tracks are the track grid less the blocks'
and memories' obstructions and the grid's straps):

==============  ===========  ===========  ===========  ===========  ===========  ===========  ===========
layer           r 12.0       r 94.2       r 173.2      g 62.0       g 126.2      g 151.6      g 226.7
==============  ===========  ===========  ===========  ===========  ===========  ===========  ===========
M2 free/guided  2,944/1,094  5,507/487    3,327/364    2,453/1,025  2,771/379    2,876/389    2,876/285
M4 free/guided  2,749/1,045  4,500/542    2,749/467    2,282/1,075  2,282/447    2,367/478    2,367/370
M6 free/guided  2,883/671    3,003/343    3,123/330    2,740/701    2,740/877    2,860/680    2,860/434
==============  ===========  ===========  ===========  ===========  ===========  ===========  ===========

In release_1_0 M6 is free only over the band and the memories, since the tiles took it. In goal_g1 the
tiles stop at M5, and the 2,740 to 2,860 free M6 tracks include those over the two tile rows (about
1,200 from the pitch and the straps, not counted apart).

Which buses must cross
----------------------

Some buses cross by the architecture wherever the registers stand. The issue register's row
address, delta and slot go to the four column registers, and the configuration unit's 64-bit write
data to the four write-data registers. The egress chain is a shift register of nine 128-bit beats
with beat 0 at the output stage on the west edge, beat *j* loaded from the tiles that hold neurons
8\ *j* to 8\ *j* + 7, and beat 4 loaded from tile 3 at the north-east and tile 4 at the south-west.
Drains reach beats that span two tiles. The clock trunk and the scan enable reach every column.

Others cross only because their registers stand away from what they drive. In release_1_0 the
mask unit's 356 nets at 94.2 um were the front end spread east along the band, and 163 of the 291
drain nets ran more than 30 um to beats placed away from their tiles. In goal_g1 the weight banks
stand together at the east end, so the banks of tiles 0 and 1 lie 50 to 120 um east of them: the
341 read-data nets and 166 feed nets at 126.2 um cross for that reason, and 91 and 93 of them
come from registers more than 30 um from the cut. Of the 262 write-data nets at 126.2 um, 157 have
their driver and loads on one side while their wires cross, which the placement of the column
registers explains but which was not traced further.

The mask unit no longer crosses any cut east of its room (0 nets at 126.2 um), and no cut of
goal_g1 needs more than a third of its free horizontal tracks. The router's own count shows no gcell
over capacity at any of these cuts in either database.

Not counted
-----------

The tracing is by name and majority, so a cone that mixes two units counts once, under its
majority. The track count takes a track as blocked within half a width and a spacing of a shape,
which is the report's own rule and not the router's.
