signoff_4: the tile budgets, the new egress and the twelfth bench run, signed off
==================================================================================

``make signoff`` ran in a fresh clone of main at 60c5251, with ``build/`` linked to an empty cache
folder and the locked limits beside the clone. Layout stages ran on 4 threads, detailed routing on
8, the tile's sign-off runs on 8 and the top's on 14. It took 1 h 55 min and passed all 36 steps.
The design is that of `tile_budgets_1`_ (per-port tile budgets, budget views for the top's layout, the
recovery's held tile paths) with the egress of 876d9f2 and 60c5251, whose beat registers no longer
wait for ``drain_valid``, and the bench of e794acd with the twelfth run, ``maskpair``. The reset
check of 458dab8 came after this run and is not in it. The steps::

    tile_layout            pass      68 s  build/bdc_tile/final.gds: 188 cells, top bdc_tile, dbu 0.00025 um
    tile_views             pass      17 s  budget view ff: 176 input and 310 output arcs on the budgets, insertion 84.5 ps
    eco_tile               pass     179 s
    top_layout             pass     318 s  build/bdc_top/final.gds: 262 cells, top bdc_top, dbu 0.00025 um
    power_sources          pass       2 s  VSS: 15 straps on M9, 75 feed points
    eco_top                pass     236 s  build/bdc_top/eco/final.gds: 256 cells, top bdc_top, dbu 0.00025 um
    signoff_tile           pass    1609 s  SIGNOFF PASS bdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff_tile_eco       pass    1482 s  SIGNOFF PASS bdc_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    signoff_top            pass    1555 s  SIGNOFF PASS bdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff_top_eco        pass    1725 s  SIGNOFF PASS bdc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    clock_report           pass      29 s  insertion_min_ps 165.0
    flat_timing            pass      11 s  pass bdc_top.flat_hold_ff 9.7 ps, 0 endpoints below zero
    vt_leakage             pass       3 s  pass slvt 1.1% of 42455 cells (limit 28%)
    check_views            pass       1 s  tile view check: 0 failures
    tile_budgets           pass      11 s  tile budgets shift ff: 0 of 73 tile ports outside their budget, least headroom 23.5 ps at u_tile_3 drain_data*
    scan_sim_tile          pass       1 s  scan shift: 10 chains of 280 to 282 flops, 346 cycles, every bit matched
    scan_sim_top           pass       5 s  scan shift: 104 chains of 280 to 355 flops, 419 cycles, every bit matched
    reset_sim              pass       0 s  reset: 4 cycles low, control outputs known for 300 cycles after it, readies high 4 cycles after release
    check_floorplan_tile   pass       2 s  floorplan check of bdc_tile: 0 failures
    check_floorplan_top    pass      12 s  floorplan check of bdc_top: 0 failures
    check_routed_tile      pass       0 s  routed check of bdc_tile: 0 failures
    check_routed_top       pass       1 s  routed check of bdc_top: 0 failures
    equivalence_tile       pass       8 s  equivalence of bdc_tile: exit 0
    equivalence_top        pass      12 s  equivalence of bdc_top: exit 0
    eco_timing_tile        pass      18 s  eco timing shift ff: setup 2633.1 ps, hold 9.7 ps, clock mean 89.4 ps, 0 limit violations
    eco_timing_top         pass      31 s  eco timing shift ff: setup 2712.4 ps, hold 13.1 ps, clock mean 195.5 ps, 0 limit violations
    eco_vt_tile            pass       3 s  pass slvt 2.8% of 16719 cells (limit 28%)
    eco_vt_top             pass       5 s  pass slvt 0.3% of 42455 cells (limit 28%)
    flat_timing_eco        pass      11 s  pass bdc_top.flat_hold_ff 9.7 ps, 0 endpoints below zero
    clock_report_eco       pass      27 s  insertion_min_ps 165.0
    check_views_eco        pass       1 s  tile view check: 0 failures
    tile_budgets_eco       pass      11 s  tile budgets shift ff: 0 of 73 tile ports outside their budget, least headroom 23.5 ps at u_tile_3 drain_data*
    eco_timing_fault       pass      16 s  eco-timing-fault: the cut period was caught
    tile_budgets_fault     pass      14 s  tile-budgets-fault: the cut budget was caught
    handoff                pass      35 s  manifest: 15 files, 438.9 MB, in build/handoff/manifest.sha256
    handoff_sdc_fault      pass       5 s  handoff-sdc-fault: the copy without its reference register was caught
    signoff: 0 of 36 steps failed, logs in build/checks/signoff

The four runs recorded their figures in ``runs/signoff.csv``, which this run rewrote. The feed
points of the drop check came out unchanged.

Figures
-------

==========================================  ================  ================  ================  ================
figure                                      bdc_tile          bdc_tile_eco      bdc_top           bdc_top_eco
==========================================  ================  ================  ================  ================
verdict                                     SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
die area (goal)                             3,213 (3,600)     same              61,182 (61,600)   same
setup at SS                                 +30.1 ps          +10.0 ps          +30.4 ps          +11.5 ps
hold at FF                                  +9.3 ps           +9.3 ps           +11.7 ps          +11.7 ps
top registers from their mean, SS           n/a               n/a               38.3 ps           38.3 ps
static drop, worse rail                     0.20% (1.39 mV)   0.20%             1.59% (11.1 mV)   1.59%
power in the workload, TT                   6.22 mW           6.12 mW           225.7 mW          224.9 mW
mutants caught, all and control             28/30, 17/20      28/30, 17/20      29/30, 18/20      29/30, 18/20
line and branch coverage                    100%              100%              100%, 543 and     100%
                                                                                209
DRC and router violations                   0                 0                 0                 0
==========================================  ================  ================  ================  ================

Hold at FF is above release 1.1's (+7.5 ps in the tile, +7.1 ps at the top) in all four. The top's
setup reads +30.4 ps against release 1.1's +38.4 ps, and its registers lie 38.3 ps from their mean
against 33.4 ps, within the 44.6 ps limit. The top's mutant 0 (the mask line word) is caught by
``maskpair``, and so is mutant 94 (a beat register's gate held open), by the drains run since
60c5251. The survivors are top 2, 97 and 100 and tile 11, 19, 94, 95 and 108, read in
`mask_line_1`_; tile 94 falls to the reset check of 458dab8, which this run does not hold
(`gout_reset_1`_).

Project checks of the same run:

==============================================  ===============================================
check                                           result
==============================================  ===============================================
tile budgets, closed and recovered top          every pin within its budget; least headroom
                                                42.4 ps (func, SS), 23.5 ps (func, FF), 58.1 ps
                                                (shift, SS), 23.5 ps (shift, FF), the same on
                                                both tops
tile budgets, bad input                         ``u_tile_7`` ``drain_data`` cut by 319.4 ps, from
                                                490.0 to 170.6 ps, caught
flat timing, closed levels                      setup +15.4 ps at SS, hold +27.7 ps at SS and
                                                +9.7 ps at FF
flat timing, recovered levels                   setup +0.6 ps at SS, hold +29.3 ps at SS and
                                                +9.7 ps at FF
clock report, closed levels                     insertion 271.3 to 408.0 ps and skew 93.4 ps at
                                                SS, skew 52.7 ps at FF; skew inside a tile at
                                                most 11.0 ps
threshold mix, closed                           SLVT 9.2% in the tile, 1.1% at the top
threshold mix, recovered                        RVT 79.0% and 94.7%, SLVT 2.8% and 0.3%; TT
                                                leakage of the cells 23.20 to 10.72 uW (tile)
                                                and 27.66 to 21.13 uW (top)
equivalence, scan shift, reset                  exit 0 at both levels; 10 and 104 chains, every
                                                bit matched; readies high 4 cycles after release
floorplan and routed checks                     0 failures at both levels
==============================================  ===============================================

The top's own cells went from 44,499 to 42,455 with the egress change. The recovered levels keep
+0.6 ps of setup flat (release 1.1: +4.4 ps), since each level's recovery spends its slack down to
5 ps against its own views. The routed top is ``doc/img/bdc_top_goal_routed.png`` and the tile
``doc/img/bdc_tile_routed.png``, both from this run.

Not run
-------

This is not a release: ``signoff run --release`` was not run, and the hand-off made here is not
delivered or described in the integration notes, which still describe release 1.1. The landing
checks that ``make signoff`` leaves out (most bad inputs, the model check, the early checks) are
CI's.

.. _tile_budgets_1: tile_budgets_1.rst
.. _mask_line_1: mask_line_1.rst
.. _gout_reset_1: gout_reset_1.rst
