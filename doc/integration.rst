Runner-BDC integration
======================

Runner-BDC is delivered as one hardened block, ``bdc_top``, for the compute core. The eight tiles
(``bdc_tile``) are hardened inside it and merged into its layout, and its 22 ``fakeram_256x64``
memories are placed in it. The block has one clock, ``clk``, one supply pair on M9, and ports that
are registered next to their pins. Port behaviour is given in Runner-BDC interface, and the design
in Runner-BDC specification.

Deliverables
------------

``make handoff`` writes the hand-off into ``build/handoff`` from the leakage recovery databases of
both levels (``HANDOFF_TOP``, default ``build/bdc_top/eco``, and ``HANDOFF_TILE``, default
``build/bdc_tile/eco``). It fails on a missing or empty input and never rebuilds one.
``manifest.sha256`` lists every file with its SHA-256 checksum, and ``sha256sum -c manifest.sha256``
in that folder checks them. The hand-off described here is that of commit fae631a, made by ``make
signoff`` from a clean clone in run ``signoff_5`` at the goal outline. It is not a release: release
1.2 (commit 7480347, run ``release_1_2``) is the last hand-off judged under the release bars, and
this one differs from it in the top's front end (below).

================================================  ========================================================
File                                              Content
================================================  ========================================================
``bdc_top.gds``                                   layout, with the tiles' own layout merged in: the
                                                  recovery database's own stream, the file that the
                                                  sign-off of the top's leakage recovery reads
``bdc_top.lef``                                   abstract with the outline, the pins and the used layers
``bdc_top_ss.lib``, ``_tt.lib``, ``_ff.lib``      timing model per corner, with the clock insertion on clk
``bdc_top.v``, ``bdc_tile.v``                     routed netlists of the top and of the tile
``bdc_top_ss.spef``, ``_tt.spef``, ``_ff.spef``   parasitics of the top's nets, one file per corner
``bdc_tile_ss.spef``, ``_tt.spef``, ``_ff.spef``  parasitics of the tile, one file per corner
``bdc_top.func.sdc``, ``bdc_top.shift.sdc``       constraints of the functional and the scan shift mode
================================================  ========================================================

The sign-off of the top's recovery in ``signoff_5`` read this GDS and passed DRC and LVS on it.

Each timing model is written in a session that loads its corner alone, the tile's own model of that
corner included, because with several corners loaded the fast model takes the slow clock-to-output
and hides hold at the chip. The models are written from the functional constraints without their
``set_driving_cell`` line, which would otherwise add the input driver's delay to every arc. For a flat
analysis, link ``bdc_tile.v`` under ``bdc_top.v`` and read each tile's SPEF with ``-path u_tile_N``.
ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same extraction.

Since release 1.2 the outline, the supply straps, the ports and the tile are unchanged. The top's
front end changed: ``gin_ready`` and ``mask_ready`` now fall in the first cycle after ``rst_n`` falls
(Reset below), and two MASK_PTR writes on consecutive beats both load. The top was laid out again,
so its layout, netlist, parasitics, models and constraint copies are new, and the tile's files are
the same as in release 1.2. ``rst_n``, the mask pins and the pins of the top's own chains lie
elsewhere along their edges, the clock reaches the top's registers 40 to 60 ps later, the ``clk``
pin presents half the load, and the constraint copies count from another register (the tables
below).

Outline and pins
----------------

The outline is 302.94 by 201.96 um, or 61,182 um2, within the die-area goal of 61,600 um2
(``signoff_5``). Each tile is 73.008 by 44.010 um. Signal pins lie on the block's edges, and the
abstract gives each pin's shape.

===============================================  =====  ======  =========================  =============
Ports                                            Edge   Layer   Place along the edge (um)  Run
===============================================  =====  ======  =========================  =============
``clk``                                          north  M7      x = 151.44, the middle     ``signoff_5``
``gin_valid``, ``gin_data``, ``gin_ready``       west   M6      y = 105.49 to 114.06       ``signoff_5``
``gout_valid``, ``gout_data``, ``gout_ready``    west   M4      y = 97.36 to 109.74        ``signoff_5``
``rst_n``                                        west   M4      y = 114.06                 ``signoff_5``
``scan_en``                                      west   M4      y = 95.82                  ``signoff_5``
``mask_valid``, ``mask_data``, ``mask_ready``    north  M5, M7  x = 58.00 to 94.76         ``signoff_5``
``scan_in`` 0 to 16 and 18 to 20,                south  M5      x = 30.49 to 183.95        ``signoff_5``
``scan_out`` 0 to 18 and 20
``scan_in`` 17 and 21 to 23,                     east   M4      y = 98.03 to 198.83        ``signoff_5``
``scan_out`` 19 and 21 to 23
``scan_in``, ``scan_out`` 24 to 103              south  M5, M7  x = 3.22 to 299.28         ``signoff_5``
===============================================  =====  ======  =========================  =============

