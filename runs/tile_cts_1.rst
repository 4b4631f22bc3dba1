tile_cts_1: first clock tree of the tile
========================================

``make LEVEL=bdc_tile cts`` on the placed tile at nine lanes: a tree of ``BUFx12_ASAP7_75t_L``
with clock wires estimated on M5 and ``-max_skew 40``, then the func constraints read again with
the tree built, so that the port budgets count from its mean arrival, then setup and hold
repair and detailed placement, on 4 threads in 15 s.

==========================================  ============================  ===============
figure                                      value                         limit (target)
==========================================  ============================  ===============
register clock pins                         2,818
insertion, midway between early and late    152.7 to 166.7 ps             380 (250)
spread of insertion                         13.9 ps                       60 (40)
latency by the timer, derates included      139.4 to 180.6 ps
skew by the timer, derates, no CRPR         41.3 ps
tree                                        114 buffers, 5 levels
setup WNS / TNS after the tree              -29.0 ps / -259.7
hold WNS after the tree                     -27.9 ps (174 endpoints)
setup WNS / TNS after repair                +27.7 ps / 0
hold WNS after repair                       +10.4 ps (185 hold buffers)
utilization                                 73.6%
==========================================  ============================  ===============

The timer's own skew report (145.9 ps for setup) takes the enable of a clock gate as a capture
point, and the gates sit 122 ps ahead of the registers in the tree by design, so it is no
measure of the register skew. The hold misses before repair were mostly the scan paths from one
flop's QN to the next one's SI.

Not checked. The tree is estimated, not routed, and only the slow corner was timed. The
netlist after the tree has not been through the equivalence check, which still reads the
placed netlist.
