Threshold mix and leakage
=========================

Synthesis and the layout repairs reach for LVT and SLVT cells wherever a path is short of time, and
they never give a faster cell back. On the closed levels the LVT and SLVT cells are a sixth to a
half of the standard cells but carry over nine tenths of their leakage. A leakage recovery stage
(the ECO) therefore follows each closed routed database, the tile first and then the top, and moves
every cell that has the slack to the highest threshold that timing allows. The frozen RTL, the
closed databases and their scripts are not changed, so the closed levels are still rebuilt by the
same make targets, and the ECO writes its own database, layout, views and reports under
``build/LEVEL/eco``.

Leakage recovery
----------------

The three flavours of an ASAP7 cell share outline, pins and routing obstructions and differ only
in their implant, so a swap changes no placement and no wire. The stage compares the shapes of
every changed pair of masters and would run a routing round for a pair that differs, but none
does at either level.

The ECO opens the closed database with its extracted wires and the SS, TT and FF views, in
functional mode. The top also reads the tile's ECO views. Cells are taken SLVT to LVT first, where
most of the leakage lies, then LVT to RVT, each step in order of decreasing setup slack. A swap
is kept only if no pin near the cell loses setup below 5 ps or hold below the hold margin of the
level's repair (the pins watched are the cell's own, the drivers of its inputs and the outputs of
its loads, and the flops on a shared clock net). Afterwards, while a worst slack lies under its
limit, swapped cells on the worst path are taken back one at a time, and so are swapped cells on
any net over its slew, load or fanout limit.

The clock tree buffers and clock gates of both levels keep their threshold, because the top
balances each tile's clock pin against the insertion delay of the tile's own tree. So do the top's
clock trunk buffers (``clk_trunk_*``), which are LVT and are counted in the top's mix.

Port paths of the top
~~~~~~~~~~~~~~~~~~~~~

The flat timing check counts the top's port budgets from the register nearest the mean clock
arrival of every clock pin, tiles included. The ECO, like sign-off of the top, counts them from the
top's own registers. The two picks differ in latency and in how far down the trunk their clock
path is shared with the port's register, so the egress outputs read worse flat than in the ECO's
timing. On the closed layouts of commit faf8d76 the gap was 3.8 ps with the closed tile and
9.2 ps with the tile's ECO, because the swapped flops of the tile shift the mean arrival enough to
pick another reference register. The ECO data path itself was unchanged (863.6 ps at the output
``gout_data[103]`` in both runs).

For this reason every pin on a path from an input port or to an output port keeps 15 ps of setup in
the ECO's timing (``eco_port_margin`` in ``flow/eco/bdc_top.tcl``), which covers the 9.2 ps gap
with 5.8 ps to spare. Before any cell moves up, each port path short of that margin takes the next
threshold down, cell by cell from the port, as long as no watched pin loses setup or hold below
its margin. Flops and clock cells are never lowered, since that would move clock arrivals. After
the upward swaps, a port path that is still short gives back the swaps on it. On the faf8d76
layouts five cells on four port paths ended lower (two RVT to LVT, three LVT to SLVT), and the
worst port path reads +15.3 ps in the ECO's timing. The tile's port paths keep over 60 ps, so the
tile needs no margin beyond the 5 ps of every other pin.

Figures
-------

These figures come from run ``release_1_0``: ``make signoff`` from a clean clone at commit 608853c,
which built the closed levels and ran the ECO of each on them; the ECO's timing check ran again at
f77a161 after its fix. The port-path figures above come from the earlier layouts of faf8d76, on
which the margin was derived.

Cells by threshold
~~~~~~~~~~~~~~~~~~

Standard cells of each level's own routed netlist. Fillers, taps, decaps and tie cells (521 in
the tile, 1,566 in the top) exist in RVT alone and are left out, and so are the 22 memories and
8 tiles of the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Cells
     - RVT
     - LVT
     - SLVT
   * - ``bdc_tile``
     - closed
     - 16,762
     - 9,384 (56.0%)
     - 5,547 (33.1%)
     - 1,831 (10.9%)
   * - ``bdc_tile``
     - ECO
     - 16,762
     - 12,981 (77.4%)
     - 3,320 (19.8%)
     - 461 (2.8%)
   * - ``bdc_top``
     - closed
     - 42,942
     - 35,341 (82.3%)
     - 5,413 (12.6%)
     - 2,188 (5.1%)
   * - ``bdc_top``
     - ECO
     - 42,942
     - 39,863 (92.8%)
     - 2,811 (6.5%)
     - 268 (0.6%)

