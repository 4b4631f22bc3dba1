signoff_5: the mended front end, signed off
===========================================

``make signoff`` ran in a fresh clone of main at fae631a, with ``build/`` linked to an empty cache
folder and the locked limits beside the clone. Layout stages ran on 4 threads, detailed routing on
8, the tile's sign-off runs on 8 and the top's on 14. It took 1 h 27 min and passed all 41 steps.
The design is that of `pointer_pair_1`_: the front end holds the mask port until every pointer write
requested has loaded and takes the reset pin into both readies (daae180), and the bench has the
tests of both faults and of a mask word lost in cycle *r* (6416cea, fae631a). Five steps are new
since `signoff_4`_: the chain trace and shift simulation of the routed netlists (``scan_sim_tile_final``,
``scan_sim_top_final``) and of the recovered ones (``scan_sim_tile_eco``, ``scan_sim_top_eco``), and
the bad input of the recovered netlist's RVT floor (``eco_vt_rvt_fault``), all of 48c2bf4. The
steps::

    tile_layout            pass      40 s  build/bdc_tile/final.gds: 188 cells, top bdc_tile, dbu 0.00025 um
    tile_views             pass       9 s  budget view ff: 176 input and 310 output arcs on the budgets, insertion 84.5 ps
    eco_tile               pass     119 s
    top_layout             pass     131 s  build/bdc_top/final.gds: 253 cells, top bdc_top, dbu 0.00025 um
    power_sources          pass       1 s  VSS: 15 straps on M9, 75 feed points
    eco_top                pass     123 s  build/bdc_top/eco/final.gds: 253 cells, top bdc_top, dbu 0.00025 um
    signoff_tile           pass    1092 s  SIGNOFF PASS bdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff_tile_eco       pass    1087 s  SIGNOFF PASS bdc_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    signoff_top            pass    1302 s  SIGNOFF PASS bdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff_top_eco        pass    1325 s  SIGNOFF PASS bdc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    clock_report           pass      25 s  insertion_min_ps 200.8
    flat_timing            pass      10 s  pass bdc_top.flat_hold_ff 9.7 ps, 0 endpoints below zero
    vt_leakage             pass       2 s  pass slvt 1.5% of 39979 cells (limit 28%)
    check_views            pass       1 s  tile view check: 0 failures
    tile_budgets           pass       8 s  tile budgets shift ff: 0 of 73 tile ports outside their budget, least headroom 26.5 ps at u_tile_2 drain_data*
    scan_sim_tile          pass       2 s  scan shift: 10 chains of 280 to 282 flops, 346 cycles, every bit matched
    scan_sim_top           pass       5 s  scan shift: 104 chains of 280 to 355 flops, 419 cycles, every bit matched
    scan_sim_tile_final    pass       1 s  scan shift: 10 chains of 280 to 282 flops, 346 cycles, every bit matched
    scan_sim_top_final     pass       5 s  scan shift: 104 chains of 280 to 355 flops, 419 cycles, every bit matched
    reset_sim              pass       1 s  reset: 4 cycles low, control outputs known for 300 cycles after it, readies high 4 cycles after release
    check_floorplan_tile   pass       2 s  floorplan check of bdc_tile: 0 failures
    check_floorplan_top    pass      13 s  floorplan check of bdc_top: 0 failures
    check_routed_tile      pass       1 s  routed check of bdc_tile: 0 failures
    check_routed_top       pass       0 s  routed check of bdc_top: 0 failures
    equivalence_tile       pass       7 s  equivalence of bdc_tile: exit 0
    equivalence_top        pass      10 s  equivalence of bdc_top: exit 0
    eco_timing_tile        pass      14 s  eco timing shift ff: setup 2633.1 ps, hold 9.7 ps, clock mean 89.4 ps, 0 limit violations
    eco_timing_top         pass      28 s  eco timing shift ff: setup 2666.3 ps, hold 11.1 ps, clock mean 227.4 ps, 0 limit violations
    eco_vt_tile            pass       3 s  pass rvt 79.0% of 16719 cells (floor 35%)
    eco_vt_top             pass       5 s  pass rvt 95.6% of 39979 cells (floor 35%)
    flat_timing_eco        pass      11 s  pass bdc_top.flat_hold_ff 9.7 ps, 0 endpoints below zero
    clock_report_eco       pass      25 s  insertion_min_ps 200.8
    check_views_eco        pass       0 s  tile view check: 0 failures
    tile_budgets_eco       pass      11 s  tile budgets shift ff: 0 of 73 tile ports outside their budget, least headroom 26.5 ps at u_tile_2 drain_data*
    scan_sim_tile_eco      pass       2 s  scan shift: 10 chains of 280 to 282 flops, 346 cycles, every bit matched
    scan_sim_top_eco       pass       5 s  scan shift: 104 chains of 280 to 355 flops, 419 cycles, every bit matched
    eco_timing_fault       pass      16 s  eco-timing-fault: the cut period was caught
    eco_vt_rvt_fault       pass       1 s  eco-vt-rvt-fault: the netlist under the RVT floor was caught
    tile_budgets_fault     pass      14 s  tile-budgets-fault: the cut budget was caught
    handoff                pass      33 s  manifest: 15 files, 424.4 MB, in build/handoff/manifest.sha256
    handoff_sdc_fault      pass       4 s  handoff-sdc-fault: the copy without its reference register was caught
    signoff: 0 of 41 steps failed, logs in build/checks/signoff

