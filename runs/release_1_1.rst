release_1_1: one clean rebuild at the goal outline, its sign-off and the release bars
=====================================================================================

``make signoff`` ran in a fresh clone of main at 92a67cf, with ``build/`` linked to an empty cache
folder and the locked limits beside the clone, so that the lock check ran too. Layout stages ran
on 4 threads, detailed routing on 8 and each sign-off run on 8. It took 2 h 45 min and passed all
33 steps. The design and flow are those of `signoff_3`_ (03f6d27); the commits since then change only
documents and recorded figures. The RTL is that of the freeze (faf8d76), and the testbench and
model are those of release 1.0.

The rebuild gave the same layouts as `signoff_3`_: the routed netlists, DEF and SPEF files of both levels
and of both recoveries are byte for byte those of the signoff_3 build, and so are the feed points
of the drop check (``signoff/bdc_top.power.toml`` came out unchanged). The picture of the routed
top, ``doc/img/bdc_top_goal_routed.png``, was drawn from that database (since replaced by the top of
`signoff_4`). The run's steps::

    tile_layout            pass      70 s  build/bdc_tile/final.gds: 197 cells, top bdc_tile, dbu 0.00025 um
    tile_views             pass      13 s
    eco_tile               pass     222 s
    top_layout             pass     247 s  build/bdc_top/final.gds: 265 cells, top bdc_top, dbu 0.00025 um
    power_sources          pass       1 s  VSS: 15 straps on M9, 75 feed points
    eco_top                pass     369 s  build/bdc_top/eco/final.gds: 257 cells, top bdc_top, dbu 0.00025 um
    signoff_tile           pass    1692 s  SIGNOFF PASS bdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff_tile_eco       pass    1582 s  SIGNOFF PASS bdc_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    signoff_top            pass    3186 s  SIGNOFF PASS bdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff_top_eco        pass    2858 s  SIGNOFF PASS bdc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    clock_report           pass      29 s  insertion_min_ps 186.1
    flat_timing            pass      13 s  pass bdc_top.flat_hold_ff 7.8 ps, 0 endpoints below zero
    vt_leakage             pass       3 s  pass slvt 2.6% of 44499 cells (limit 28%)
    check_views            pass       1 s  tile view check: 0 failures
    scan_sim_tile          pass       2 s  scan shift: 10 chains of 280 to 282 flops, 346 cycles, every bit matched
    scan_sim_top           pass       5 s  scan shift: 104 chains of 280 to 355 flops, 419 cycles, every bit matched
    reset_sim              pass       1 s  reset: 4 cycles low, control outputs known for 300 cycles after it, readies high 4 cycles after release
    check_floorplan_tile   pass       1 s  floorplan check of bdc_tile: 0 failures
    check_floorplan_top    pass      16 s  floorplan check of bdc_top: 0 failures
    check_routed_tile      pass       0 s  routed check of bdc_tile: 0 failures
    check_routed_top       pass       1 s  routed check of bdc_top: 0 failures
    equivalence_tile       pass       9 s  equivalence of bdc_tile: exit 0
    equivalence_top        pass      15 s  equivalence of bdc_top: exit 0
    eco_timing_tile        pass      19 s  eco timing shift ff: setup 2860.8 ps, hold 8.1 ps, clock mean 91.6 ps, 0 limit violations
    eco_timing_top         pass      35 s  eco timing shift ff: setup 2708.4 ps, hold 9.2 ps, clock mean 221.3 ps, 0 limit violations
    eco_vt_tile            pass       4 s  pass slvt 2.0% of 16834 cells (limit 28%)
    eco_vt_top             pass       5 s  pass slvt 0.3% of 44499 cells (limit 28%)
    flat_timing_eco        pass      14 s  pass bdc_top.flat_hold_ff 8.1 ps, 0 endpoints below zero
    clock_report_eco       pass      30 s  insertion_min_ps 186.1
    check_views_eco        pass       0 s  tile view check: 0 failures
    eco_timing_fault       pass      19 s  eco-timing-fault: the cut period was caught
    handoff                pass      36 s  manifest: 15 files, 440.2 MB, in build/handoff/manifest.sha256
    handoff_sdc_fault      pass       5 s  handoff-sdc-fault: the copy without its reference register was caught
    signoff: 0 of 33 steps failed, logs in build/checks/signoff

Verdicts
--------

``make signoff`` ran each configuration with ``-j 8 --record``::

    SIGNOFF PASS bdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bdc_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bdc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every figure that the four runs recorded equals that of `signoff_3`_, so ``runs/signoff.csv`` came
out unchanged (``record`` reads N/A in a run that records). Only the simulator's run time differs.

Release
-------

