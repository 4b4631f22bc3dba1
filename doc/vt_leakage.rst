Threshold mix and leakage
=========================

Synthesis and the layout repairs reach for LVT and SLVT cells wherever a path is short of time, and
they never give a faster cell back. On the closed levels the LVT and SLVT cells are a fifth to a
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

These figures come from run ``eco_1``: the closed layouts of ``signoff_2`` (commit c581f21) and the ECO
scripts of commit 9ca4f71 run on them, by the make targets below. The port-path figures above come
from the earlier layouts of faf8d76, on which the margin was derived.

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
     - 42,815
     - 35,711 (83.4%)
     - 4,927 (11.5%)
     - 2,177 (5.1%)
   * - ``bdc_top``
     - ECO
     - 42,815
     - 40,159 (93.8%)
     - 2,311 (5.4%)
     - 345 (0.8%)

Both levels meet the targets of at least 35% RVT and at most 28% SLVT. The tile moved 4,576 cells
up (979 SLVT to LVT, 391 SLVT to RVT, 3,206 LVT to RVT) and kept 123 clock cells. The top moved
5,184 cells up (727 SLVT to LVT, 1,113 SLVT to RVT, 3,344 LVT to RVT), lowered 17 on 15 port paths
(9 RVT to LVT, 8 LVT to SLVT) and kept 846 clock and trunk cells.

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
     - 4.803
     - 11.867
     - 38.329
     - 55.00
   * - ``bdc_top``
     - ECO
     - 5.576
     - 6.723
     - 14.618
     - 26.92

The top's figures are its own cells. Each tile copy adds its own 11.35 uW, so the block's cells
leak 117.7 uW after the ECO against 278.3 uW before.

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
     - +6.7
     - +20.4
     - +123.5
     - +13.3
     - +184.6
     - +5.3
   * - ``bdc_top``
     - ECO
     - +5.5
     - +24.3
     - +130.6
     - +14.9
     - +189.8
     - +5.3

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
     - +0.5
     - +20.6
     - +185.4
     - +6.0
   * - ECO
     - ECO
     - +2.2
     - +24.1
     - +189.2
     - +6.0

With both ECO levels the worst flat setup path lies inside a tile (+2.2 ps, in ``u_tile_5``), and
the next in the top (+2.6 ps, ``u_ingress`` to ``u_mask``). The closed pair's worst is +0.5 ps in the
top. Hold at FF stays at the closed levels' +6.0 ps.

Sources
-------

.. list-table::
   :header-rows: 1

   * - Figures
     - Source
   * - cells and leakage by threshold
     - ``make eco-vt-leakage LEVEL=bdc_tile`` and ``LEVEL=bdc_top`` (``scripts/vt_leakage.tcl``)
   * - sign-off slack, closed
     - run ``signoff_2`` of both levels, on commit c581f21
   * - sign-off slack, ECO
     - run ``eco_1``: ``signoff/bdc_tile_eco.toml`` and ``signoff/bdc_top_eco.toml`` on the
       layouts of ``signoff_2``, with commit c393019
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
the ECO's, and only the ECO's rows decide its result. The closed top reads -12.1 ps at an input port
there, because the session picks its own register for the port budgets. The top's sign-off reads
the tile's verdict from ``build/signoff/bdc_tile_eco/report.json`` (``tile_report`` under
``[vars]``).
