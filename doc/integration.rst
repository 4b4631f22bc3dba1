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
in that folder checks them.

================================================  ========================================================
File                                              Content
================================================  ========================================================
``bdc_top.gds``                                   layout, with the tiles' own layout merged in: the file
                                                  that the sign-off of the top's leakage recovery read
``bdc_top.lef``                                   abstract with the outline, the pins and the used layers
``bdc_top_ss.lib``, ``_tt.lib``, ``_ff.lib``      timing model per corner, with the clock insertion on clk
``bdc_top.v``, ``bdc_tile.v``                     routed netlists of the top and of the tile
``bdc_top_ss.spef``, ``_tt.spef``, ``_ff.spef``   parasitics of the top's nets, one file per corner
``bdc_tile_ss.spef``, ``_tt.spef``, ``_ff.spef``  parasitics of the tile, one file per corner
``bdc_top.func.sdc``, ``bdc_top.shift.sdc``       constraints of the functional and the scan shift mode
================================================  ========================================================

Each timing model is written in a session that loads its corner alone, the tile's own model of that
corner included, because with several corners loaded the fast model takes the slow clock-to-output
and hides hold at the chip. The models are written from the functional constraints without their
``set_driving_cell`` line, which would otherwise add the input driver's delay to every arc. For a flat
analysis, link ``bdc_tile.v`` under ``bdc_top.v`` and read each tile's SPEF with ``-path u_tile_N``.
ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same extraction.

Outline and pins
----------------

The outline is 330.48 by 220.32 um (``release_1_0``). Signal pins lie on the block's edges, and the
abstract gives each pin's shape.

===============================================  =====  ======  =========================  ===============
Ports                                            Edge   Layer   Place along the edge (um)  Run
===============================================  =====  ======  =========================  ===============
``clk``                                          north  M7      x = 165.26, the middle     ``release_1_0``
``gin_valid``, ``gin_data``, ``gin_ready``       west   M4      y = 123.47 to 129.90       ``release_1_0``
``gout_valid``, ``gout_data``, ``gout_ready``    west   M4      y = 107.24 to 119.63       ``release_1_0``
``rst_n``                                        west   M6      y = 110.22                 ``release_1_0``
``mask_valid``, ``mask_data``, ``mask_ready``    north  M5, M7  x = 2.32 to 38.42          ``release_1_0``
``scan_en``                                      south  M5      x = 165.23, the middle     ``release_1_0``
``scan_in``, ``scan_out`` 0 to 14 and 24 to 103  south  M5, M7  x = 2.65 to 326.70         ``release_1_0``
``scan_in``, ``scan_out`` 15 to 23               east   M4      y = 118.57 to 134.08       ``release_1_0``
===============================================  =====  ======  =========================  ===============

The router and the forward core reach the block at its west and north edges. The pins of the top's
own chains are placed next to the flops at the chain ends, so their places follow each rebuild.

Routing layers
--------------

The top routes on M1 to M7 and each tile on M1 to M6. M8 and M9 carry the power grid over the
whole block. The abstract obstructs M1 to M9 over the whole outline, so no layer is left free above
the block, and chip wiring must go round it.

Supply
------

VDD and VSS are joined on M9 alone, by straps that run the full height of the block.

===  =====  ======  ======  =====  ======================  ==============  ===============
Net  Layer  Straps  Width   Pitch  Straps at x (um)        y (um)          Run
===  =====  ======  ======  =====  ======================  ==============  ===============
VDD  M9     16      1.6 um  20 um  8.76 + 20 k, to 308.76  2.15 to 218.17  ``release_1_0``
VSS  M9     17      1.6 um  20 um  6.16 + 20 k, to 326.16  2.15 to 218.17  ``release_1_0``
===  =====  ======  ======  =====  ======================  ==============  ===============

Below them, the two nets alternate on M8. Each has 41 straps, 1.6 um wide, from x = 3.56 to
326.66 um at a 5.2 um pitch, VDD at y = 8.76 + 5.2 k um and VSS at y = 6.16 + 5.2 k um
(``release_1_0``).

The block's drop was measured with ideal supplies at points on every M9 strap, 40 um apart
(y = 10.16 + 40 k um), so the chip's grid must meet each strap at least that often. The static drop
limit of 3% per rail is shared as 2% in the top's grid, measured from those points, and 1% in each
tile's grid, measured from the tile's own pins. The drop in the chip's grid ahead of the M9 straps is
not part of the block's share.

