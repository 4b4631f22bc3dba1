release_1_2: the tile budgets, the new egress and the twelfth bench run, released
=================================================================================

``make signoff`` ran in a fresh clone of main at 7480347, with ``build/`` linked to an empty cache
folder and the locked limits beside the clone, so that the lock check ran too. Layout stages ran
on 4 threads, detailed routing on 8, the tile's sign-off runs on 8 and the top's on 14. It took
1 h 53 min and passed all 36 steps. The design and flow are those of `signoff_4`_ (60c5251) with the
reset check of 458dab8 in every bench run; the RTL differs from 60c5251 only in a comment of the
egress (5527a26). The steps (the tile recovery's last log line, a command, and the build paths of
the two equivalence lines are left out)::

    tile_layout            pass      52 s  build/bdc_tile/final.gds: 188 cells, top bdc_tile, dbu 0.00025 um
    tile_views             pass      11 s  budget view ff: 176 input and 310 output arcs on the budgets, insertion 84.5 ps
    eco_tile               pass     138 s
    top_layout             pass     194 s  build/bdc_top/final.gds: 262 cells, top bdc_top, dbu 0.00025 um
    power_sources          pass       1 s  VSS: 15 straps on M9, 75 feed points
    eco_top                pass     146 s  build/bdc_top/eco/final.gds: 256 cells, top bdc_top, dbu 0.00025 um
    signoff_tile           pass    1327 s  SIGNOFF PASS bdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff_tile_eco       pass    1399 s  SIGNOFF PASS bdc_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    signoff_top            pass    1773 s  SIGNOFF PASS bdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff_top_eco        pass    1767 s  SIGNOFF PASS bdc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    clock_report           pass      39 s  insertion_min_ps 165.0
    flat_timing            pass      16 s  pass bdc_top.flat_hold_ff 9.7 ps, 0 endpoints below zero
    vt_leakage             pass       5 s  pass slvt 1.1% of 42455 cells (limit 28%)
    check_views            pass       1 s  tile view check: 0 failures
    tile_budgets           pass      16 s  tile budgets shift ff: 0 of 73 tile ports outside their budget, least headroom 23.5 ps at u_tile_3 drain_data*
    scan_sim_tile          pass       2 s  scan shift: 10 chains of 280 to 282 flops, 346 cycles, every bit matched
    scan_sim_top           pass       6 s  scan shift: 104 chains of 280 to 355 flops, 419 cycles, every bit matched
    reset_sim              pass       0 s  reset: 4 cycles low, control outputs known for 300 cycles after it, readies high 4 cycles after release
    check_floorplan_tile   pass       2 s  floorplan check of bdc_tile: 0 failures
    check_floorplan_top    pass      17 s  floorplan check of bdc_top: 0 failures
    check_routed_tile      pass       0 s  routed check of bdc_tile: 0 failures
    check_routed_top       pass       1 s  routed check of bdc_top: 0 failures
    equivalence_tile       pass      11 s  equivalence of bdc_tile: exit 0
    equivalence_top        pass      15 s  equivalence of bdc_top: exit 0
    eco_timing_tile        pass      19 s  eco timing shift ff: setup 2633.1 ps, hold 9.7 ps, clock mean 89.4 ps, 0 limit violations
    eco_timing_top         pass      38 s  eco timing shift ff: setup 2712.4 ps, hold 13.1 ps, clock mean 195.5 ps, 0 limit violations
    eco_vt_tile            pass       3 s  pass slvt 2.8% of 16719 cells (limit 28%)
    eco_vt_top             pass       5 s  pass slvt 0.3% of 42455 cells (limit 28%)
    flat_timing_eco        pass      12 s  pass bdc_top.flat_hold_ff 9.7 ps, 0 endpoints below zero
    clock_report_eco       pass      29 s  insertion_min_ps 165.0
    check_views_eco        pass       0 s  tile view check: 0 failures
    tile_budgets_eco       pass      12 s  tile budgets shift ff: 0 of 73 tile ports outside their budget, least headroom 23.5 ps at u_tile_3 drain_data*
    eco_timing_fault       pass      18 s  eco-timing-fault: the cut period was caught
    tile_budgets_fault     pass      15 s  tile-budgets-fault: the cut budget was caught
    handoff                pass      37 s  manifest: 15 files, 438.9 MB, in build/handoff/manifest.sha256
    handoff_sdc_fault      pass       5 s  handoff-sdc-fault: the copy without its reference register was caught
    signoff: 0 of 36 steps failed, logs in build/checks/signoff

The rebuild gave the layouts of `signoff_4`_: the routed netlists and DEF files of both levels and of
both recoveries are byte for byte those of the signoff_4 build, and so are the flat clock reports,
the recovery summaries and the tile budget reports. ``runs/signoff.csv`` came out unchanged, since
every figure that the four runs recorded equals signoff_4's; the one figure that moved, the tile's
control mutants (18 of 20 caught, was 17), is not among the recorded ones, and the simulator's run
time is not either. The feed points of the drop check came out unchanged.

Verdicts
--------

``make signoff`` ran each configuration with ``--record``::

    SIGNOFF PASS bdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bdc_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bdc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release
-------

After ``make signoff`` the release bars ran in the same clone at 7480347, one configuration at a
time, each as ``signoff run signoff/NAME.toml --release -j 14 --out build/release/NAME``::

    SIGNOFF PASS bdc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdc_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bdc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The four runs took 15, 16, 30 and 31 minutes. At a release the record check runs too, and it
