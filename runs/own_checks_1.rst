own_checks_1: first run of the own checks on the routed levels
==============================================================

The routed top of `top_route_1`_ and its tile were checked by the project's own scripts, which
cover what the sign-off command leaves out at a hardened level: the clock across the hierarchy,
flat timing, the threshold mix with typical leakage, and the clock insertion that the tile's
timing views carry. The clock report and the flat timing read the top's final netlist with the
tile's final netlist linked under ``u_tile_0`` to ``u_tile_7``, the tile's SPEF read once for
each instance with ``read_spef -path`` and the top's own SPEF, one corner's Liberty in each
session. Every check has a fault target that feeds it a bad input and passes only if the check
fails.

============================  =========================  ======================================
target                        script                     reads
============================  =========================  ======================================
``make clock-report``         scripts/clock_report.tcl   flat layout, SS and FF, func and shift
``make flat-timing``          scripts/flat_timing.tcl    flat layout, SS and FF, func
``make vt-leakage``           scripts/vt_leakage.tcl     each level's final netlist, TT Liberty
``make check-views``          scripts/check_views.py     the tile's SS and FF Liberty views
============================  =========================  ======================================

Both flat scripts share scripts/flat_design.tcl, which fails when a netlist or SPEF is missing,
and when a driver with loads has no parasitics (a SPEF that does not fit its netlist). The only
unannotated drivers are 109 open outputs of adders. A session that crashes, or ends without its
summary line, fails its target.

Clock
-----

Insertion is the arrival from the clk pin at every flop and memory clock pin, 31,367 in all
(8,801 top flops, 22 memories, 2,818 flops in each tile). The maximum is the latest arrival with
derates. Skew counts each pin midway between its early and late arrival, as the clock tree
records do. A tile's share is the latest arrival at its flops less the latest arrival at its clk
pin. Shift mode gives the same figures as func, since case analysis on ``scan_en`` and ``rst_n``
changes no clock path.

======  ==============  ==============  =============  ==========  =========
corner  insertion (ps)  max share (ps)  block skew     tile skew   result
======  ==============  ==============  =============  ==========  =========
SS      297.2 to 460.2  173.4           108.9          16.9        pass
FF      169.9 to 281.6  107.5           81.4           12.6        pass
limit   640             380             120            60
======  ==============  ==============  =============  ==========  =========

The block skew at SS is above the 100 ps target, though within the limit. The earliest pins are
tile 1's product registers (297.2 ps early) and the latest the mask line registers
``u_mask.g_line[1].g_word[1].data`` (460.2 ps late). The top's own flops spread by 82.3 ps and
its memories by 51.8 ps. The tiles' clk pins are reached at 176 to 215 ps at SS.

Tile views
----------

The tile's views express its insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on ``clk``, tables over the clock pin's slew. The check reads the largest value of each arc
against the 380 ps share.

======  =====================  =====================  ======
view    min tree path (ps)     max tree path (ps)     result
======  =====================  =====================  ======
SS      123.2 to 188.3         150.4 to 221.4         pass
FF      73.9 to 119.1          92.0 to 138.5          pass
======  =====================  =====================  ======

The flat share (163 to 173 ps at SS) lies inside the view's range.

Flat timing
-----------

The top's func constraints were read on the flat layout, with clocks propagated. Setup is met at
both corners, and hold fails at both, where no project row in ``signoff/pending`` lists it::

    pass bdc_top.flat_setup_ss 9.3 ps, 0 endpoints below zero
    FAIL bdc_top.flat_hold_ss -22.4 ps, 32 endpoints below zero, not listed in signoff/pending
    pass bdc_top.flat_setup_ff 197.0 ps, 0 endpoints below zero
    FAIL bdc_top.flat_hold_ff -17.2 ps, 58 endpoints below zero, not listed in signoff/pending