===========================  =====  ===============  ===============
Figure                       Limit  Measured         Run
===========================  =====  ===============  ===============
tile, worse rail             1%     0.28% (1.93 mV)  ``release_1_0``
top, VDD                     2%     1.36% (9.54 mV)  ``release_1_0``
top, VSS                     2%     1.66% (11.6 mV)  ``release_1_0``
power in the workload at TT  n/a    225.4 mW         ``release_1_0``
===========================  =====  ===============  ===============

Both rails of the top peak at the mask memories at the west end of the macro rows, VDD at
``u_mask.u_bank_0`` and VSS at ``u_mask.u_bank_3``.

Clock
-----

``clk`` enters at the middle of the north edge on M7. Port budgets count from the mean clock arrival
at the block's registers, so the chip's registers that exchange data with the block should be
clocked at that arrival. The timing models carry the insertion from the ``clk`` pin as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, so a chip tree can balance the block's
registers against its own.

===============================================  ==============  ==============  ==============  ===============
Figure (ps)                                      SS              TT              FF              Run
===============================================  ==============  ==============  ==============  ===============
``min_clock_tree_path`` at clk slew 0 to 301 ps  323.8 to 397.0  250.3 to 307.8  207.6 to 255.2  ``release_1_0``
``max_clock_tree_path`` at clk slew 0 to 301 ps  412.8 to 484.8  308.3 to 369.2  249.6 to 300.8  ``release_1_0``
mean arrival at the top's registers              370.8           278.1           225.1           ``release_1_0``
same, behind a ``BUFx4_ASAP7_75t_R`` driver      408.6           300.8           240.2           ``release_1_0``
flat insertion, earliest to latest register      340.8 to 470.7  n/a             209.0 to 275.2  ``release_1_0``
flat skew across the block                       79.8            n/a             35.6            ``release_1_0``
minimum period in the model                      887.8           726.7           639.1           ``release_1_0``
===============================================  ==============  ==============  ==============  ===============

The limits are 640 ps of insertion and 120 ps of skew across the block. The flat figures come from
the clock report on the recovered netlists of both levels at SS and FF, with ``clk`` driven by
``BUFx4_ASAP7_75t_R``, whereas the models and the first arrival row take ``clk`` from an ideal
source. The ``clk`` pin presents 13.0 fF at SS, 13.1 fF at TT and 13.2 fF at FF in the models
(``release_1_0``). In shift mode the clock runs at 5 ns.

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
(table above).

Reset
-----

``rst_n`` is synchronous and active low, and is registered at its pin. It must stay low for at least
4 cycles. With *r* the first cycle in which it is low, ``gin_ready`` and ``mask_ready`` are low and
``gout_valid`` is low from *r* + 2, and transfers accepted in cycles *r* and *r* + 1 are lost. With *u*
the first cycle in which it is high again, both readies rise in cycle *u* + 4. Reset leaves the
contents of the mask and weight memories as they are, but a mask word or configuration beat that is
not yet written when the reset takes effect is lost. In scan shift ``rst_n`` must be held high.

Scan
----

The block has 104 scan chains, each from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 23 are the
top's own, and tile *t* uses chains 24 + 10 *t* to 33 + 10 *t*. The chains shift on the rising edge
of ``clk`` while ``scan_en`` is 1, which also enables every clock gate. No chain holds more than 450
flops, and the longest holds 355, so 355 shift cycles load every chain (``release_1_0``). With
``scan_en`` at 0 the scan inputs are ignored and the flops capture their functional data.

Estimates
---------

The kit's ``fakeram_256x64`` has a typical view only and no layout, so every figure that includes
the memories is an estimate, and the chip must supply their layout.

================================  ===============================================  ==========================
Figure                            Basis                                            Run
================================  ===============================================  ==========================
memory timing in every run        typical view with 10% early and late derate      ``release_1_0``
power, 225.4 mW                   typical view (70.1 mW), with 4 mW added to each  ``release_1_0``
                                  of the 22 memories
memory leakage, 2,835.8 uW at TT  typical view                                     ``release_1_0``
memories in ``bdc_top.gds``       empty cells under their own name                 ``release_1_0``
================================  ===============================================  ==========================

Runs
----

Each figure above names the run that made it.

===============  ========  ==================================================================
Run              Commit    What it is
===============  ========  ==================================================================
``release_1_0``  608853c   ``make signoff`` from a clean clone: both levels to GDS, their
                           leakage recovery, the four sign-off runs, the project's checks
                           and ``make handoff``; the recovery's timing check again at f77a161
===============  ========  ==================================================================