After ``make signoff`` the release bars ran in the same clone at 92a67cf, one configuration at a
time, each as ``signoff run signoff/NAME.toml --release -j 14 --out build/release/NAME``::

    SIGNOFF PASS bdc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdc_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bdc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The four runs took 14, 17, 29 and 31 minutes. At a release the record check runs too, and it
passed in all four (18 of 18 items: every recorded figure measured, none missing from
``runs/signoff.csv``, and each within 2% of its row). Every figure of each run equals that of the
same configuration in ``make signoff`` but the simulator's run time. The goal items of the top's
run, from its ``report.json``::

    die_area_um2               pass  61182 (at most 61600)
    bench_survivors_per_cycle  pass  0.893 (at least 0.8)

Nothing is open in any of the four, so the tile, the top and both recoveries are signed off and
released. The two rows of ``signoff/pending`` (``bdc_top.bench_mask_line`` and
``bdc_top.tile_budgets``) name no failing item of these runs: the mutant check passes with the mask
line mutant among its survivors (93.3% of 30 and 85% of 20 control mutants caught at the top), and
the tiles' port budgets are the project's own report, which no sign-off check reads.

Figures
-------

All four runs give the figures of `signoff_3`_.

==========================================  ================  ================  ================  ================
figure                                      bdc_tile          bdc_tile_eco      bdc_top           bdc_top_eco
==========================================  ================  ================  ================  ================
die                                         73.0 x 44.0 um    same              302.9 x 202.0 um  same
die area (goal)                             3,213 (3,600)     same              61,182 (61,600)   same
setup at SS                                 +32.2 ps          +9.8 ps           +38.4 ps          +13.8 ps
hold at FF                                  +7.5 ps           +7.8 ps           +7.1 ps           +7.1 ps
top registers from their mean, SS           n/a               n/a               33.4 ps           33.4 ps
static drop, worse rail                     0.22% (1.52 mV)   0.22%             1.59% (11.1 mV)   1.59%
power in the workload, TT                   6.37 mW           6.24 mW           226.4 mW          225.3 mW
DRC and router violations                   0                 0                 0                 0
==========================================  ================  ================  ================  ================

Hold at FF stays above release_1_0's +6.9 ps (top) and +5.7 ps (tile) in all four.

Project checks of the same run (steps of the summary above):

==============================================  ===============================================
check                                           result
==============================================  ===============================================
flat timing, closed levels                      setup +24.8 ps at SS, hold +23.4 ps at SS and
                                                +7.8 ps at FF
flat timing, recovered levels                   setup +4.4 ps at SS, hold +24.7 ps at SS and
                                                +8.1 ps at FF
clock report, closed levels                     insertion 306.2 to 435.0 ps and skew 81.8 ps at
                                                SS, 186.1 to 259.0 ps and 45.2 ps at FF; skew
                                                inside a tile at most 7.5 ps
recovery timing (``eco-timing``), both modes    top: setup +5.0 ps at SS, hold +9.2 ps at FF;
at SS, TT and FF                                tile: +5.0 ps and +8.1 ps
threshold mix, closed                           SLVT 8.6% in the tile, 2.6% at the top
threshold mix, recovered                        RVT 79.8% and 96.7%, SLVT 2.0% and 0.3%; TT
                                                leakage of the cells 23.62 to 9.70 uW (tile)
                                                and 34.54 to 21.35 uW (top)
equivalence, scan shift, reset                  exit 0 at both levels; 10 and 104 chains, every bit
                                                matched; readies high 4 cycles after release
floorplan and routed checks                     0 failures at both levels; band 21.0 um and room
                                                89.5 um, filled to 41.6%; channels 4.0 um
==============================================  ===============================================

The memories' 2,835.8 uW of leakage rest on their typical-only model. The thresholds and leakage
are detailed in the threshold and leakage notes, and the hand-off in the integration notes.

Hand-off
--------

``make handoff`` wrote 15 files (440.2 MB) and their checksums from the two recovery folders,
and ``handoff-sdc-fault`` refused the constraint copy without its reference register. Fourteen
files have the checksums of the hand-off of 03f6d27 described in the integration notes. The GDS
differs only in the creation dates of its library and structure headers: read record by record with
those dates left out, both streams hold the same 12,131,472 records.

Not run
-------

The landing checks that ``make signoff`` leaves out (the bad inputs of the project's checks, except
the recovery's timing fault and the hand-off's constraint fault, the model check, sign-off's early
checks and the hand-off manifest's fault) belong to CI and were not run in this clone; CI passed
them on the landing of 92a67cf. ``make tile-budgets`` was not run here, and its report of
`signoff_3`_ stands (``bdc_top.tile_budgets`` in ``signoff/pending``). The hand-off's GDS had no DRC
or LVS run of its own: it is the file that the sign-off of ``bdc_top_eco`` read.

.. _signoff_3: signoff_3.rst
