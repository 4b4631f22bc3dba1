# Runner-BDC

Runner-BDC is the backward delta core of one compute core of a wafer-scale training processor. It takes
gradient wavelets from the core's router, drops the deltas whose output neuron was inactive in the
forward pass, multiplies each surviving BF16 delta by one row of the transposed weight block, and adds
the products into FP32 accumulators for each input neuron and sample slot. An end-of-sample wavelet
returns the slot's sums to the router as BF16. The block is hardened in ASAP7 for 1.12 GHz at the slow
corner, as eight identical tiles (`bdc_tile`, nine lanes each) under a top (`bdc_top`) with 22 SRAM
macros.

![The routed top: two macro rows at the north edge, the logic band below them, and the two rows of tiles](doc/img/bdc_top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), and the review of the plan [doc/design_review.rst](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/runs.rst).

Targets of the specification against the latest measured results. `signoff_2` is `make signoff`
at c581f21 from a clean clone, and the picture above is its routed top.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C) | 892.8 ps | tile: setup +32.6 ps at SS, hold +5.7 ps at FF; top: setup +6.7 ps at SS, hold +5.3 ps at FF (sign-off, both modes); flat across the levels: setup +0.5 ps at SS, hold +20.6 ps at SS and +6.0 ps at FF | signoff_2, c581f21 |
| Sustained issue rate | at least 0.8 survivors a cycle | 0.893 | signoff_2, bench check at both levels |
| Wavelet to accumulator | at most 18 cycles | 12 on a hit, 13 after a miss, 16 for an opening pair | testbench `test=latency` |
| Cells | tile about 38,000, top about 32,000 | tile 15,064 at nine lanes (`LANES` at the top of its range), top 29,042 | signoff_2, c581f21 |
| Insertion delay and skew in a tile | 380 ps, 60 ps | 149 ps, 17 ps | signoff_2, c581f21 |
| Insertion delay and skew across the block | 640 ps, 120 ps | 471.1 ps, 80.2 ps at SS (35.8 ps at FF), flat on the routed levels | signoff_2, c581f21 |
| Top registers against their mean arrival | 44.6 ps (5% of the period) | 37.7 ps | signoff_2, c581f21 |
| Static drop per rail | 3% (1% tile, 2% top) | tile 0.28%; top VDD 1.36%, VSS 1.66% | signoff_2, c581f21 |
| Outline | 1.5:1, tiles in two rows of four, channels at most 12 um; goal 61,600 um2 (top), 3,600 um2 (tile) | top 330.5 x 220.3 um (72,811 um2, goal missed, listed), 6 um channels; tile 3,568 um2 | signoff_2, c581f21 |
| Utilization | 70% in the tiles, 63% for the top | tiles 70% at the floorplan; the top's own cells fill 20.0% of the die's free area and 54.0% of the band (floorplan check ranges 15 to 70% and 40 to 75%) | signoff_2, c581f21 |
| Scan chains | at most 500 flops | 282 in a tile, 355 at the top | signoff_2, c581f21 |
| SLVT at closure | at most 28% a level | tile 10.9%, top 5.1% | signoff_2, c581f21 |
| Leakage ECO | at least 35% RVT, at most 28% SLVT, timing met, TT leakage before and after | tile 77.4% RVT, 2.8% SLVT, 27.9 to 11.4 uW; top's cells 93.8% RVT, 0.8% SLVT, 55.0 to 26.9 uW; memories 2,836 uW (typical-only model); setup +8.8 and +5.5 ps at SS, hold +5.8 and +5.3 ps at FF; flat +2.2 ps and +6.0 ps | eco_1, c393019 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF OPEN, every check passes but the die-area goal (listed) | signoff_2, c581f21 |
| Sign-off after the leakage ECO | SIGNOFF PASS at both levels | `bdc_tile_eco`: SIGNOFF PASS; `bdc_top_eco`: SIGNOFF OPEN, every check passes but the die-area goal (listed) | eco_1, c393019 |

Run names refer to [runs/](runs/runs.rst), where each record gives the commit and command that made
its figures.

## Status

**The tile is signed off; the top is not.** In `signoff_2` the tile gives SIGNOFF PASS and the top
passes all 27 checks that apply but one: the die-area goal of 61,600 um2, which its 72,811 um2 die
misses. That row stands in `signoff/pending` with its cause, after seven floorplans at the goal
outline failed to close (`floorplan_goal_1`). Every project check passes in that run.