The router and the forward core reach the block at its west and north edges. The router pins,
``rst_n`` and ``scan_en`` lie on the west edge within the band between the north tiles and the
lower memory row, and the mask pins on the north edge above the front end's room, near the west
end. Each tile column's scan pins are on the south edge below that column. The pins of the top's
own chains are on the south or the east edge, whichever lies nearer to the flops at the chain's
ends, so their places follow each rebuild.

Routing layers
--------------

The top routes on M1 to M7 and each tile on M1 to M5, with the tile's supply pins on its M5 straps.
Over the tiles the top's east to west wires run on M6 and its north to south wires on M7. M8 and M9
carry the power grid over the whole block. The abstract obstructs M1 to M9 over the whole outline,
so no layer is left free above the block, and chip wiring must go round it.

Supply
------

VDD and VSS are joined on M9 alone, by straps that run the full height of the block.

===  =====  ======  ======  =====  ======================  ==============  =============
Net  Layer  Straps  Width   Pitch  Straps at x (um)        y (um)          Run
===  =====  ======  ======  =====  ======================  ==============  =============
VDD  M9     15      1.6 um  20 um  8.76 + 20 k, to 288.76  2.15 to 199.81  ``signoff_5``
VSS  M9     15      1.6 um  20 um  6.16 + 20 k, to 286.16  2.15 to 199.81  ``signoff_5``
===  =====  ======  ======  =====  ======================  ==============  =============

Below them, the two nets alternate on M8 in straps 1.6 um wide at a 5.2 um pitch. VDD has 37
straps at y = 8.76 + 5.2 k um, from x = 3.56 to 294.41 um, and VSS has 38 at y = 6.16 + 5.2 k um,
from x = 2.89 to 293.74 um (``signoff_5``).

The block's drop was measured with ideal supplies at points on every M9 strap, 40 um apart
(y = 20.98 + 40 k um), so the chip's grid must meet each strap at least that often. The static drop
limit of 3% per rail is shared as 2% in the top's grid, measured from those points, and 1% in each
tile's grid, measured from the tile's own pins. The drop in the chip's grid ahead of the M9 straps is
not part of the block's share.

===========================  =====  ===============  =============
Figure                       Limit  Measured         Run
===========================  =====  ===============  =============
tile, worse rail             1%     0.20% (1.39 mV)  ``signoff_5``
top, VDD                     2%     1.58% (11.1 mV)  ``signoff_5``
top, VSS                     2%     1.49% (10.5 mV)  ``signoff_5``
power in the workload at TT  n/a    223.8 mW         ``signoff_5``
===========================  =====  ===============  =============

Both rails of the top peak at the weight memories at the east end of the macro rows, VDD at
``u_weights.g_bank[17]`` in the lower row and VSS at ``u_weights.g_bank[8]`` in the upper row. The
tile's figure holds for its recovery as well. The top's figures come from the sign-off of its
recovery, with each tile counted at the 6.12 mW of its own recovered run; the closed top read the
same drop and 224.7 mW.

Clock
-----

``clk`` enters at the middle of the north edge on M7. Port budgets count from the mean clock arrival
at the block's registers, so the chip's registers that exchange data with the block should be
clocked at that arrival. The timing models carry the insertion from the ``clk`` pin as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, so a chip tree can balance the block's
registers against its own.

===============================================  ==============  ==============  ==============  =============
Figure (ps)                                      SS              TT              FF              Run
===============================================  ==============  ==============  ==============  =============
``min_clock_tree_path`` over the clk slew range  317.6 to 396.9  244.4 to 307.6  203.0 to 254.2  ``signoff_5``
``max_clock_tree_path`` over the clk slew range  397.7 to 480.9  300.7 to 369.5  246.6 to 303.2  ``signoff_5``
mean arrival at the top's registers              358.1           269.4           218.9           ``signoff_5``
same, behind a ``BUFx4_ASAP7_75t_R`` driver      380.6           283.4           228.9           ``signoff_5``
flat insertion, earliest to latest register      321.8 to 440.6  n/a             200.8 to 268.1  ``signoff_5``
flat skew across the block                       69.8            n/a             38.1            ``signoff_5``
minimum period in the model                      887.8           702.6           601.4           ``signoff_5``
===============================================  ==============  ==============  ==============  =============

