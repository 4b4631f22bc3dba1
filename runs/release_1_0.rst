release_1_0: one clean rebuild of every level, its leakage recovery, sign-off and hand-off
==========================================================================================

``make signoff`` ran in a fresh clone of main at 608853c, with ``build/`` linked to an empty cache
folder and the locked limits beside the clone, so that the lock check ran too. Layout stages ran
on 4 threads, detailed routing on 8 and each sign-off run on 8. It took 2 h 56 min and passed
all 32 steps. Three changes since `signoff_2`_ and `eco_1`_ reach the result:

- the top's hold is repaired to 8 ps on extracted wires instead of 6 (1ce2fa8), after signoff_2
  read hold at FF 0.2 ps under the +5.5 ps of signoff_1;
- the hand-off's GDS is the file that the sign-off of ``bdc_top_eco`` read, instead of a second
  stream of the same database (5064533);
- the hand-off's constraints name the register that the port budgets count from, so that they
  read without the sign-off command's helper, and a second session must read the same slacks
  from them (608853c).

The RTL is that of the freeze (faf8d76). The run's steps::

    tile_layout            pass      59 s  build/bdc_tile/final.gds: 196 cells, top bdc_tile, dbu 0.00025 um
    tile_views             pass      14 s
    eco_tile               pass     239 s
    top_layout             pass     646 s  build/bdc_top/final.gds: 286 cells, top bdc_top, dbu 0.00025 um
    power_sources          pass       1 s  VSS: 17 straps on M9, 102 feed points
    eco_top                pass     356 s  build/bdc_top/eco/final.gds: 292 cells, top bdc_top, dbu 0.00025 um
    signoff_tile           pass    1711 s  SIGNOFF PASS bdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff_tile_eco       pass    1834 s  SIGNOFF PASS bdc_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    signoff_top            pass    3174 s  SIGNOFF OPEN bdc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    signoff_top_eco        pass    3210 s  SIGNOFF OPEN bdc_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
    clock_report           pass      44 s  insertion_min_ps 209.0
    flat_timing            pass      16 s  pass bdc_top.flat_hold_ff 6.0 ps, 0 endpoints below zero
    vt_leakage             pass       4 s  pass slvt 5.1% of 42942 cells (limit 28%)
    check_views            pass       1 s  tile view check: 0 failures
    scan_sim_tile          pass       3 s  scan shift: 10 chains of 280 to 282 flops, 346 cycles, every bit matched
    scan_sim_top           pass       7 s  scan shift: 104 chains of 280 to 355 flops, 419 cycles, every bit matched
    reset_sim              pass       1 s  reset: 4 cycles low, control outputs known for 300 cycles after it, readies high 4 cycles after release
    check_floorplan_tile   pass       3 s  floorplan check of bdc_tile: 0 failures
    check_floorplan_top    pass      15 s  floorplan check of bdc_top: 0 failures
    check_routed_tile      pass       0 s  routed check of bdc_tile: 0 failures
    check_routed_top       pass       1 s  routed check of bdc_top: 0 failures
    equivalence_tile       pass      13 s  equivalence of bdc_tile: exit 0
    equivalence_top        pass      20 s  equivalence of bdc_top: exit 0
    eco_timing_tile        pass      24 s  eco timing shift ff: setup 2855.5 ps, hold 6.0 ps, clock mean 86.4 ps, 0 limit violations
    eco_timing_top         pass      52 s  eco timing shift ff: setup 2612.8 ps, hold 8.2 ps, clock mean 237.5 ps, 0 limit violations
    eco_vt_tile            pass       5 s  pass slvt 2.8% of 16762 cells (limit 28%)
    eco_vt_top             pass       7 s  pass slvt 0.6% of 42942 cells (limit 28%)
    flat_timing_eco        pass      18 s  pass bdc_top.flat_hold_ff 6.0 ps, 0 endpoints below zero
    clock_report_eco       pass      40 s  insertion_min_ps 209.0
    check_views_eco        pass       1 s  tile view check: 0 failures
    handoff                pass      55 s  manifest: 15 files, 502.0 MB, in build/handoff/manifest.sha256
    handoff_sdc_fault      pass       6 s  handoff-sdc-fault: the copy without its reference register was caught
    signoff: 0 of 32 steps failed, logs in build/checks/signoff

A fault in the recovery's timing check
--------------------------------------

``eco_timing_top`` passed although one of its rows missed::

    eco timing func ss: setup -4.4 ps, hold 24.3 ps, clock mean 405.8 ps, 0 limit violations

