signoff_2: closure on the floorplan of signoff_1, whole sign-off at each level
=============================================================================

``make signoff`` ran in a fresh clone of main with ``build/`` linked to an empty cache folder, 4
threads a layout stage, 8 for detailed routing and 8 for each sign-off run. Three changes since
`signoff_1`_ reach the layout: the top's M8 straps at a 5.2 um pitch (6c8377a), the gradient output
registers fenced beside their pins during global placement (45b54e1, fence dropped once placement
is legal in 1240f05), and the top's hold repaired to 10 ps on global routes instead of 8 (c581f21).
The RTL is that of the freeze (faf8d76), and the tile's inputs are unchanged, so the tile was
rebuilt once and its later runs found every stage up to date.

The first run, at 693721c, ended with one failed step: the top's sign-off run failed placement,
because the fence was still in the database and 33 of its cells lay past its edge, and ir, because
the VSS row was still on the pending list though VSS now passed (1.66%). The fence was then
dropped after placement, the two rows that no longer failed were taken off the pending list, the
hold margin was raised (the first run read hold at FF at +4.6 ps), and ``make signoff`` ran again in
the same clone, updated to c581f21. It took 79 minutes and passed every step::

    tile_layout            pass       1 s
    tile_views             pass       1 s
    signoff_tile           pass    1727 s  SIGNOFF PASS bdc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    top_layout             pass    1933 s  build/bdc_top/final.gds: 286 cells, top bdc_top, dbu 0.00025 um
    power_sources          pass       1 s  VSS: 17 straps on M9, 102 feed points
    signoff_top            pass    2730 s  SIGNOFF OPEN bdc_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    clock_report           pass      31 s  insertion_min_ps 209.0
    flat_timing            pass      12 s  pass bdc_top.flat_hold_ff 6.0 ps, 0 endpoints below zero
    vt_leakage             pass       4 s  pass slvt 5.1% of 42815 cells (limit 28%)
    check_views            pass       1 s  tile view check: 0 failures
    scan_sim_tile          pass       1 s  scan shift: 10 chains of 280 to 282 flops, 346 cycles, every bit matched
    scan_sim_top           pass       5 s  scan shift: 104 chains of 280 to 355 flops, 419 cycles, every bit matched
    reset_sim              pass       0 s  reset: 4 cycles low, control outputs known for 300 cycles after it, readies high 4 cycles after release
    check_floorplan_tile   pass       2 s  floorplan check of bdc_tile: 0 failures
    check_floorplan_top    pass      14 s  floorplan check of bdc_top: 0 failures
    check_routed_tile      pass       1 s  routed check of bdc_tile: 0 failures
    check_routed_top       pass       0 s  routed check of bdc_top: 0 failures
    equivalence_tile       pass       9 s  equivalence of bdc_tile: exit 0
    equivalence_top        pass      13 s  equivalence of bdc_top: exit 0
    signoff: 0 of 19 steps failed, logs in build/checks/signoff

The lock check reads N/A in a clone without the locked folder beside it. In CI it runs.

Verdicts
--------

The tile is signed off::

    SIGNOFF PASS bdc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The top passes every check but the die-area goal, which is on the pending list::

    PASS  ir           2 of 2 items passed, 1790 s
    PASS  drc          3 of 3 items passed, 2628 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 72811 (at most 61600) [open: ...]
    SIGNOFF OPEN bdc_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

So the top is not signed off. Seven floorplans at the goal outline missed it (`floorplan_goal_1`_),
and the floorplan of signoff_1 stands with the goal's row giving its figure and limit.

Fixes and their effect
----------------------

=================================  ===========================  ===========================
figure                             signoff_1                    signoff_2
=================================  ===========================  ===========================
static drop, VDD / VSS             1.76% / 4.53% (fail)         1.36% / 1.66%
flat setup at SS, worst            -1.9 ps at gout_data[103]    +0.5 ps, inside the top
flat setup at SS, gout_data        -1.9 ps                      +172.8 ps
sign-off setup at SS               +6.7 ps                      +6.7 ps (mask_data[50])
sign-off hold at FF                +5.5 ps                      +5.3 ps (scan path in egress)
flat hold at SS / FF               +14.3 / +6.0 ps              +20.6 / +6.0 ps
top's own cells, free area / band  21% / 48%                    20.0% / 54.0%
=================================  ===========================  ===========================

The VSS drop now peaks at the same memory (``u_mask.u_bank_3``, 11.6 mV), where it read 31.7 mV.
With M8 alternating at 5.2 um each net has four times the M8 straps, and no feed point lies more
than 2.4 um from its net's nearest M8 strap. The gradient output registers, fenced within 6.5 x 16.3 um of their pins, now reach them through an inverter
and a port buffer, and the port paths read +172.8 ps of setup flat, where the budget counts from a
tile register (``gout_data[72]``), and +88.8 ps of hold.

Hold at FF in the top's run is +5.3 ps, 0.2 ps under signoff_1's +5.5 ps, on
``u_egress.g_skid[0].data[32]`` to the scan input of ``u_egress.g_beat[0].data[33]``. The flow's own
analysis read +6.3 ps at FF after routing, so the 10 ps margin on global routes left about 5 ps, and
sign-off reads 1 ps less again. The cause of these gaps was not looked into. The shortfall against
signoff_1 is listed as open in the README.

The project's checks
--------------------

======  ==============  ===========  ==========  ==========
corner  insertion (ps)  block skew   tile share  tile skew
======  ==============  ===========  ==========  ==========
SS      340.8 to 471.1  80.2 ps      176.7 ps    16.9 ps
FF      209.0 to 274.9  35.8 ps      110.0 ps    12.6 ps
limit   640             120 ps       380 ps      60 ps
======  ==============  ===========  ==========  ==========

The top's registers lie within 37.7 ps of their mean arrival at SS (limit 44.6 ps). Thresholds and
TT leakage: the tile as in signoff_1 (56.0% RVT, 10.9% SLVT, 27.9 uW), the top's own cells 83.4% RVT,
11.5% LVT and 5.1% SLVT, leaking 55.0 uW, beside 2,835.8 uW in the memories.

The top
-------

=============================  ===============================
figure                         value
=============================  ===============================
die                            330.48 x 220.32 um (72,811 um2)
cells (synthesis, placed)      29,042 and 42,815
wire                           819,097 um, 166,880 um on M7
router violations, DRC         0, 0
flow's own slack               setup +0.2 ps at SS, hold +6.3 ps at FF
sign-off slack                 setup +6.7 ps at SS, hold +5.3 ps at FF
power in the workload          226.7 mW, 208.8 mW of it in the memories and tiles
=============================  ===============================

The figures are in ``runs/signoff.csv``, written by ``--record``. The layout picture in the README
is this run's routed top.

Not run
-------

The landing checks that ``make signoff`` leaves out (the bad inputs of the project's checks, the
model check, sign-off's early checks) ran in CI, not in this clone. The leakage ECO is recorded
apart.

.. _signoff_1: signoff_1.rst
.. _floorplan_goal_1: floorplan_goal_1.rst
