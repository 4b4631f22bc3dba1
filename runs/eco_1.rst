eco_1: leakage recovery of both levels on the layouts of signoff_2
==================================================================

The leakage recovery stage ran on the closed, routed databases of `signoff_2`_, in the same clone,
updated to c393019 (the recovery scripts of 9ca4f71 and the pending row of the top's recovery
configuration), with 4 threads a layout session and 8 for each sign-off run. The steps were those
that ``make signoff`` now runs after the closed levels (827d50f), started by hand one after the
other::

    make LEVEL=bdc_tile eco eco-views
    make LEVEL=bdc_top eco
    signoff run signoff/bdc_tile_eco.toml -j 8 --record
    signoff run signoff/bdc_top_eco.toml -j 8 --record
    make LEVEL=bdc_tile eco-timing; make LEVEL=bdc_top eco-timing
    make LEVEL=bdc_tile eco-vt-leakage; make LEVEL=bdc_top eco-vt-leakage
    make flat-timing TOP_DIR=build/bdc_top/eco TILE_DIR=build/bdc_tile/eco CHECKS=build/checks/eco
    make clock-report TOP_DIR=build/bdc_top/eco TILE_DIR=build/bdc_tile/eco CHECKS=build/checks/eco
    make handoff

A swap between flavours of a cell keeps its outline, pins and obstructions, so neither level needed
a routing round: the stage found no changed shape, and the frozen check of each configuration
found no cell moved and no net rerouted.

Results
-------

Every step passed::

    eco_tile          pass   300 s
    eco_top           pass   560 s  build/bdc_top/eco/final.gds: 297 cells, top bdc_top, dbu 0.00025 um
    signoff_tile_eco  pass  1852 s  SIGNOFF PASS bdc_tile_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    signoff_top_eco   pass  3424 s  SIGNOFF OPEN bdc_top_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record
    eco_timing_tile   pass    32 s
    eco_timing_top    pass    63 s
    eco_vt_tile       pass     5 s  pass slvt 2.8% of 16762 cells (limit 28%)
    eco_vt_top        pass     8 s  pass slvt 0.8% of 42815 cells (limit 28%)
    flat_timing_eco   pass    24 s  pass bdc_top.flat_hold_ff 6.0 ps, 0 endpoints below zero
    clock_report_eco  pass    48 s  insertion_min_ps 209.0
    handoff           pass     4 s

The tile's recovery is signed off. The top's recovery passes every check that applies, its frozen
check among them (0 changes of ports, pins, outline, placement and logic, 0 cells added, removed
or moved, 0 nets rerouted), and its levels check found the recovered tile's PASS. Like the closed
top, it misses only the die-area goal, listed as ``bdc_top_eco:goals:die_area_um2``. The lock
check reads N/A in a clone without the locked folder beside it.

The tile moved 4,576 cells up and kept its 123 clock cells. The top moved 5,184 up, took 17 cells
on 15 port paths one threshold down first, so that every port path keeps the 15 ps that flat timing
needs beside the top's own timing, and kept 846 clock and trunk cells.

Threshold mix and TT leakage
----------------------------

=========  =======  ==================  =================  ===============  ================
level      netlist  RVT                 LVT                SLVT             cells' leakage
=========  =======  ==================  =================  ===============  ================
bdc_tile   closed   9,384 (56.0%)       5,547 (33.1%)      1,831 (10.9%)    27.91 uW
bdc_tile   ECO      12,981 (77.4%)      3,320 (19.8%)      461 (2.8%)       11.35 uW
bdc_top    closed   35,711 (83.4%)      4,927 (11.5%)      2,177 (5.1%)     55.00 uW
bdc_top    ECO      40,159 (93.8%)      2,311 (5.4%)       345 (0.8%)       26.92 uW
=========  =======  ==================  =================  ===============  ================

After the recovery the remaining LVT and SLVT cells still cost 9.80 of the tile's 11.35 uW and
21.34 of the top's 26.92 uW. The 22 memories leak 2,835.8 uW at TT on their typical-only model and
are not changed. The tile's result equals that of the earlier run on the faf8d76 tile, whose
layout is the same.

Timing
------

Worst slack of the sign-off runs in ps, both modes alike in hold (shift setup is over 2.2 ns):

==================  ========  =======  ========  =======  ========  =======
run                 setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
==================  ========  =======  ========  =======  ========  =======
bdc_tile, closed    +32.6     +21.2    +240.0    +13.8    +302.3    +5.7
bdc_tile, ECO       +8.8      +23.9    +205.8    +15.6    +283.4    +5.8
bdc_top, closed     +6.7      +20.4    +123.5    +13.3    +184.6    +5.3
bdc_top, ECO        +5.5      +24.3    +130.6    +14.9    +189.8    +5.3
==================  ========  =======  ========  =======  ========  =======

Flat timing with both recovered levels reads setup +2.2 ps at SS (inside ``u_tile_5``) and hold
+6.0 ps at FF, against +0.5 ps and +6.0 ps for the closed pair. The flat clock report is that of the
closed levels (insertion 340.8 to 471.0 ps and block skew 80.2 ps at SS, 209.0 to 274.8 ps and
35.8 ps at FF), since no clock cell changed. The leakage in the power check of the top's sign-off
runs, memories and tiles included, goes from 2.896 to 2.864 mW.

Hand-off
--------

``make handoff`` then built ``build/handoff`` from the two recovery folders: the block's GDS with the
recovered tile merged in, its abstract, its SS, TT and FF models, both netlists, SPEF per corner,
both constraint files and ``manifest.sha256`` with 15 files (501.8 MB). The tile's recovered views
carry 150.4 to 221.3 ps of insertion at SS and 91.9 to 138.5 ps at FF (max_clock_tree_path over the
clock's slew range) and passed the view check against 380 ps. The integration notes take
their figures from this build.

Not run
-------

The recovery steps ran by hand in the order of the new ``make signoff``, not through one
``make signoff`` from a clean checkout, so release 1.0 is not yet made. The hand-off's GDS is
streamed apart from the one that the top's recovery sign-off checked, and was not itself run
through DRC or LVS.

Correction
----------

``eco_timing_top`` passed here although its functional row at SS read -6.7 ps
(``build/bdc_top/eco/timing/eco_func_ss.log``): the target kept each session's status in the loop's
own variable, so that the later passing rows cleared it, and the session read the constraints
before the wires, which made the port budgets count from a late register. Sign-off of
``bdc_top_eco`` read +5.5 ps on the same database. Both faults were found in `release_1_0`_ and
fixed at f77a161.

.. _signoff_2: signoff_2.rst
.. _release_1_0: release_1_0.rst
