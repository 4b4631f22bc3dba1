# Runner-BDC

Runner-BDC is the backward delta core of one compute core of a wafer-scale training processor. It takes
gradient wavelets from the core's router, drops the deltas whose output neuron was inactive in the
forward pass, multiplies each surviving BF16 delta by one row of the transposed weight block, and adds
the products into FP32 accumulators for each input neuron and sample slot. An end-of-sample wavelet
returns the slot's sums to the router as BF16. The block is hardened in ASAP7 for 1.12 GHz at the slow
corner, as eight identical tiles (`bdc_tile`, nine lanes each) under a top (`bdc_top`) with 22 SRAM
macros.

![The routed top of signoff_5 at the goal outline: the two memory rows at the north edge with the front end's room at their west end, the band below them, and the two rows of tiles](doc/img/bdc_top_goal_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), and the review of the plan [doc/design_review.rst](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/runs.rst).

## Main: the mended front end (signoff_5)

Main holds two mends of the top's front end since release 1.2, with a test for each, and two of the
project's checks made stronger. `make signoff` rebuilt commit fae631a from a clean clone and passed
all 41 steps (run `signoff_5`, [runs/signoff_5.rst](runs/signoff_5.rst)). **All four configurations
give SIGNOFF PASS** (`signoff run`, not `--release`). No release has been made of it, so release
1.2 stays the last one judged under the release bars. The hand-off that the integration notes
describe is that of `signoff_5`. Later commits change only documents, recorded figures and the
pictures.

- Two MASK_PTR writes on consecutive beats behind delta beats merged their hold requests, so the
  second pointer never loaded and the ingress stopped for good. A count of pointer writes
  requested and not loaded now holds the mask port (daae180). The configuration run tests the pair
  ([runs/pointer_pair_1.rst](runs/pointer_pair_1.rst)).
- `gin_ready` and `mask_ready` were high in *r* + 1 of a reset and took transfers that the reset then
  lost. The `rst_n` pin now holds both readies low from *r* + 1 (daae180), and the interface's reset
  table says so. The reset run checks the readies from *r* + 1, with resets that start in *u* + 1 to
  *u* + 3 of the one before. It also checks that a mask word accepted in cycle *r* is never written,
  which catches the top's mutant 111 (fae631a).
- Scan: the chains are traced and a pattern shifted through every chain of the placed, the routed
  (`final`) and the recovered (`eco`) netlists of both levels. The recovered netlists are the ones
  the hand-off carries. CI covers the placed and routed netlists, and `make signoff` covers all
  three (`SCAN_STAGE`, 48c2bf4).
- The threshold check fails a recovered netlist under 35% RVT, and `make eco-vt-rvt-fault` shows
  it failing on the recovered tile with every RVT cell at LVT (48c2bf4).
- The interface and the specification spell out eight passages, checked against the RTL with a
  scratch copy of the bench: the latency rows with the mask line's state, `gin_ready` after a
  configuration beat, gout beats of a drain back to back, which writes a reset keeps, the data of
  the transfer cycle, held mask words against a stalled gradient out, and the workload run's
  traffic (a867360).

Nothing changes in the tile, whose layout is byte for byte that of release 1.2. The top was laid
out again with the same floorplan and scripts. Targets of the specification against the measured
results of `signoff_5`, commit fae631a:

| Target (specification) | Limit | Measured |
|---|---|---|
| Clock at SS (0.63 V, 100 C) | 892.8 ps | tile: setup +30.1 ps at SS, hold +9.3 ps at FF; top: setup +65.9 ps at SS, hold +10.5 ps at FF (sign-off, both modes); flat across the levels: setup +23.7 ps at SS, hold +26.8 ps at SS and +9.7 ps at FF |
| Tile pins against the tile's budgets | every pin within its budget, both modes, SS and FF | least headroom 55.7 ps at SS and 26.5 ps at FF, on the closed and the recovered top |
| Sustained issue rate | at least 0.8 survivors a cycle | 0.893 (bench check at both levels) |
| Wavelet to accumulator | at most 18 cycles | 12 on a hit, 13 after a miss, 16 for an opening pair that fills its line (interface); the bench's `latency` run checks the first gout beat at 12, 14 and 18 cycles and passed |
| Cells | tile about 38,000, top about 32,000 | tile 15,066 at nine lanes (`LANES` at the top of its range), top 27,736 (after synthesis) |
| Insertion delay and skew in a tile | 380 ps, 60 ps | 150.3 ps mean, 10.8 ps skew (the tile's sign-off at SS) |
| Insertion delay and skew across the block | 640 ps, 120 ps | 321.8 to 440.6 ps, 69.8 ps at SS (38.1 ps at FF), flat on the routed levels |
| Top registers against their mean arrival | 44.6 ps (5% of the period) | 31.3 ps |
| Static drop per rail | 3% (1% tile, 2% top) | tile 0.20%; top VDD 1.58%, VSS 1.49% |
| Outline | 1.5:1, tiles in two rows of four, channels at most 12 um; goal 61,600 um2 (top), 3,600 um2 (tile) | top 302.9 x 202.0 um (61,182 um2), 4.0 um channels; tile 73.0 x 44.0 um (3,213 um2) |
| Scan chains | at most 500 flops | 282 in a tile, 355 at the top, in the placed, routed and recovered netlists |
| SLVT at closure | at most 28% a level | tile 9.2%, top 1.5% |
| Leakage ECO | at least 35% RVT, at most 28% SLVT, timing met, TT leakage before and after | tile 79.0% RVT, 2.8% SLVT, 23.20 to 10.72 uW; top's cells 95.6% RVT, 0.4% SLVT, 28.53 to 20.80 uW; memories 2,835.8 uW (typical-only model); setup +10.0 and +13.1 ps at SS, hold +9.3 and +11.1 ps at FF; flat +0.6 ps and +9.7 ps |
| Coverage and mutants | 100% line and branch, no exclusion; bars of the sign-off | 100% at both levels; top 29 of 30 and 20 of 20 caught, tile 28 of 30 and 18 of 20 |
| Sign-off | SIGNOFF PASS at both levels | `bdc_tile`, `bdc_top`: SIGNOFF PASS |
| Sign-off after the leakage ECO | SIGNOFF PASS at both levels | `bdc_tile_eco`, `bdc_top_eco`: SIGNOFF PASS |
| Release bars | `signoff run --release`, nothing open | not run on `signoff_5` |

## Release 1.2

Release 1.2 is the design and flow of commit 7480347. `make signoff` rebuilt it from a clean clone
and `signoff run --release` then judged the four configurations on that build (run `release_1_2`,
[runs/release_1_2.rst](runs/release_1_2.rst)). **The tile and the top are signed off**: all four
configurations give SIGNOFF PASS under the release bars. The commits up to 3b14326 change only
documents, recorded figures and the rule that draws the pictures (7784b31); later ones change the
design (above). The hand-off is described in [doc/integration.rst](doc/integration.rst), now for
`signoff_5`, and the threshold mix and leakage in [doc/vt_leakage.rst](doc/vt_leakage.rst), also
for `signoff_5`; their release 1.2 figures are in [runs/release_1_2.rst](runs/release_1_2.rst).

Since release 1.1:

- Tile port budgets that the top keeps (`tile_budgets_1`, [runs/tile_budgets_1.rst](runs/tile_budgets_1.rst)).
  Each tile port has its own budget, the top's routed share at SS with 60 ps of margin and never
  under 40% of the period, derived in the specification's timing section. The top's layout reads
  budget views, the tile's views with each port arc moved onto its budget, so it closes against the
  budgets, and its leakage recovery keeps the paths to and from the tile pins. `make tile-budgets`
  checks every tile pin in both modes at SS and FF and fails on a pin outside its budget. It runs in
  CI and in `make signoff` on the closed and the recovered top.
- The egress (876d9f2, 60c5251). Tile 0's `drain_valid` now starts the chain, and the beat registers
  of a free chain take the drain registers while a drain is pending or outstanding. No valid has to
  reach 1,152 selects, which the top needed 202 ps before the tile's budget allowed. Nothing changes
  at the ports.
- The bench (e794acd, 458dab8). A twelfth run, `maskpair`, applies two mask words in one cycle to a
  line that holds their sample, and catches the top's mutant 0 ([runs/mask_line_1.rst](runs/mask_line_1.rst)).
  Every run now checks `gout_data` after a reset, which the interface now defines in the six cycles
  before the first beat, and this catches the tile's mutant 94 ([runs/gout_reset_1.rst](runs/gout_reset_1.rst)).

The layouts of `release_1_2` are byte for byte those of `signoff_4` (60c5251), whose RTL differs
only in a comment. Targets of the specification against the measured results of `release_1_2`,
commit 7480347:

| Target (specification) | Limit | Measured |
|---|---|---|
| Clock at SS (0.63 V, 100 C) | 892.8 ps | tile: setup +30.1 ps at SS, hold +9.3 ps at FF; top: setup +30.4 ps at SS, hold +11.7 ps at FF (sign-off, both modes); flat across the levels: setup +15.4 ps at SS, hold +27.7 ps at SS and +9.7 ps at FF |
| Tile pins against the tile's budgets | every pin within its budget, both modes, SS and FF | least headroom 42.4 ps at SS and 23.5 ps at FF, on the closed and the recovered top |
| Sustained issue rate | at least 0.8 survivors a cycle | 0.893 (bench check at both levels) |
| Wavelet to accumulator | at most 18 cycles | 12 on a hit, 13 after a miss, 16 for an opening pair (specification); the bench's `latency` run checks the first gout beat at 12, 14 and 18 cycles and passed |
| Cells | tile about 38,000, top about 32,000 | tile 15,066 at nine lanes (`LANES` at the top of its range), top 27,973 (after synthesis) |
| Insertion delay and skew in a tile | 380 ps, 60 ps | 150.3 ps mean, 10.8 ps skew (the tile's sign-off at SS) |
| Insertion delay and skew across the block | 640 ps, 120 ps | 271.3 to 408.0 ps, 93.4 ps at SS (52.7 ps at FF), flat on the routed levels |
| Top registers against their mean arrival | 44.6 ps (5% of the period) | 38.3 ps |
| Static drop per rail | 3% (1% tile, 2% top) | tile 0.20%; top VDD 1.59%, VSS 1.50% |
| Outline | 1.5:1, tiles in two rows of four, channels at most 12 um; goal 61,600 um2 (top), 3,600 um2 (tile) | top 302.9 x 202.0 um (61,182 um2), 4.0 um channels; tile 73.0 x 44.0 um (3,213 um2) |
| Utilization | 70% in the tiles, 63% for the top | tiles 78% at the floorplan, 79.8% placed; the top's own cells fill 28.2% of the die's free area and 40.7% of the band and the front end's room (floorplan check ranges 15 to 70% and 35 to 75%) |
| Scan chains | at most 500 flops | 282 in a tile, 355 at the top |
| SLVT at closure | at most 28% a level | tile 9.2%, top 1.1% |
| Leakage ECO | at least 35% RVT, at most 28% SLVT, timing met, TT leakage before and after | tile 79.0% RVT, 2.8% SLVT, 23.20 to 10.72 uW; top's cells 94.7% RVT, 0.3% SLVT, 27.66 to 21.13 uW; memories 2,835.8 uW (typical-only model); setup +10.0 and +11.5 ps at SS, hold +9.3 and +11.7 ps at FF; flat +0.6 ps and +9.7 ps |
| Coverage and mutants | 100% line and branch, no exclusion; bars of the sign-off | 100% at both levels; top 29 of 30 and 18 of 20 caught, tile 28 of 30 and 18 of 20 |
| Sign-off | SIGNOFF PASS at both levels | `bdc_tile`, `bdc_top`: SIGNOFF PASS |
| Sign-off after the leakage ECO | SIGNOFF PASS at both levels | `bdc_tile_eco`, `bdc_top_eco`: SIGNOFF PASS |
| Release bars | `signoff run --release`, nothing open | all four: SIGNOFF PASS |

## Release 1.1

Release 1.1 is the design and flow of commit 92a67cf. `make signoff` rebuilt it from a clean clone
and `signoff run --release` then judged the four configurations on that build (run `release_1_1`,
[runs/release_1_1.rst](runs/release_1_1.rst)). **The tile and the top are signed off**: all four
configurations give SIGNOFF PASS under the release bars. The commits up to f2559a1 changed only
documents and recorded figures; later ones change the design (above).

Since release 1.0 the top meets its die-area goal: 302.9 x 202.0 um (61,182 um2 against 61,600 um2),
down from 330.5 x 220.3 um (72,811 um2). The tiles stop at M5, so the top's east-west wires cross them
on M6, and at 78% a tile is 73.0 x 44.0 um. The weight banks stand together at the east end of both
memory rows, and the front end takes a room between the mask banks at their west end, beside the
router pins. The picture above is the same outline as routed in `signoff_5`. The traffic over its
north-south cuts, the floorplans tried and the review of the new floorplan are in [runs/traffic_1.rst](runs/traffic_1.rst),
[runs/floorplan_goal_2.rst](runs/floorplan_goal_2.rst) and the design review (rows R15 to R23).
The RTL is that of the freeze (faf8d76), and the testbench and model those of release 1.0.

Targets of the specification against the measured results of `release_1_1`, commit 92a67cf:

| Target (specification) | Limit | Measured |
|---|---|---|
| Clock at SS (0.63 V, 100 C) | 892.8 ps | tile: setup +32.2 ps at SS, hold +7.5 ps at FF; top: setup +38.4 ps at SS, hold +7.1 ps at FF (sign-off, both modes); flat across the levels: setup +24.8 ps at SS, hold +23.4 ps at SS and +7.8 ps at FF |
| Sustained issue rate | at least 0.8 survivors a cycle | 0.893 (bench check at both levels) |
| Wavelet to accumulator | at most 18 cycles | 12 on a hit, 13 after a miss, 16 for an opening pair (testbench `test=latency`) |
| Cells | tile about 38,000, top about 32,000 | tile 15,064 at nine lanes (`LANES` at the top of its range), top 29,456 |
| Insertion delay and skew in a tile | 380 ps, 60 ps | 154 ps, 7.3 ps |
| Insertion delay and skew across the block | 640 ps, 120 ps | 306.2 to 435.0 ps, 81.8 ps at SS (45.2 ps at FF), flat on the routed levels |
| Top registers against their mean arrival | 44.6 ps (5% of the period) | 33.4 ps |
| Static drop per rail | 3% (1% tile, 2% top) | tile 0.22%; top VDD 1.59%, VSS 1.50% |
| Outline | 1.5:1, tiles in two rows of four, channels at most 12 um; goal 61,600 um2 (top), 3,600 um2 (tile) | top 302.9 x 202.0 um (61,182 um2), 4.0 um channels; tile 73.0 x 44.0 um (3,213 um2) |
| Utilization | 70% in the tiles, 63% for the top | tiles 78% at the floorplan, 79.9% placed; the top's own cells fill 28.8% of the die's free area and 41.6% of the band and the front end's room (floorplan check ranges 15 to 70% and 35 to 75%) |
| Scan chains | at most 500 flops | 282 in a tile, 355 at the top |
| SLVT at closure | at most 28% a level | tile 8.6%, top 2.6% |
| Leakage ECO | at least 35% RVT, at most 28% SLVT, timing met, TT leakage before and after | tile 79.8% RVT, 2.0% SLVT, 23.62 to 9.70 uW; top's cells 96.7% RVT, 0.3% SLVT, 34.54 to 21.35 uW; memories 2,835.8 uW (typical-only model); setup +9.8 and +13.8 ps at SS, hold +7.8 and +7.1 ps at FF; flat +4.4 ps and +8.1 ps |
| Sign-off | SIGNOFF PASS at both levels | `bdc_tile`, `bdc_top`: SIGNOFF PASS |
| Sign-off after the leakage ECO | SIGNOFF PASS at both levels | `bdc_tile_eco`, `bdc_top_eco`: SIGNOFF PASS |
| Release bars | `signoff run --release`, nothing open | all four: SIGNOFF PASS |

## Release 1.0

Release 1.0 is the design and flow of commit f77a161 (run `release_1_0`,
[runs/release_1_0.rst](runs/release_1_0.rst)). It signed off the tile and its recovery. The top
and its recovery passed every check but the die-area goal (72,811 um2), so under `signoff run
--release` they gave SIGNOFF FAIL on that goal alone. Its routed top is
[doc/img/bdc_top_routed.png](doc/img/bdc_top_routed.png).

Run names refer to [runs/](runs/runs.rst), where each record gives the commit and command that made
its figures.

## Status

Closed: the specification and its review, the reference model, the RTL of every unit at full size
with all 22 macros (frozen at faf8d76, changed since only in the egress, 876d9f2 and 60c5251, and in
the front end's pointer hold and readies, daae180), the testbench (twelve runs, 100% line and branch
coverage at both levels with no exclusion, mutants caught above the bars), full scan with the
project's chain trace and shift simulation of every chain in the placed, routed and recovered
netlists of both levels, clock trees at
both levels with the project's flat clock report, routing and GDS at both levels at 892.8 ps, the
static drop on both rails, flat timing, the leakage recovery of both levels with its own sign-off
configurations, the tile's recovered views and the block's timing models with their clock insertion,
per-port tile budgets that the top keeps, checked on every pin, the hand-off (`make handoff`, with
[doc/integration.rst](doc/integration.rst) for the integration team), release 1.0 from one clean
rebuild, the top at its goal outline, release 1.1, release 1.2, in which all four configurations
give SIGNOFF PASS under the release bars (`release_1_2`), and on main the mended front end, in which
all four give SIGNOFF PASS (`signoff_5`, without `--release`). Every make rule of the layout, the tile's
views and the recovery reruns on a change of its inputs' content, not of their dates.
`signoff/pending` is empty.

Open (none of these is an item of `signoff/pending`; each is a weakness on record):
- Main is not a release: `signoff run --release` was not run on `signoff_5`.
- The recovered levels keep only +0.6 ps of setup in flat timing (`signoff_5`, as in `release_1_2`),
  against +4.4 ps in release 1.1, because each level's recovery spends its slack down to 5 ps
  against its own views and a tile inside the top reads a few ps worse than alone.
- Bench survivors that no test of the ports can see: top 2 and tile 11, 19, 95 and 108, each read as
  equivalent or as power only in [runs/mask_line_1.rst](runs/mask_line_1.rst); top 2 by a proof, the
  others by reading. The sign-off sets aside top 97, 100 and 107 and tile 99 by its own rule,
  without proof; 97 and 100 were read in the same record, and 107, drawn anew in `signoff_5`, was not.
- The budgets of the top's own ports (Runner-BDC specification, Timing budgets) are the
  specification's first figures and were not derived again from the chip's side. The block meets
  them in all four sign-off runs.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command's function checks
(lock, design, bench, coverage, mutants) at both levels, the model's arithmetic check, the flow at full
size through detailed routing and GDS at both levels, equivalence of each routed netlist to the RTL, the
routed check (router violations, wiring faults and slack against `signoff/pending`), the sign-off
command's early constraint check on each placed layout, the floorplan and scan check, the chain trace
and scan shift simulation of the placed and the routed netlist of both levels, the reset simulations,
the tile budget check on the routed top, and a bad input for each of the project's own checks that
needs no recovery database, and ends with a count of passed and failed steps. The recovered netlists,
their chain trace and shift simulation, and the bad inputs of the recovery's timing check, of its RVT
floor and of the hand-off's constraints need the recovery databases and run in `make signoff`.

| target | what it builds |
|---|---|
| `make LEVEL=bdc_tile place` | tile synthesis, floorplan with scan flops and power grid, placement with chains stitched |
| `make views` | the tile's abstract, its SS, TT and FF timing views, and the SS and FF budget views that the top's layout reads |
| `make LEVEL=bdc_top place` | the top, with the tile as a hardened block |
| `make LEVEL=<level> cts`, `final`, `gds` | clock tree, routing to the final database, GDS |
| `make LEVEL=<level> check-routed` | router violations, wiring faults and slack against the pending list |
| `make LEVEL=<level> equivalence` | the placed netlist proved equal to the RTL |
| `make LEVEL=<level> check-floorplan` | floorplan and scan targets of the placed layout |
| `make LEVEL=<level> scan-sim` | the chains traced and a pattern shifted through every one of them, in the placed netlist, or with `SCAN_STAGE=final` the routed one and with `SCAN_STAGE=eco` the recovered one that the hand-off carries |
| `make reset-sim` | no control output unknown after reset, four-state |
| `make model-check` | the model's arithmetic against exact fractions |
| `make clock-report`, `make flat-timing` | insertion, skew, setup and hold flat across both routed levels, SS and FF |
| `make vt-leakage`, `make check-views` | threshold mix and TT leakage of each level, the tile views' clock insertion |
| `make LEVEL=<level> eco`, `make eco-views` | the leakage recovery on a closed level's routed database, its layout and the tile's views from it |
| `make LEVEL=<level> eco-timing`, `eco-vt-leakage` | both modes at every corner, and the threshold mix and TT leakage, before and after the recovery; the recovered netlist fails under 35% RVT or over 28% SLVT |
| `make LEVEL=bdc_tile eco-vt-rvt-fault` | the recovered tile with every RVT cell at LVT, which the threshold check must fail on its RVT floor |
| `make tile-budgets` | every tile pin of the routed top against the tile's own port budgets, both modes at SS and FF; fails on a pin outside its budget (`BUDGET_TOP`, `BUDGET_VIEWS` name a recovered top and its tile views) |
| `make tile-budgets-fault` | the same check with the tightest pin's budget cut by the largest headroom found, which must fail on that pin |
| `make readme-picture` | the pictures of the routed top and tile in `doc/img` (`bdc_top_goal_routed.png`, `bdc_tile_routed.png`), drawn from the closed levels' final databases |
| `make handoff` | the block's GDS, abstract, timing models, netlists, SPEF and constraints with a checksum manifest, from the recovery databases |
| `make signoff` | both levels from the RTL to GDS and through the leakage recovery, the four sign-off runs (recorded in `runs/signoff.csv`), the project's checks of the closed levels (with the chain trace and shift simulation of their placed and routed netlists) and the timing, threshold, flat timing, clock, view, tile budget and scan checks of the recovered ones, the hand-off, and the bad inputs of the recovery's timing check, of its RVT floor, of the tile budget check and of the hand-off's constraints, with one summary line a step (41 steps) |

`build/` may be a link to a cache folder. A layout stage, a view of the tile and a stage of the
recovery rerun when the content of their inputs or the thread count changes, not their dates, and
the hand-off takes the recovery databases as they are.

## Tools

The project needs the installed `signoff` command, which is its sign-off: `signoff run
signoff/bdc_tile.toml` and `signoff run signoff/bdc_top.toml` judge each level, and only SIGNOFF PASS
counts as signed off; `signoff run signoff/NAME.toml --release` applies the release bars, under
which an open item fails. Open items stand in `signoff/pending`. Synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in [tools/](tools/README.rst).
OpenROAD draws the layout pictures, Verilator runs the testbench for the sign-off command, and Python
with NumPy runs the model check.