The limits are 640 ps of insertion and 120 ps of skew across the block. The clk slew range of the
arcs runs from 0 ps to the pin's maximum transition, 314.0 ps at SS, 313.9 ps at TT and 313.6 ps at
FF. The flat figures come from the clock report on the recovered netlists of both levels at SS and
FF, with ``clk`` driven by ``BUFx4_ASAP7_75t_R``, whereas the models and the first arrival row take
``clk`` from an ideal source. The arrival behind the driver is the sign-off's figure for the closed
top, whose clock tree the recovery keeps. The ``clk`` pin presents 6.50 fF at SS, 6.59 fF at TT and
6.73 fF at FF in the models (``signoff_5``). In shift mode the clock runs at 5 ns.

Port budgets
------------

A budget is the part of the 892.8 ps period that is left to the chip's side of a port, with the clock
edge taken at the mean arrival at the block's registers. An input may reach its pin up to the budget
after that edge, and the chip's path from an output pin to its register may take up to the budget.
The minimum of every port is 0 ps, so no input may change before that edge.

===========================================  =========  ================
Ports                                        Direction  Budget (func)
===========================================  =========  ================
``gin_valid``, ``gin_data``                  in         360 ps
``gin_ready``                                out        360 ps
``gout_valid``, ``gout_data``                out        400 ps
``gout_ready``                               in         400 ps
``mask_valid``, ``mask_data``                in         470 ps
``mask_ready``                               out        470 ps
``rst_n``                                    in         450 ps
``scan_en``, ``scan_in``                     in         100 ps
``scan_out``                                 out        100 ps
===========================================  =========  ================

The constraints take 30 ps of setup and 8 ps of hold uncertainty, 5% early and late derate on cells
and nets, a ``BUFx4_ASAP7_75t_R`` driver on every input and 4 fF on every output. In shift mode every
port has 2 ns of a 5 ns period, with ``scan_en`` and ``rst_n`` held at 1. The project's constraints find the
register nearest the mean arrival with the sign-off command's ``at_mean_arrival`` helper. The
hand-off's copies name that register's clock pin instead (``-reference_pin``), as found on the
routed block at SS and FF together, so that they read without the helper: ``make handoff`` writes
each copy in one session and reads it alone in a second, which fails unless it gives the same
setup and hold slack at SS and FF as the project's constraints. A flow that reads the timing models
alone can count each budget from the clock edge instead and add the mean arrival of the corner
(table above). In ``signoff_5`` both copies count from the clock pin of
``u_egress.beats_left[2]$_DFFE_PP_``, and in functional mode they read the project's slacks,
+5.01 ps of setup and +38.36 ps of hold at SS and +200.00 ps and +11.12 ps at FF.

Tile port budgets
-----------------

The tile is hardened once and placed eight times, and it is signed off alone against its own
constraints, which give each of its ports a budget: the top's share of the period at the tile pin,
counted from the mean clock arrival at the tile's registers, which the top's tree balances to that
of its own registers. An input may reach the tile pin up to its budget after that edge, and the
top's path from an output pin to its register may take up to the budget. The least budget is the earliest that an input may change, or the least that the top's
path from an output takes. A tile that is changed later, by an ECO on its own database, and still
signs off against these constraints therefore keeps the top, and a top that is changed must keep
every tile pin within them. The budgets and their derivation are in Runner-BDC specification,
Timing budgets.

The top is laid out against the budgets and ``make tile-budgets`` checks every tile pin of the
routed top against them, in both modes at SS and at FF, on the closed and on the recovered top. The
table gives the top's worst share over the eight tiles on the recovered top, whose netlist the
hand-off holds (run ``signoff_5``): at SS in functional mode the latest arrival at an input or the
longest path from an output, and at FF the earliest of either mode.