Cause. Port budgets count from the mean clock arrival at the block's registers. Flat, that mean
takes in the tiles' 22,544 flops, whose mean arrival at SS is 338.4 ps against 376.2 ps for the
top's 8,801. The mean falls from 376.2 to 349.0 ps, and every port path moves with it. The top's sign-off run times the tiles by their views and counts
only its own registers. Every hold miss at SS is a port input, the worst
``gin_data[35]`` to ``u_ingress.g_skid[2].data[35]``, whose register is clocked at 402.9 ps
against 324.2 ps at the reference. At FF 56 misses are port inputs (``mask_data[6]`` to
``u_mask.word_data[6]`` the worst) and two are the bank 8 memory's ``ce_in`` (-4.3 ps) and
``we_in`` (-0.8 ps), which `top_route_1`_ already lists. Setup at SS falls from +33.0 ps in the
flow to +9.3 ps, at ``gout_data[81]``, for the same reason.

=========================  ==============  ==============
figure                     top sign-off    flat
=========================  ==============  ==============
hold WNS, func, SS         -2.7 ps         -22.4 ps
hold WNS, func, FF         -7.8 ps         -17.2 ps
setup WNS, func, SS        +33.0 ps flow   +9.3 ps
=========================  ==============  ==============

Hold on the port inputs has to be repaired against the flat mean, or the misses listed as
``bdc_top.flat_hold_ss`` and ``bdc_top.flat_hold_ff``. Neither is done here, so the target
fails.

Threshold mix and leakage
-------------------------

Taps, fillers, decaps and tie cells are left out of the mix, because they are physical only or
hold constants and come in RVT alone. Memories and tiles are counted as blocks. Leakage is
``report_power`` with the TT views. The memories have a single view, and their leakage is taken
from it as given.

=========  ======  ==============  =============  =============  ========  ================
level      cells   RVT             LVT            SLVT           excluded  TT leakage
=========  ======  ==============  =============  =============  ========  ================
bdc_tile   16,762  9,384 (56.0%)   5,547 (33.1%)  1,831 (10.9%)  521       27.9 uW
bdc_top    42,760  35,229 (82.4%)  4,256 (10.0%)  3,275 (7.7%)   1,650     62.1 uW cells
=========  ======  ==============  =============  =============  ========  ================

The top's 22 memories add 2,835.8 uW, so the block leaks 3,121.1 uW at TT, of which 285.4 uW
is standard cells (eight tiles and the top). Both levels pass the 28% SLVT limit and already
meet the 35% RVT floor of the leakage recovery.

Bad inputs
----------

=========================  ===========================================  ===========================
target                     input                                        caught as
=========================  ===========================================  ===========================
``clock-report-fault``     tile netlist with its 114 clock buffers      insertion 953.9, share
                           swapped to ``HB1xp67_ASAP7_75t_R``           739.7, block skew 513.3,
                                                                        tile skew 231.1 ps (SS)
``flat-timing-fault``      tile netlist with every SLVT cell at RVT,    setup -548.3 ps at 13,760
                           an empty pending list                        endpoints (SS)
``vt-leakage-fault``       tile netlist with every RVT cell at SLVT     SLVT 66.9%
``check-views-fault``      SS view without its ``max_clock_tree_path``  arc missing
=========================  ===========================================  ===========================

A missing netlist, a netlist cut short (a syntax error in the reader) and a tile SPEF cut after
4,999 nets (99,124 loaded drivers without parasitics) each failed too.

Runtime
-------

Each flat session loads about 182,700 cells with nine SPEFs in 5 s and takes 9 to 11 s in all
on 4 threads. The clock report's four sessions take 46 s, flat timing 15 to 19 s, the threshold
check 5 s for both levels, and the view check 1 s.

``make signoff`` chains the layouts of both levels, the two whole sign-off runs, the checks above
and the existing scan, reset, floorplan, routing and equivalence checks, and prints one line for
each step. It was not run here. In ``build/`` the tile is routed and identical to the one
checked above, and the top is not routed there, so the view and threshold checks of the tile
pass and every check that reads the top fails on its missing final netlist.

.. _top_route_1: top_route_1.rst