The four runs recorded their figures in ``runs/signoff.csv``, which this run rewrote; the tile's
rows came out unchanged. The feed points of the drop check came out unchanged. The tile's layout,
netlists and recovery are byte for byte those of a build of daae180 made before this run, and so
are the top's final and recovered DEF.

Figures
-------

==========================================  ================  ================  ================  ================
figure                                      bdc_tile          bdc_tile_eco      bdc_top           bdc_top_eco
==========================================  ================  ================  ================  ================
verdict                                     SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
die area (goal)                             3,213 (3,600)     same              61,182 (61,600)   same
setup at SS                                 +30.1 ps          +10.0 ps          +65.9 ps          +13.1 ps
hold at FF                                  +9.3 ps           +9.3 ps           +10.5 ps          +11.1 ps
top registers from their mean, SS           n/a               n/a               31.3 ps           31.3 ps
static drop, worse rail                     0.20% (1.39 mV)   0.20%             1.58% (11.1 mV)   1.58%
power in the workload, TT                   6.22 mW           6.12 mW           224.7 mW          223.8 mW
mutants caught, all and control             28/30, 18/20      28/30, 18/20      29/30, 20/20      29/30, 20/20
line and branch coverage                    100%              100%              100%, 543 and     100%
                                                                                209
DRC and router violations                   0                 0                 0                 0
==========================================  ================  ================  ================  ================

The tile's figures are those of `signoff_4`_ and `release_1_2`_. The top's closed setup reads
+65.9 ps against +30.4 ps, and its hold at FF +10.5 ps against +11.7 ps; its registers lie 31.3 ps
from their mean against 38.3 ps, within the 44.6 ps limit. The top's own cells went from 42,455 to
39,979 and its synthesis from 27,973 to 27,736 cells, with the same floorplan and scripts. The
top's mutant 111 (a bank write compare stuck at 1 in ``bdc_mask``), which survived the sign-off of a
build of 48c2bf4, is caught by the reset run's lost-word trials (`pointer_pair_1`_). The survivors
are top 2, proved equivalent before, and tile 11, 19, 95 and 108, read in `mask_line_1`_. The
sign-off sets aside top 97, 100 and 107 and tile 99 by its own rule, without proof; top 107 is newly
drawn and was not read.

Project checks of the same run:

==============================================  ===============================================
check                                           result
==============================================  ===============================================
tile budgets, closed and recovered top          every pin within its budget; least headroom
                                                83.1 ps (func, SS; 83.0 ps recovered), 26.5 ps
                                                (func, FF), 55.7 ps (shift, SS), 26.5 ps
                                                (shift, FF)
tile budgets, bad input                         ``u_tile_0`` ``drain_valid`` cut by 307.0 ps, from
                                                405.0 to 98.0 ps, caught
flat timing, closed levels                      setup +23.7 ps at SS, hold +26.8 ps at SS and
                                                +9.7 ps at FF
flat timing, recovered levels                   setup +0.6 ps at SS, hold +29.3 ps at SS and
                                                +9.7 ps at FF
clock report, closed and recovered levels       insertion 321.8 to 440.6 ps and skew 69.8 ps at
                                                SS, 200.8 to 268.1 ps and 38.1 ps at FF; skew
                                                inside a tile at most 11.0 ps
threshold mix, closed                           SLVT 9.2% in the tile, 1.5% at the top
threshold mix, recovered                        RVT 79.0% and 95.6% (floor 35%), SLVT 2.8% and
                                                0.4%; TT leakage of the cells 23.20 to 10.72 uW
                                                (tile) and 28.53 to 20.80 uW (top)
RVT floor, bad input                            the recovered tile with every RVT cell at LVT:
                                                0.0% of 16,719 cells, caught
scan chains                                     10 chains of 280 to 282 flops in the tile and 104
                                                of 280 to 355 at the top, traced and shifted with
                                                every bit matched in the placed, routed and
                                                recovered netlists of both levels
equivalence, reset                              exit 0 at both levels; readies high 4 cycles
                                                after release
floorplan and routed checks                     0 failures at both levels
hand-off                                        15 files, 424.4 MB; both constraint copies count
                                                from ``u_egress.beats_left[2]$_DFFE_PP_``
==============================================  ===============================================

The routed top is ``doc/img/bdc_top_goal_routed.png`` and the tile ``doc/img/bdc_tile_routed.png``,
both drawn from this run's final databases by ``make readme-picture``.

Not run
-------

This is not a release: ``signoff run --release`` was not run. The landing checks that ``make
signoff`` leaves out (most bad inputs, the model check, the early checks) are CI's.

.. _pointer_pair_1: pointer_pair_1.rst
.. _signoff_4: signoff_4.rst
.. _release_1_2: release_1_2.rst
.. _mask_line_1: mask_line_1.rst
