Threshold mix and leakage
=========================

Synthesis and the layout repairs reach for LVT and SLVT cells wherever a path is short of time, and
they never give a faster cell back. On the closed levels the LVT and SLVT cells are about a tenth to
two fifths of the standard cells but carry 83 to 94% of their leakage (``signoff_5``). A leakage recovery stage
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

Tile pin paths of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's port budgets are taken from the top's shares at its pins on the closed top (Runner-BDC
specification, Timing budgets), so the top's ECO keeps the paths to and from the tile pins as they
closed (``eco_held_pins`` in ``flow/eco/bdc_top.tcl``): every pin in the fan-in of a tile input or
the fan-out of a tile output, clock pins left out, may lose no setup at all, and the cells on them
keep their threshold. Without this, the recovery of release 1.1's top, which spent slack that the
budgets do not see, made ``drain_valid`` due 50 ps sooner and ``scan_en`` 41 ps later, and left 23
tile pins outside their budgets (run ``tile_budgets_1``). In ``signoff_5`` 16,383 pins were held
and 302 cells on them kept their threshold, and ``make tile-budgets`` found every tile pin of the
recovered top within its budget, with the same least headroom as on the closed top (55.7 ps at SS
and 26.5 ps at FF).

Figures
-------

These figures come from run ``signoff_5``: ``make signoff`` from a clean clone at commit fae631a,
which built the closed levels at the goal outline (302.9 x 202.0 um) and ran the ECO of each on
them. The tile is the same as in release 1.2; the top was laid out again for the mended front end.
The port-path figures above come from the earlier layouts of faf8d76, on which the margin was
derived. The figures of releases 1.0, 1.1 and 1.2 are in their run records.

Cells by threshold
~~~~~~~~~~~~~~~~~~

Standard cells of each level's own routed netlist. Fillers, taps, decaps and tie cells (467 in
the tile, 1,644 in the top) exist in RVT alone and are left out, and so are the 22 memories and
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
     - 16,719
     - 10,142 (60.7%)
     - 5,033 (30.1%)
     - 1,544 (9.2%)
   * - ``bdc_tile``
     - ECO
     - 16,719
     - 13,210 (79.0%)
     - 3,045 (18.2%)
     - 464 (2.8%)
   * - ``bdc_top``
     - closed
     - 39,979
     - 36,187 (90.5%)
     - 3,184 (8.0%)
     - 608 (1.5%)
   * - ``bdc_top``
     - ECO
     - 39,979
     - 38,229 (95.6%)
     - 1,610 (4.0%)
     - 140 (0.4%)

Both levels meet the targets of at least 35% RVT and at most 28% SLVT, and ``make eco-vt-leakage``
fails a recovered netlist that misses either. The tile moved 3,904 cells
up (836 SLVT to LVT, 244 SLVT to RVT, 2,824 LVT to RVT), took none back and kept 129 clock cells.
The top moved 2,321 cells up (279 SLVT to LVT, 189 SLVT to RVT, 1,853 LVT to RVT), kept 765
clock and trunk cells and the 302 cells on the held tile pin paths (above), and took none back. It
lowered none, since every port path of the closed top already kept the 15 ps (its setup was
+53.1 ps at SS in the ECO's timing). At release 1.2 the top had moved 2,497 cells, and at release
1.1 the top 3,377 and the tile 4,141.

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
     - 1.299
     - 4.960
     - 16.940
     - 23.20
   * - ``bdc_tile``
     - ECO
     - 1.587
     - 3.319
     - 5.818
     - 10.72
   * - ``bdc_top``
     - closed
     - 4.826
     - 6.491
     - 17.217
     - 28.53
   * - ``bdc_top``
     - ECO
     - 5.095
     - 4.479
     - 11.226
     - 20.80

The top's figures are its own cells. Each tile copy adds its own 10.72 uW, so the block's cells
leak 106.6 uW after the ECO against 214.1 uW before. The LVT and SLVT cells that remain still cost
9.14 of the tile's 10.72 uW and 15.71 of the top's 20.80 uW. Of the top's 140 SLVT cells, 122 are
clock gates, which keep their threshold with the rest of the clock tree.

The 22 memories leak 2,835.80 uW at TT, about a hundred times the closed top's own cells, and the
ECO does not change them. That figure rests on the typical-only model of ``fakeram_256x64``, which
is the same at every corner, so it is kept apart from the cells' figures and carries no corner's
spread.

Timing
~~~~~~

Worst slack from the sign-off runs, in ps. Both modes read the same hold at every corner, and
shift-mode setup has over 2.3 ns at every corner.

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
     - +30.1
     - +27.4
     - +194.1
     - +16.0
     - +241.0
     - +9.3
   * - ``bdc_tile``
     - ECO
     - +10.0
     - +28.8
     - +162.4
     - +17.4
     - +225.1
     - +9.3
   * - ``bdc_top``
     - closed
     - +65.9
     - +26.6
     - +172.6
     - +15.0
     - +221.5
     - +10.5
   * - ``bdc_top``
     - ECO
     - +13.1
     - +38.1
     - +134.5
     - +21.7
     - +199.8
     - +11.1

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
     - +23.7
     - +26.8
     - +216.0
     - +9.7
   * - ECO
     - ECO
     - +0.6
     - +29.3
     - +193.8
     - +9.7

With both ECO levels the worst flat setup path (+0.6 ps) lies inside a tile, from ``read_select[0]``
of lane 0 in ``u_tile_4`` to ``s1_small[0]`` of its adder; with the closed pair (+23.7 ps) it lies
inside a tile too, from ``product_exponent[2]`` of lane 2 in ``u_tile_6`` to ``s1_small[0]`` of its
adder. Each level's ECO spends its setup down to 5 ps against its own views, and
the flat timing of a tile inside the top reads a few ps worse than the tile alone, so the two ECOs
together leave +0.6 ps. Hold at FF is +9.7 ps in both.

Sources
-------

.. list-table::
   :header-rows: 1

   * - Figures
     - Source
   * - cells and leakage by threshold
     - ``make eco-vt-leakage LEVEL=bdc_tile`` and ``LEVEL=bdc_top`` (``scripts/vt_leakage.tcl``)
   * - sign-off slack, closed and ECO
     - run ``signoff_5``: the four sign-off runs of ``make signoff`` at commit fae631a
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
target, because a later row's status overwrote it. With the fix the top's ECO read +5.0 ps at SS
(``release_1_0``), +5.0 ps again at the goal outline (``release_1_1``), +5.1 ps in
``release_1_2`` and +5.0 ps in ``signoff_5``, and ``make eco-timing-fault`` shows a miss ahead of passing rows failing it. The top's sign-off reads
the tile's verdict from ``build/signoff/bdc_tile_eco/report.json`` (``tile_report`` under
``[vars]``).