The RTL is frozen at commit faf8d76, which cut the mask unit's write queue to one write a bank
(`rtl_mask_queue_1`). A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and its review, the reference model, the RTL of every unit at full size with
all 22 macros, the testbench (eleven runs, 100% line and branch coverage at both levels with no
exclusion, mutants caught above the bars), full scan with the project's shift simulation of every
chain, clock trees at both levels with the project's flat clock report, routing and GDS at both levels
at 892.8 ps, the tile's hardened views, the static drop on both rails (M8 straps at 5.2 um), flat
timing at the output ports (output registers fenced beside their pins), and `make signoff` from a
clean checkout (`signoff_2`).

The leakage ECO of both levels (`eco_1`) ran on the databases of `signoff_2`: the tile's sign-off
configuration `bdc_tile_eco` gives SIGNOFF PASS, and `bdc_top_eco` passes all but the same goal.
Its threshold and leakage figures are in [doc/vt_leakage.rst](doc/vt_leakage.rst). `make handoff`
built the hand-off from those databases, and [doc/integration.rst](doc/integration.rst) gives the
integration team its figures.

Open:
- The top's die area against its goal (listed in `signoff/pending` for `bdc_top` and `bdc_top_eco`).
- Hold at FF in the top's sign-off run is +5.3 ps, 0.2 ps under the +5.5 ps of `signoff_1`, in both
  `signoff_2` and `eco_1`.
- Release 1.0: `make signoff` now runs the recovery, its sign-off runs and the hand-off after the
  closed levels (827d50f), but has not yet run whole, and `signoff run --release` has not been run.
- The hand-off's constraints source the sign-off command's `at_mean_arrival` helper from this
  machine, and its GDS has not been through DRC or LVS apart from the top's recovery sign-off.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command's function checks
(lock, design, bench, coverage, mutants) at both levels, the model's arithmetic check, the flow at full
size through detailed routing and GDS at both levels, equivalence of each routed netlist to the RTL, the
routed check (router violations, wiring faults and slack against `signoff/pending`), the sign-off
command's early constraint check on each placed layout, the floorplan and scan check, the scan shift and
reset simulations, and a bad input for each of the project's own checks, and ends with a count of
passed and failed steps.

| target | what it builds |
|---|---|
| `make LEVEL=bdc_tile place` | tile synthesis, floorplan with scan flops and power grid, placement with chains stitched |
| `make views` | the tile's abstract and its SS, TT and FF timing views |
| `make LEVEL=bdc_top place` | the top, with the tile as a hardened block |
| `make LEVEL=<level> cts`, `final`, `gds` | clock tree, routing to the final database, GDS |
| `make LEVEL=<level> check-routed` | router violations, wiring faults and slack against the pending list |
| `make LEVEL=<level> equivalence` | the placed netlist proved equal to the RTL |
| `make LEVEL=<level> check-floorplan` | floorplan and scan targets of the placed layout |
| `make LEVEL=<level> scan-sim` | a pattern shifted through every chain of the placed netlist |
| `make reset-sim` | no control output unknown after reset, four-state |
| `make model-check` | the model's arithmetic against exact fractions |
| `make clock-report`, `make flat-timing` | insertion, skew, setup and hold flat across both routed levels, SS and FF |
| `make vt-leakage`, `make check-views` | threshold mix and TT leakage of each level, the tile views' clock insertion |
| `make LEVEL=<level> eco`, `make eco-views` | the leakage recovery on a closed level's routed database, its layout and the tile's views from it |
| `make LEVEL=<level> eco-timing`, `eco-vt-leakage` | both modes at every corner, and the threshold mix and TT leakage, before and after the recovery |
| `make handoff` | the block's GDS, abstract, timing models, netlists, SPEF and constraints with a checksum manifest, from the recovery databases |
| `make signoff` | both levels from the RTL to GDS and through the leakage recovery, the four sign-off runs (recorded in `runs/signoff.csv`), the project's checks of the closed levels and the timing, threshold, flat timing, clock and view checks of the recovered ones, and the hand-off, with one summary line a step |

`build/` may be a link to a cache folder. A stage reruns when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off: `signoff run
signoff/bdc_tile.toml` and `signoff run signoff/bdc_top.toml` judge each level, and only SIGNOFF PASS
counts as signed off. Open items stand in `signoff/pending`. Synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in [tools/](tools/README.rst).
OpenROAD draws the layout pictures, Verilator runs the testbench for the sign-off command, and Python
with NumPy runs the model check.
