signoff_3: sign-off of both levels at the goal outline, and their leakage recovery
===================================================================================

The closed levels of commit 03f6d27 (floorplan g4 of floorplan_goal_2 with the port nets kept
out of repair) were built in ``/work/main`` with its default of 4 threads a layout stage and 8 for
detailed routing, and each sign-off run used 8 (``signoff run signoff/NAME.toml -j 8 --record``).
The tile's layout is that of c55f278, which later commits did not change, and its runs read it
there. The top's layout was built at 03f6d27. The leakage recovery of each level then ran on these
databases (``make LEVEL=bdc_tile eco eco-views``, ``make LEVEL=bdc_top eco``), followed by the
project's checks and ``make handoff``. This is not a release: the clean rebuild of ``make signoff``
and the release bars were not run.

Verdicts
--------

::

    SIGNOFF PASS bdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bdc_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bdc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's recovery reads setup +13.8 ps at SS, hold +7.1 ps at FF, the same drop (1.59%) and
225.3 mW in the workload. Each run wrote its figures to ``runs/signoff.csv``
(``record`` reads N/A in a run that records). Two earlier top runs failed, and their causes were
fixed before these:

- At 8ed9998, ``electrical`` failed (``port_buffers``: ``gin_valid`` met logic with no buffer between),
  because the clock tree's setup repair took the port buffer out; ``ir`` could not run, since the drop
  check's feed points still lay on release 1.0's M9 straps; and ``goals`` failed because the die-area
  row was still pending though the goal was met. 03f6d27 keeps the port nets out of repair,
  regenerates the feed points (``make power-sources``) and drops the two die-area rows.
- The first tile run, at c55f278, failed ``record`` alone, since the die area had moved from the
  recorded 3,567.9 um2. The runs above record the new figures.

Figures
-------

==========================================  ================  ================  ==============
figure                                      bdc_tile          bdc_tile_eco      bdc_top
==========================================  ================  ================  ==============
die                                         73.0 x 44.0 um    same              302.9 x 202.0 um
die area (goal)                             3,213 (3,600)     same              61,182 (61,600)
setup at SS                                 +32.2 ps          +9.8 ps           +38.4 ps
hold at FF                                  +7.5 ps           +7.8 ps           +7.1 ps
top registers from their mean, SS           n/a               n/a               33.4 ps
static drop, worse rail                     0.22% (1.52 mV)   0.22%             1.59% (11.1 mV)
power in the workload, TT                   6.37 mW           6.24 mW           226.4 mW
DRC and router violations                   0                 0                 0
==========================================  ================  ================  ==============

The top's worst setup path is ``gin_data[59]`` into ``u_ingress.head_data[59]``, and its worst hold
path ``u_weights.g_column[0].wdata[32]`` to ``u_feed.g_tile[1].weight[106]``. Hold at FF stays above
release_1_0's +6.9 ps (top) and +5.7 ps (tile).

Project checks on the same databases (``make`` targets in ``/work/main``):

==============================================  ===============================================
check                                           result
==============================================  ===============================================
flat timing, closed levels                      setup +24.8 ps at SS, hold +7.8 ps at FF
flat timing, recovered levels                   setup +4.4 ps at SS, hold +8.1 ps at FF
clock report, closed levels                     insertion 306.2 to 435.0 ps and skew 81.8 ps at
                                                SS, 186.1 to 259.0 ps and 45.2 ps at FF
recovery timing (``eco-timing``), both modes    top: setup +5.0 ps at SS, hold +9.2 ps at FF;
at SS, TT and FF                                tile: +5.0 ps and +8.1 ps
equivalence, scan shift, reset                  exit 0; 104 and 10 chains, every bit matched;
                                                readies high 4 cycles after release
floorplan and routed checks                     0 failures at both levels
tile ports against their budgets                16 over (``make tile-budgets``), listed as
                                                ``bdc_top.tile_budgets``
==============================================  ===============================================

The tile's equivalence, scan shift and recovery checks come from the clean rebuild of 4e069a4 in
floorplan_goal_2, whose tile is the same.

Thresholds and leakage at TT
----------------------------

Standard cells of each level's own netlist, without fillers, taps and tie cells (467 in the tile,
1,644 in the top), memories and tiles:

===========  ==========  ======  ======  ======  =================
level        netlist     RVT     LVT     SLVT    leakage of cells
===========  ==========  ======  ======  ======  =================
bdc_tile     closed      59.9%   31.5%   8.6%    23.62 uW
bdc_tile     recovered   79.8%   18.2%   2.0%    9.70 uW
bdc_top      closed      89.7%   7.7%    2.6%    34.54 uW
bdc_top      recovered   96.7%   3.0%    0.3%    21.35 uW
===========  ==========  ======  ======  ======  =================

Both levels keep SLVT under 28% at closure and reach more than 35% RVT after the recovery. The
memories' 2,835.8 uW rest on their typical-only model.

Not done
--------

The threshold and leakage notes still give release_1_0's figures. ``make signoff`` from a clean clone and
``signoff run --release`` have not been run at this outline, so there is no release 1.1 yet.