=================  =========  ==========  =========  ========  ============  =========  ========
Tile port          Direction  Budget      Top at SS  Headroom  Least budget  Top at FF  Headroom
=================  =========  ==========  =========  ========  ============  =========  ========
``feed_weight``    in         515 ps      419.4 ps   95.6 ps   0             35.9 ps    35.9 ps
``feed_delta``     in         375 ps      266.8 ps   108.2 ps  0             35.7 ps    35.7 ps
``feed_valid``     in         357.12 ps   247.1 ps   110.0 ps  0             39.6 ps    39.6 ps
``feed_op``        in         357.12 ps   223.7 ps   133.4 ps  0             42.6 ps    42.6 ps
``feed_slot``      in         370 ps      238.8 ps   131.2 ps  0             38.8 ps    38.8 ps
``rst_n``          in         357.12 ps   242.6 ps   114.5 ps  0             47.1 ps    47.1 ps
``scan_en``        in         445 ps      344.8 ps   100.2 ps  0             68.4 ps    68.4 ps
``scan_in``        in         357.12 ps   269.3 ps   87.8 ps   -10 ps        24.0 ps    34.0 ps
``drain_valid``    out        405 ps      322.0 ps   83.0 ps   0             40.8 ps    40.8 ps
``drain_data``     out        490 ps      403.8 ps   86.2 ps   -25 ps        1.5 ps     26.5 ps
``scan_out``       out        357.12 ps   248.6 ps   108.5 ps  -5 ps         25.9 ps    30.9 ps
=================  =========  ==========  =========  ========  ============  =========  ========

``drain_valid`` is read from tile 0 alone, and the other tiles' ``drain_valid`` pins are left
unconnected. In shift mode every tile port has 2 ns, except ``scan_in`` and ``scan_out``, which pass
straight to the top's scan pins and have 2,225 ps. Across both modes, both corners and both tops the
least headroom was 55.7 ps at SS (shift mode) and 26.5 ps at FF (``signoff_5``).

Reset
-----

``rst_n`` is synchronous and active low. It is registered at its pin and also holds both readies low
directly, through the logic of their registers. It must stay low for at least 4 cycles. With *r* the
first cycle in which it is low, ``gin_ready`` and ``mask_ready`` are low from *r* + 1 and ``gout_valid``
from *r* + 2, and transfers accepted in cycle *r* are lost. With *u* the first cycle in which it is high
again, both readies rise in cycle *u* + 4, unless another reset starts before then. Reset leaves the
contents of the mask and weight memories as they are, but a mask word or configuration beat that is
not yet written when the reset takes effect is lost. In scan shift ``rst_n`` must be held high.

Scan
----

The block has 104 scan chains, each from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 23 are the
top's own, and tile *t* uses chains 24 + 10 *t* to 33 + 10 *t*. The chains shift on the rising edge
of ``clk`` while ``scan_en`` is 1, which also enables every clock gate. No chain holds more than 450
flops. The top's 8,498 flops form 24 chains of at most 355 flops, and each tile's 2,818 form 10 of
at most 282, so 355 shift cycles load every chain (``signoff_5``). The chains were traced and a
pattern shifted through each of them in the placed, the routed and the recovered netlist of both
levels; the recovered ones are the netlists of the hand-off. With ``scan_en`` at 0 the scan
inputs are ignored and the flops capture their functional data.

Estimates
---------

The kit's ``fakeram_256x64`` has a typical view only and no layout, so every figure that includes
the memories is an estimate, and the chip must supply their layout.

================================  ===============================================  =============
Figure                            Basis                                            Run
================================  ===============================================  =============
memory timing in every run        typical view with 10% early and late derate      ``signoff_5``
power, 223.8 mW                   typical view, with 4 mW added to each of the     ``signoff_5``
                                  22 memories (207.2 mW in the memories and the
                                  tiles, 49.0 mW of it in the tiles)
memory leakage, 2,835.8 uW at TT  typical view                                     ``signoff_5``
memories in ``bdc_top.gds``       empty cells under their own name                 ``signoff_5``
================================  ===============================================  =============

Runs
----

Each figure above names the run that made it.

===============  ========  ==================================================================
Run              Commit    What it is
===============  ========  ==================================================================
``release_1_2``  7480347   ``make signoff`` from a clean clone: both levels laid out at the
                           goal outline and their leakage recovery, the project's clock,
                           flat timing, threshold and tile budget checks, the sign-off runs
                           of both levels and of their recovery, and ``make handoff`` from the
                           recovery databases; then ``signoff run --release`` on all four
                           configurations
``signoff_5``    fae631a   ``make signoff`` from a clean clone, as above, with the mended
                           front end and the chain checks of the routed and recovered
                           netlists; no ``signoff run --release``
===============  ========  ==================================================================