The target kept each session's status in the loop's own variable, so the passing rows after it
cleared the miss, and the same had happened in `eco_1`_ (-6.7 ps). The miss itself came from the
check, not the layout: the session read the constraints before the wires, and the constraints pick
the register that the port budgets count from as they are read, so it took a late one (452.8 ps
against the mean of 405.8 ps at SS), and the input paths from ``gin_data`` lost 47 ps of budget.
Sign-off of ``bdc_top_eco`` read +8.7 ps on the same database. f77a161 keeps each session's status
apart, reads the wires first, and adds a fault: the functional period cut to 700 ps ahead of the
passing shift rows. In the same clone, brought to f77a161, the recovery's timing of both levels
and the fault then ran again (``make LEVEL=bdc_tile eco-timing``, ``make LEVEL=bdc_top eco-timing``,
``make LEVEL=bdc_tile eco-timing-fault``); no database changed. The ECO rows now read:

=========  =====  ========  =======  ========  =======  ========  =======
level      mode   setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
=========  =====  ========  =======  ========  =======  ========  =======
bdc_tile   func   +5.0      +24.1    +203.0    +15.8    +281.4    +6.0
bdc_tile   shift  +2726.0   +24.1    +2808.6   +15.8    +2854.3   +6.0
bdc_top    func   +5.0      +24.3    +132.8    +17.2    +193.0    +8.2
bdc_top    shift  +2236.2   +24.3    +2480.7   +17.2    +2613.8   +8.2
=========  =====  ========  =======  ========  =======  ========  =======

and the fault failed the target as it should::

    eco timing func ss: setup -187.8 ps, hold 24.1 ps, clock mean 149.5 ps, 0 limit violations
    ...
    eco timing shift ff: setup 2854.3 ps, hold 6.0 ps, clock mean 86.4 ps, 0 limit violations
    eco-timing-fault: the cut period was caught

Verdicts
--------

The tile and its recovery are signed off::

    SIGNOFF PASS bdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bdc_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The top and its recovery pass every check but the die-area goal, which stands on the pending
list, so neither is signed off::

    PASS  slack        36 of 36 items passed, 780 s
    PASS  ir           2 of 2 items passed, 1958 s
    PASS  clocks       10 of 10 items passed, 2107 s
    PASS  mutants      2 of 2 items passed, 2956 s
    PASS  drc          3 of 3 items passed, 3161 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 72811 (at most 61600) [open: ...]
    SIGNOFF OPEN bdc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN bdc_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Timing
------

Worst slack of the sign-off runs in ps, in functional mode. Both modes read the same hold, and
shift setup is over 2.2 ns at every corner.

============  ========  =======  ========  =======  ========  =======
run           setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
============  ========  =======  ========  =======  ========  =======
bdc_tile      +32.6     +21.2    +240.0    +13.8    +302.3    +5.7
bdc_tile_eco  +8.8      +23.9    +205.8    +15.6    +283.4    +5.8
bdc_top       +37.4     +16.5    +141.4    +13.3    +198.2    +6.9
bdc_top_eco   +8.7      +25.4    +129.2    +16.5    +191.6    +6.9
============  ========  =======  ========  =======  ========  =======

The 8 ps hold repair on extracted wires raised the top's hold at FF from +5.3 ps (signoff_2) to
+6.9 ps, now over signoff_1's +5.5 ps. The router's repair rounds also kept more setup: the flow
read +39.5 ps at SS after routing, against +0.2 ps in signoff_2, and sign-off +37.4 ps against
+6.7 ps. The top's worst hold path at FF is again a scan path in the egress, skid to beat.

Flat timing of the top with its eight tiles, functional mode, in ps:

============  ============  ========  =======  ========  =======
top           tile          setup SS  hold SS  setup FF  hold FF
============  ============  ========  =======  ========  =======
closed        closed        +25.5     +17.2    +206.4    +6.0
ECO           ECO           +2.2      +24.1    +194.8    +6.0
============  ============  ========  =======  ========  =======

Both worst setup paths lie inside a tile, from a lane's ``product_exponent`` to the adder's
``s1_small[0]`` (``u_tile_7`` closed, ``u_tile_5`` recovered).

Clock, drop, thresholds
-----------------------

=====================================  ======================  ======================  ==========
figure                                 bdc_top                 bdc_top_eco             limit
=====================================  ======================  ======================  ==========
flat insertion at SS                   340.8 to 470.7 ps       340.8 to 470.7 ps       640 ps
flat skew across the block, SS / FF    79.8 / 35.6 ps          79.8 / 35.6 ps          120 ps
tile's share of insertion, SS          at most 176.7 ps        at most 176.7 ps        380 ps
skew inside a tile, SS                 16.9 ps                 16.9 ps                 60 ps
top registers from their mean, SS      37.3 ps                 37.3 ps                 44.6 ps
static drop VDD / VSS                  1.36% / 1.66%           1.36% / 1.66%           2%
cells RVT / LVT / SLVT                 82.3 / 12.6 / 5.1%      92.8 / 6.5 / 0.6%       SLVT 28%
leakage of the top's own cells, TT     54.62 uW                26.03 uW                n/a
power in the workload, TT              226.7 mW                225.4 mW                n/a
=====================================  ======================  ======================  ==========

