signoff_1: both levels rebuilt from a clean checkout, whole sign-off at each
============================================================================

``make signoff`` ran in a fresh clone of main at faf8d76 (the RTL freeze), with ``build/`` linked
to an empty cache folder, 4 threads a layout stage, 8 for detailed routing and 8 for each sign-off
run. It synthesized, placed, clocked and routed both levels and streamed their GDS, wrote the tile's
views, ran the tile's whole sign-off beside the top's layout, then the top's, and then every check
of the project's own. It took 97 minutes and ended with 16 of 18 steps passed::

    tile_layout            pass      95 s  build/bdc_tile/final.gds: 196 cells, top bdc_tile, dbu 0.00025 um
    tile_views             pass      18 s
    top_layout             pass    1590 s  build/bdc_top/final.gds: 267 cells, top bdc_top, dbu 0.00025 um
    signoff_tile           pass    2004 s  SIGNOFF PASS bdc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    signoff_top            FAIL    3560 s  SIGNOFF FAIL bdc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
    clock_report           pass      55 s  insertion_min_ps 207.6
    flat_timing            FAIL      25 s  pass bdc_top.flat_hold_ff 6.0 ps, 0 endpoints below zero
    vt_leakage             pass       7 s  pass slvt 5.9% of 43069 cells (limit 28%)
    check_views            pass       1 s  tile view check: 0 failures
    scan_sim_tile          pass       4 s  scan shift: 10 chains of 280 to 282 flops, 346 cycles, every bit matched
    scan_sim_top           pass       7 s  scan shift: 104 chains of 280 to 355 flops, 419 cycles, every bit matched
    reset_sim              pass       2 s  reset: 4 cycles low, control outputs known for 300 cycles after it, readies high 4 cycles after release
    check_floorplan_tile   pass       3 s  floorplan check of bdc_tile: 0 failures
    check_floorplan_top    pass      21 s  floorplan check of bdc_top: 0 failures
    check_routed_tile      pass       1 s  routed check of bdc_tile: 0 failures
    check_routed_top       pass       1 s  routed check of bdc_top: 0 failures
    equivalence_tile       pass      15 s  equivalence of bdc_tile: exit 0
    equivalence_top        pass      28 s  equivalence of bdc_top: exit 0

The tile
--------

The tile passed every check that applies to it, as in `tile_signoff_2`_, whose layout inputs it
shares, and the recorded figures came out the same. Setup is +32.6 ps at SS and hold +5.7 ps at FF,
the clock reaches its flops in 149 ps with 17 ps of skew, the drop is 0.28%, and it draws 6.33 mW
in the workload.

The top's drop check
--------------------

The top failed one check::

    FAIL  ir           0 of 2 items passed, 2407 s
            error drop/VDD: power.sources: ['M9', 328.76, 11.24] lies on no wire of VDD
            fail drop/VSS: 4.3409 % (at most 2), 30.4 mV at u_mask.u_bank_3.u_macro (30.104, 154.368)

The feed points come from ``signoff/bdc_top.power.toml``, which ``scripts/power_sources.py`` writes
from the routed DEF. The committed list was written from an earlier layout whose die was 333.72 by
222.48 um, and the die is now 330.48 by 220.32 um, so its points missed the M9 straps. The VSS figure
was taken from that wrong list too. Since 0d1039b, ``make signoff`` writes the list from the routed
DEF before the top's sign-off run. The list of this layout was written so and the top's whole run was
made again in the same clone (``signoff run signoff/bdc_top.toml -j 8 --record``). VDD then passed,
and VSS missed on the right points::

    FAIL  ir           1 of 2 items passed, 1785 s
            fail drop/VSS: 4.5256 % (at most 2), 31.7 mV at u_mask.u_bank_3.u_macro (30.104, 154.368)
            note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 102 points of power.sources

Every other check passed again, with the same figures as the first run, and the run ended::

    SIGNOFF FAIL bdc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, the top's first rows in ``runs/signoff.csv``, were written by ``--record``.

VDD passes on the same grid, and the cause of the VSS miss at the west end of the macro rows was
not looked into in this session. It is listed as ``bdc_top:ir:drop/VSS`` in ``signoff/pending``,
and the top stays open.

Every other check of the top passed in the first run. Among them slack (setup +6.7 ps at SS, hold
+5.5 ps at FF, 49,426 endpoints), clocks (the top's registers within 33.5 ps of their mean arrival,
against 44.6 ps), routing, lvs, equivalence, electrical, bench, coverage (100% lines and branches),
mutants (93.3% of all, 80.0% of control mutants) and levels, which found the tile's PASS on the same
GDS and RTL. The drc check ran the deck on 157 of the die's 782 windows, as it does at this size.

The project's checks
--------------------

Flat timing, with both levels' netlists and SPEFs, found one setup miss::

    FAIL bdc_top.flat_setup_ss -1.9 ps, 1 endpoints below zero, not listed in signoff/pending
    pass bdc_top.flat_hold_ss 14.3 ps, 0 endpoints below zero
    pass bdc_top.flat_setup_ff 212.7 ps, 0 endpoints below zero
    pass bdc_top.flat_hold_ff 6.0 ps, 0 endpoints below zero

The endpoint is the output port ``gout_data[103]``, from ``u_egress.gout_data[103]``. Flat timing
counts the port budgets from the register nearest the mean of all 31,063 clock pins, which is a tile
register here (``u_tile_1/g_lane[8].u_lane.u_add.s2_total[9]``), and the top's sign-off run counts
from the top's own registers, where the same port meets setup. The miss is listed as
``bdc_top.flat_setup_ss`` in ``signoff/pending``. It was not repaired, because the top's layout
would have to be routed and signed off again.

The clock report, flat across both levels:

======  ==============  ===========  ==========  ==========
corner  insertion (ps)  block skew   tile share  tile skew
======  ==============  ===========  ==========  ==========
SS      341.9 to 467.1  75.6 ps      172.6 ps    16.9 ps
FF      207.6 to 282.0  44.6 ps      107.2 ps    12.6 ps
limit   640             120 ps       380 ps      60 ps
======  ==============  ===========  ==========  ==========

Threshold mix and TT leakage: the tile is 56.0% RVT, 33.1% LVT and 10.9% SLVT and leaks 27.9 uW,
and the top's own cells are 80.2% RVT, 13.9% LVT and 5.9% SLVT and leak 57.4 uW, beside 2,835.8 uW
for the 22 memories.

The top
-------

=============================  ===============================
figure                         value
=============================  ===============================
die                            330.48 x 220.32 um
cells (synthesis, placed)      29,042 and 43,069
flops                          8,497
wire                           797,076 um, 164,015 um on M7
router violations              0
flow's own slack               setup +1.9 ps at SS, hold +6.3 ps at FF
sign-off slack                 setup +6.7 ps at SS, hold +5.5 ps at FF
clock latency, skew            412 ps and 53 ps over the top's registers
power in the workload          226.6 mW, 208.7 mW of it in the memories
=============================  ===============================

The landing checks' steps that ``make signoff`` leaves out ran afterwards in the same clone, and all
passed: the model check, the bad inputs of the routed, floorplan, scan, reset, clock, flat timing,
threshold and view checks, the reset simulation of the netlist, and sign-off's early check of each
placed level. The tile's function checks (design, bench, coverage, mutants) passed again with the
bench of 98c85a6, and the top's in `rtl_mask_queue_1`_.

.. _rtl_mask_queue_1: rtl_mask_queue_1.rst

.. _tile_signoff_2: tile_signoff_2.rst
