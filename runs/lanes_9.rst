lanes_9: LANES set from the first synthesis, and both levels placed at nine lanes
================================================================================

The tile was synthesized at the slow corner with the project's synthesis script and the tile's func
constraints, at each value of ``LANES``, from the RTL of commit f000125:

=======  ======  =====  ==========  ==========
LANES    cells   flops  area (um2)  SLVT share
=======  ======  =====  ==========  ==========
4        6,752   1,273  946.0       13.7%
8        13,520  2,509  1,879.6     15.3%
9        15,064  2,818  2,101.1     14.5%
=======  ======  =====  ==========  ==========

The specification's estimate is 38,000 cells a tile, which would need about 24 lanes. Nine is the
nearest value that the range allows, so commit ea65ea8 set ``LANES`` to 9. The same commit gave the
top 24 chains of its own (8,425 flops at nine lanes against a chain limit of 450) and narrowed the tile
to 73.0 um, the width that gives the smallest 1.5:1 die once the band holds the top's cells at 63%.

Both levels were then taken through placement at ea65ea8 (``make LEVEL=bdc_tile place``,
``make views``, ``make LEVEL=bdc_top place``, four threads):

==================================  ==================  ==================
figure                              bdc_tile            bdc_top
==================================  ==================  ==================
synthesized cells (flops)           15,064 (2,818)      28,477 (8,425)
placed cells                        15,815              34,350
outline                             73.0 x 48.9 um      330.5 x 220.3 um
setup WNS / TNS at SS               -9.9 / -31.3 ps     -43.1 / -74.8 ps
hold WNS at SS                      +12.8 ps            +18.5 ps
utilization                         72.4%               48.1% of the band
SLVT share                          11.0%               3.7%
==================================  ==================  ==================

Clocks were ideal and the placement stage repairs only slew and load, so the placed slack is the
synthesis estimate's error. Both levels were within the 45 ps (5% of the period) that this step
aimed at. The top's three failing endpoints were all one path group::

    u_ingress.head_bit_select[119]  ->  u_mask.survived[1]        -43.1 ps
    u_ingress.head_bit_select[119]  ->  u_mask.decision_write[1]  -16.5 ps
    u_ingress.head_bit_select[47]   ->  u_mask.survived[0]        -15.2 ps

The 1-of-256 mask bit select ran through eleven levels of logic. Commit acf8b95 gave each mask line its
own copy of the select, so that each copy drives only its line's four words. A placement of that commit
(in a scratch copy, same flow) put the group at +51.1 ps and the top's worst path at -36.1 ps
(``u_tile_4`` drain data into egress beat 4). A second change, to the egress shift enable, moved both
back (-43.3 and -65.6 ps) and was not committed. The clock tree stage, which repairs setup, took the top
to +4.0 ps (top_cts_1).