The tile's drop is 0.28% (1.94 mV, 1.93 mV recovered) against 1%, and its cells go from 56.0% to
77.4% RVT and from 27.91 to 11.35 uW at TT. The memories' 2,835.8 uW of leakage rests on their
typical-only model. The thresholds and leakage are detailed in the threshold and leakage notes.

Hand-off
--------

``make handoff`` wrote 15 files (502.0 MB) and their checksums from the two recovery folders. The
models carry 412.8 to 484.8 ps of ``max_clock_tree_path`` at SS and the tile's recovered views
150.4 to 221.3 ps, under their caps of 640 and 380 ps. Both constraint copies count the budgets
from ``u_egress.g_beat[1].data[9]$_DFFE_PP_/CLK`` and read alone the slacks of the project's
constraints (setup and hold at SS and FF: +5.03, +24.27, +194.05, +8.23 ps in functional mode).

Mutants that survived
---------------------

Both levels pass the mutant check (93.3% of 30, 85.0% of 20 control mutants), and ten mutants of
the default draw survive. Reading each against the RTL:

======  ======================================================  ===============================
level   mutant                                                  reading
======  ======================================================  ===============================
tile    ``diff_ap[8]`` at 0 in the product's sticky bits        equivalent: a product 256 or
        (``bdc_fp32_add.sv`` line 65)                           more binades down rounds to the
                                                                accumulator either way
tile    ``in_slot[0]`` inverted (``bdc_tile.sv`` line 48)       equivalent at the ports: it
                                                                swaps slots for accumulation
                                                                and drain alike
tile    ``!rst_q`` at 0 in the drain gate's enable              not seen at the ports: drain
                                                                data is loaded before it is
                                                                valid
tile    ``in_op == OP_ACCUMULATE`` at 1 in the product          power only: the product
        gate's enable (two mutants)                             registers also load on drains,
                                                                which never read them
top     ``candidate_slot[w] == 1`` at 0 in the match of         a gap in the bench: a mask
        ``u_mask.g_line[1].g_word[2]``                          word applied to that cached
                                                                line is lost, and no test
                                                                reads it back
top     the constant of ``diff_pa > i + 3`` one lower           equivalent: the extra bit is
        (``bdc_fp32_add.sv`` line 62)                           the sticky position itself
top     egress beat 3's gate enable at 1                        power only
top     ``select_valid`` at 1 for the issue registers           equivalent: they are read only
                                                                with ``issue_valid``
top     weight gate of feed column 0 open on drains             power only
======  ======================================================  ===============================

These readings are reasoning, not proofs. The visibility test applies one mask word at a time to
a cached line in every slot and word, so the case that the mask line mutant shows untested is most
likely the second of two words applied in one cycle; that was reasoned, not traced. The mutant needs
a better test and has none yet, and stands in the pending list (``bdc_top.bench_mask_line``).

Release
-------

After ``make signoff`` and the timing check's rerun, the release bars ran in the same clone at
f77a161, one configuration at a time, each as
``signoff run signoff/NAME.toml --release -j 14 --out build/release/NAME``::

    SIGNOFF PASS bdc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bdc_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bdc_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bdc_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The four runs took 20, 34, 19 and 37 minutes. At a release the record check runs too, and passed
in all four (every recorded figure within 2% of ``runs/signoff.csv``, as ``make signoff`` had
written it). An open item fails a release, so the die-area goal, which stands open under a normal
run, fails both of the top's. Every other check of the top and of its recovery passed, with the
slacks of ``make signoff`` (setup +37.4 and +8.7 ps at SS, hold +6.9 ps at FF in both). The tile
and its recovery pass the release bars; the top and its recovery do not, so the block is released
as not signed off at the top.

Not run
-------

The landing checks that ``make signoff`` leaves out (the bad inputs of the project's checks, except
the recovery's timing fault and the hand-off's constraint fault, the model check, sign-off's early
checks and the hand-off manifest's fault) belong to CI and were not run in this clone; the last CI
run seen, on the landing of 2b5d862, passed them. The hand-off's GDS had no DRC or LVS run of its
own: it is the file that the sign-off of ``bdc_top_eco`` read (drc and lvs passed there). The
recovery's timing steps of the summary above are those of 608853c; their rows in the table of the
timing check's fault are those of f77a161.

.. _signoff_2: signoff_2.rst
.. _eco_1: eco_1.rst