Both levels meet the targets of at least 35% RVT and at most 28% SLVT. The tile moved 4,576 cells
up (979 SLVT to LVT, 391 SLVT to RVT, 3,206 LVT to RVT), took one back and kept 123 clock cells.
The top moved 5,449 cells up (927 SLVT to LVT, 993 SLVT to RVT, 3,529 LVT to RVT) and kept 846
clock and trunk cells. It lowered none, since every port path of the closed top already kept the
15 ps (its setup was +39.5 ps at SS in the flow's timing); on the layouts of ``signoff_2`` it had
lowered 17 cells on 15 port paths.

Leakage at TT
~~~~~~~~~~~~~

Leakage of each threshold's cells at the typical corner, summed over the instances from the same
views as the power report's total, in uW.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - RVT
     - LVT
     - SLVT
     - Cells
   * - ``bdc_tile``
     - closed
     - 1.190
     - 5.708
     - 21.015
     - 27.91
   * - ``bdc_tile``
     - ECO
     - 1.555
     - 3.715
     - 6.084
     - 11.35
   * - ``bdc_top``
     - closed
     - 4.715
     - 11.809
     - 38.093
     - 54.62
   * - ``bdc_top``
     - ECO
     - 5.450
     - 7.111
     - 13.472
     - 26.03

The top's figures are its own cells. Each tile copy adds its own 11.35 uW, so the block's cells
leak 116.8 uW after the ECO against 277.9 uW before. The LVT and SLVT cells that remain still cost
9.80 of the tile's 11.35 uW and 20.58 of the top's 26.03 uW.

The 22 memories leak 2,835.80 uW at TT, about fifty times the closed top's own cells, and the
ECO does not change them. That figure rests on the typical-only model of ``fakeram_256x64``, which
is the same at every corner, so it is kept apart from the cells' figures and carries no corner's
spread.

Timing
~~~~~~

Worst slack from the sign-off runs, in ps. Both modes read the same hold at every corner, and
shift-mode setup has over 2.2 ns at every corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - ``bdc_tile``
     - closed
     - +32.6
     - +21.2
     - +240.0
     - +13.8
     - +302.3
     - +5.7
   * - ``bdc_tile``
     - ECO
     - +8.8
     - +23.9
     - +205.8
     - +15.6
     - +283.4
     - +5.8
   * - ``bdc_top``
     - closed
     - +37.4
     - +16.5
     - +141.4
     - +13.3
     - +198.2
     - +6.9
   * - ``bdc_top``
     - ECO
     - +8.7
     - +25.4
     - +129.2
     - +16.5
     - +191.6
     - +6.9

Flat timing of the top with its eight tiles, in functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - Top
     - Tile
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - closed
     - closed
     - +25.5
     - +17.2
     - +206.4
     - +6.0
   * - ECO
     - ECO
     - +2.2
     - +24.1
     - +194.8
     - +6.0

With both ECO levels the worst flat setup path lies inside a tile (+2.2 ps, in ``u_tile_5``, from
``product_exponent[6]`` to the adder's ``s1_small[0]``); the closed pair's worst, +25.5 ps, is the
same kind of path in ``u_tile_7``. Hold at FF stays at the closed levels' +6.0 ps.

Sources
-------

.. list-table::
   :header-rows: 1

   * - Figures
     - Source
   * - cells and leakage by threshold
     - ``make eco-vt-leakage LEVEL=bdc_tile`` and ``LEVEL=bdc_top`` (``scripts/vt_leakage.tcl``)
   * - sign-off slack, closed and ECO
     - run ``release_1_0``: the four sign-off runs of ``make signoff`` at commit 608853c
   * - flat timing and clock report
     - ``make flat-timing`` and ``make clock-report`` with ``TOP_DIR`` and ``TILE_DIR`` set to
       each pair of folders
   * - ECO steps and port paths
     - ``build/LEVEL/eco/reports/eco_summary.txt`` and ``eco_swaps.txt``

Running it
----------

The tile's ECO and its views come first, since the top's ECO reads them and its layout takes in
the tile's ECO layout:

.. code-block:: sh

   make eco LEVEL=bdc_tile
   make eco-views
   make eco LEVEL=bdc_top
   make eco-timing LEVEL=bdc_tile
   make eco-timing LEVEL=bdc_top
   make eco-vt-leakage LEVEL=bdc_tile
   make eco-vt-leakage LEVEL=bdc_top
   make flat-timing TOP_DIR=build/bdc_top/eco TILE_DIR=build/bdc_tile/eco
   make clock-report TOP_DIR=build/bdc_top/eco TILE_DIR=build/bdc_tile/eco
   signoff run signoff/bdc_tile_eco.toml
   signoff run signoff/bdc_top_eco.toml

``eco-timing`` times both modes at every corner, one session each, for the closed database and
the ECO's, and only the ECO's rows decide its result, each failing it on its own. The session reads
the wires before the constraints, so that the port budgets count from the register that sign-off
picks. Before f77a161 it read them after, picked a late register (452.8 ps against a mean of
405.8 ps at SS) and read the top's ECO at -4.4 ps at an input port, and that miss did not fail the
target, because a later row's status overwrote it. With the fix the top's ECO reads +5.0 ps at SS
(``release_1_0``), and ``make eco-timing-fault`` shows a miss ahead of passing rows failing it. The top's sign-off reads
the tile's verdict from ``build/signoff/bdc_tile_eco/report.json`` (``tile_report`` under
``[vars]``).
