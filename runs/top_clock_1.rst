top_clock_1: the top's clock tree against flat timing and port skew
===================================================================

Trial routes of the top from its placement at 447f46c, each in a scratch copy with the tile of
that commit, on 4 threads (8 for detailed routing). They settle five changes to the top's clock
and routing stages, which commits 710be0f to 427ecfa carry. Figures are the flow's own (final
stage, extracted wires) unless marked sign-off, and the flat figures are those of
``make clock-report flat-timing`` on each trial's final netlist and SPEF.

Tiles' clock pins
-----------------

The tree builder places a tile's clock pin by the insertion that the tile's view gives. On the
layout of 447f46c the tiles' flops came 17 to 42 ps ahead of the top registers' mean at SS
(mean arrival 338.4 ps against 376.2 ps in `own_checks_1`_), so the flat mean that port budgets
count from lay below the one that sign-off uses at the top. The clock tree stage now puts LVT
BUFx12 buffers in front of each tile's pin, one at a time and timed after each, until the pin's
arrival plus the view's insertion lies within half a stage of the registers' mean plus 12 ps.
The 12 ps allow for the registers' leaf wires, which read 22 ps later once routed than on the
estimate, against 0 to 10 ps for the tiles' pins. Tiles 0 to 2 got two buffers and the others
one in the last trial.

`own_checks_1`_ had measured the flat hold misses (-22.4 ps at SS, -17.2 ps at FF) on the
layout before the hold fix of `top_hold_1`_. On the layout of 447f46c, which has that fix, flat
hold was already met (+10.2 ps at SS, +2.0 ps at FF), so the buffers gain margin and skew rather
than clear a miss. The commit message of 710be0f compares with the older layout.

Trunk and its rule
------------------

The trunk was 28% on M7, 66% on M6 and 6% on M4 and M5. M7 is the kit's vertical layer and M8
carries only the grid, so the trunk's east to west runs need M6. A hook now holds the clk net
and every ``clk_trunk_*`` buffer's output to M6 and M7 in both routing stages (the layout tool's
own per-net command, see tools/), and the trunk is then 62% on M6 and 37% on M7, with under 1%
at its pins.

The rule of double width and spacing was not kept. The router reported::

    [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are
    written as taper, without the rule's spacing ...
    [INFO DRT-9922] 3037 um of the wire of nets with a non-default rule are written as TAPER.

The kit's width table allows 0.032 um and then 0.16 um on M6 and M7, so the rule now doubles the
spacing alone, and only 6 um near pins is written at the least spacing.

Routing repair and wiring
-------------------------

The router's wiring check found 2 or 3 rings of M1 wire on clock leaf nets in every route. The
router's own clean-up after detailed routing opens them, and the check then counts none. The
route stage also reads port budgets from the registers that the global routes pick (they counted
from the clock edge until extraction), and repairs hold, setup and slew on extracted wires with a
hold aim of 6 ps, since sign-off reads hold 2 to 4 ps worse than the flow. That repair cleared
the flow's slew misses (1 to 3 a route, up to 13.7 ps over 320 ps) and takes 10 to 12 minutes.

Port skew
---------

Sign-off's clock check on the second trial failed::

    fail port_skew/func/SS/clk: 0.055449 ns (at most 0.04464), u_mask.g_line[0].g_word[2].data[12]$_DFFE_PP_/CLK
         at 0.4199, mean 0.3645; 131 of 8801 port registers over
    fail port_skew/func/TT/clk: 0.048782 ns (at most 0.04464), ...; 22 of 8801 port registers over

Every top flop counts as a port register, and the late ones were the mask unit's line words and
waiting entries, each 64 to 74 registers behind one clock gate on one net. The tree builder had
balanced them on estimated wires, and they came 30 to 60 ps late once routed. Two changes did
not help and were dropped: moving late gates to earlier leaf nets at global route loaded those
nets and left 208 registers over at SS and 175 at FF, and a different clock wire estimate layer
(M3 or M4) left the tree exactly as it was. Smaller clusters did. Counted on global routes, with
each register's late arrival against the mean of all clock pins (memories included):

===================================  ====================  ====================
tree                                 over 44.6 ps at SS    over 44.6 ps at FF
===================================  ====================  ====================
clusters up to 64, skew aim 40 ps    222                   195
16 registers within 30 um, 40 ps     88                    0
24 registers within 40 um, 40 ps     74                    15
16 registers within 20 um, 40 ps     301                   177
16 registers within 30 um, 25 ps     3 (memories)          0
===================================  ====================  ====================

The last setting was routed. Every top flop then lies within 23.3 ps of the mean at SS (408.8 ps
against 385.5 ps), and only two weight memories, which sign-off does not count among port
registers, are more than 44.6 ps early.

Results
-------

=============================  ===============  ===============  ===============  ===============
figure                         447f46c          trial 1: tile    trial 2: rule,   trial 3:
                                                pins, trunk      repair           clusters
=============================  ===============  ===============  ===============  ===============
setup SS / hold FF             +0.1 / +8.7      +6.9 / +4.7      +6.0 / +7.5      +2.7 / +6.3
router violations / rings      0 / 2            0 / 3, then 0    0 / 0            0 / 0
slew misses (flow)             1                3                0                0
flat setup SS                  +13.1            +16.9            +6.0             +2.7
flat hold SS / FF              +10.2 / +2.0     +21.4 / +4.7     +21.4 / +6.0     +21.4 / +6.0
insertion SS (flat, max)       461.1            473.6            449.2            435.2
block skew SS / FF             105.6 / 78.3     85.8 / 74.5      90.5 / 66.5      86.7 / 51.0
trunk on M6 / M7               66% / 28%        66% / 34%        66% / 33%        62% / 37%
sign-off slack setup / hold    +21.8 / +7.1     +21.2 / +5.3     +28.7 / +7.1     not run
sign-off port skew at SS       not run          not run          55.4 ps, fail    not run
=============================  ===============  ===============  ===============  ===============

Sign-off figures come from ``signoff run signoff/bdc_top.toml --only slack`` (trial 1) and
``--only slack,electrical,clocks`` (trial 2, electrical passed), each with its own ``--out``.
The first column's sign-off figures are those of `top_hold_1`_ on the same layout files.

Not checked here: the third trial was judged by the flow's extraction alone, and no trial ran
sign-off's routing, drc or lvs. The whole sign-off run on the committed flow is recorded apart.

.. _own_checks_1: own_checks_1.rst
.. _top_hold_1: top_hold_1.rst
