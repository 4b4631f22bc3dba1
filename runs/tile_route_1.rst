tile_route_1: first routing of the tile
=======================================

``make LEVEL=bdc_tile global-route route final gds`` on the tree of `tile_cts_1`_. The routing
stages load the SS and FF corners together, so that hold is repaired at both. The global route
runs on M2 to M6 with 25% of each layer held back, then repairs slew and load, setup with 5 ps
and hold with 8 ps in hand on the global routes, legalizes and routes the touched nets again. The
detailed route runs on 8 threads, then fillers of each threshold fill every gap, and the rules
are checked again with them in. The final stage writes the database, DEF and netlist before
extraction, then the parasitics and the timing reports at both corners. The GDS is the final DEF
merged with the kit's cell layout.

The global route left no overflow. The first routes had 43 tracks of overflow on 37 gcell edges,
and one extra round cleared them. The tightest place, at (58.1, 33.1) um, was at 87% of what
detailed routing can fill. The detailed route reached 0 violations in its fifth iteration, and
the check with fillers in found none.

=========================================  ==============  ==============  ==============
figure                                     clock tree      global route    final
=========================================  ==============  ==============  ==============
setup WNS at SS                            +27.7 ps        +21.3 ps        +25.6 ps
hold WNS at SS                             +10.4 ps        +22.6 ps        +21.4 ps
hold WNS at FF                             not timed       +8.8 ps         +6.0 ps
hold buffers added                                         733
cells (without taps and fillers)           16,029          16,762          16,762
utilization                                73.6%           75.2%           75.2%
overflow                                                   0
router violations                                                          0
wiring faults                                                              0
wire length                                                                60,110 um
vias                                                                       155,871
=========================================  ==============  ==============  ==============

Before repair, hold at FF missed by up to 11.0 ps at 446 endpoints, the worst of them scan paths
from one flop's QN straight into the next one's SI. The slowest path at SS runs from
``product_exponent[0]`` into the adder's ``s1_small[0]`` through 29 cells. Timing at global
route and after extraction is the flow's own, with the kit's extraction rules; `tile_signoff_1`_
gives the sign-off figures.

Run time on 4 threads, 8 for the detailed route: global route and repair 12 s, detailed route
and fillers 9 s, final 6 s, GDS 5 s. A second run from the same tree gave the same DEF and
netlist, byte for byte.

Not checked here. Global route used 25% on every layer with no experiment on other values,
since it closed at the first try. The scan shift and equivalence targets still read the placed
netlist, not ``build/bdc_tile/final.v``.

.. _tile_cts_1: tile_cts_1.rst
.. _tile_signoff_1: tile_signoff_1.rst