passed in all four (18 of 18 items: every recorded figure measured, none missing from
``runs/signoff.csv``, and each within 2% of its row). Every figure of each run's ``report.json``
equals that of the same configuration in ``make signoff`` but the simulator's run time. The goal
items of the top's run::

    die_area_um2               pass  61182 (at most 61600)
    bench_survivors_per_cycle  pass  0.893 (at least 0.8)

Nothing is open in any of the four, and ``signoff/pending`` is empty, so the tile, the top and both
recoveries are signed off and released.

Figures
-------

==========================================  ================  ================  ================  ================
figure                                      bdc_tile          bdc_tile_eco      bdc_top           bdc_top_eco
==========================================  ================  ================  ================  ================
verdict under the release bars              SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
die                                         73.0 x 44.0 um    same              302.9 x 202.0 um  same
die area (goal)                             3,213 (3,600)     same              61,182 (61,600)   same
setup at SS                                 +30.1 ps          +10.0 ps          +30.4 ps          +11.5 ps
hold at FF                                  +9.3 ps           +9.3 ps           +11.7 ps          +11.7 ps
top registers from their mean, SS           n/a               n/a               38.3 ps           38.3 ps
static drop, worse rail                     0.20% (1.39 mV)   0.20%             1.59% (11.1 mV)   1.59%
power in the workload, TT                   6.22 mW           6.12 mW           225.7 mW          224.9 mW
mutants caught, all and control             28/30, 18/20      28/30, 18/20      29/30, 18/20      29/30, 18/20
line and branch coverage                    100%              100%              100%              100%
issue rate, survivors a cycle               0.893             0.893             0.893             0.893
DRC and router violations                   0                 0                 0                 0
==========================================  ================  ================  ================  ================

Hold at FF is above release 1.1's (+7.5 ps in the tile, +7.1 ps at the top) in all four, as the
issue's third part asks. The tile's mutant 94 now falls to the reset check of 458dab8 (tile control
mutants 18 of 20, 17 in signoff_4). The survivors are top 2, 97 and 100 and tile 11, 19, 95 and 108,
each read in `mask_line_1`_.

Project checks of the same run (steps of the summary above):

==============================================  ===============================================
check                                           result
==============================================  ===============================================
tile budgets, closed and recovered top          every pin within its budget; least headroom
                                                42.4 ps (func, SS), 23.5 ps (func, FF), 58.1 ps
                                                (shift, SS), 23.5 ps (shift, FF), the same on
                                                both tops
tile budgets, bad input                         ``u_tile_7`` ``drain_data`` cut by 319.4 ps, from
                                                490.0 to 170.6 ps: 8 of 81 ports outside, caught
flat timing, closed levels                      setup +15.4 ps at SS, hold +27.7 ps at SS and
                                                +9.7 ps at FF
flat timing, recovered levels                   setup +0.6 ps at SS, hold +29.3 ps at SS and
                                                +9.7 ps at FF
clock report, closed and recovered levels       insertion 271.3 to 408.0 ps and skew 93.4 ps at
                                                SS, 165.0 to 243.5 ps and 52.7 ps at FF; skew
                                                inside a tile at most 11.0 ps
recovery timing (``eco-timing``), both modes    top: setup +5.1 ps at SS, hold +13.1 ps at FF;
at SS, TT and FF                                tile: +5.0 ps and +9.7 ps
threshold mix, closed                           SLVT 9.2% in the tile, 1.1% at the top
threshold mix, recovered                        RVT 79.0% and 94.7%, SLVT 2.8% and 0.3%; TT
                                                leakage of the cells 23.20 to 10.72 uW (tile)
                                                and 27.66 to 21.13 uW (top)
equivalence, scan shift, reset                  exit 0 at both levels; 10 and 104 chains, every
                                                bit matched; readies high 4 cycles after release
floorplan and routed checks                     0 failures at both levels; tile 79.8% placed;
                                                band 21.0 um and room 89.5 um, filled to 40.7%;
                                                channels 4.0 um
==============================================  ===============================================

The memories' 2,835.8 uW of leakage rest on their typical-only model. The thresholds and leakage
are detailed in the threshold and leakage notes, and the hand-off in the integration notes.

Hand-off
--------

``make handoff`` wrote 15 files (438.9 MB) and their checksums from the two recovery folders, and
``handoff-sdc-fault`` refused the constraint copy without its reference register. The hand-off's
``bdc_top.gds`` is the file that the sign-off of ``bdc_top_eco`` read (same SHA-256). Fourteen files
have the checksums of the hand-off made in signoff_4; the GDS differs only in the creation dates of
its library and structure headers: read record by record with those dates left out, both streams
hold the same 12,025,381 records. The integration notes and the threshold and leakage notes are
brought to this run.

Pictures
--------

``make readme-picture`` drew the routed top and tile from this build. Both pictures match those
committed from signoff_4 pixel for pixel (ImageMagick ``compare -metric AE``: 0 pixels differ), and
differ only in the dates that the PNG files carry, so ``doc/img/bdc_top_goal_routed.png`` and
``doc/img/bdc_tile_routed.png`` were left as committed. At 7480347 the rule still wrote the top's
picture under release 1.0's name, ``bdc_top_routed.png``; 7784b31 gives it the goal picture's
name.

Not run
-------

The landing checks that ``make signoff`` leaves out (the bad inputs of the project's checks, except
the recovery's timing fault, the tile budget fault and the hand-off's constraint fault, the model
check, sign-off's early checks and the hand-off manifest's fault) belong to CI and were not run in
this clone; CI passed them on the landing of 7480347. The hand-off's GDS had no DRC or LVS run of
its own: it is the file that the sign-off of ``bdc_top_eco`` read.

.. _signoff_4: signoff_4.rst
.. _mask_line_1: mask_line_1.rst
