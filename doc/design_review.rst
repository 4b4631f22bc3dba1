Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases
through it. Each row gives the failing case that was found, its severity, the change that the
specification makes, and the testbench run or flow report that covers it. Testbench runs are named by
their plusargs (``test=NAME``). Rows R13 and R14 come from a second review of the plan, and rows R15 to
R23 from a review of the floorplan at the goal outline (commit c55f278, the candidate ``g1`` of the
second floorplan record), worked on its routed database.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - End-of-sample beats for three slots arrive in consecutive cycles with the egress empty. Drain 1
       waits in the tile drain registers while drain 0 shifts out, and drain 2 overwrites it.
     - high
     - Two drain credits, taken at issue and returned only when the drain has left the egress chain.
     - ``test=drains``: four end-of-sample beats in consecutive cycles with ``gout_ready`` low for 50
       cycles.
   * - R2
     - A sample's first delta misses its mask line in the same cycle as a mask write to that sample.
       The fill reads the old word and the line keeps it for the whole sample.
     - high
     - The fill retags the line when it starts, a write updates a line tagged with its sample (a fill in
       progress included), and waiting writes are merged over the fill data. The interface states
       which mask words a delta sees.
     - ``test=maskrace``: a mask write and its sample's first delta at offsets of -2 to +2 cycles.
   * - R3
     - A slot was held for three cycles after each issue, a spacing of four, which caps the rate at
       0.75 with three busy slots.
     - medium
     - A slot issued in cycle *t* is held in *t* + 1 and *t* + 2 only. The rate is measured.
     - ``test=spacing`` (same-slot survivors three cycles apart, bit-exact) and the figure
       ``survivors_per_cycle`` of ``test=workload``.
   * - R4
     - A product below the FP32 range flushed on entry to the adder, or one above it overflowed, gives
       the wrong sum (about a quarter of random products lie outside the FP32 range).
     - medium
     - The exact product (16-bit significand, wide exponent) enters the adder. Only the sum is flushed
       or overflows.
     - ``test=fpcorner`` and the model's arithmetic cross-check on random full-range operands.
   * - R5
     - At ``LANES`` = 9 a tile's neurons span three banks and its drain is wider than a beat. At
       ``LANES`` = 4 a beat carried one tile's 64 bits.
     - medium
     - Rows, feed slices and drains are defined in input-neuron order for any ``LANES``.
     - RTL elaboration at ``LANES`` = 4, 8 and 9.
   * - R6
     - A beat opens a sample with two surviving deltas of one slot. The old miss cost three cycles and
       the second survivor reached its accumulator at edge 19 or 20.
     - medium
     - A miss decides from the bank outputs, one cycle. Latencies are 12 on a hit, 13 after a miss and
       16 for that second survivor.
     - ``test=latency``.
   * - R7
     - A full-rate mask stream with fills first leaves a backlog that never drains, and a later fill
       waits for the whole stream.
     - medium
     - Fills go first, every bank that no fill uses retires one waiting write a cycle, and
       ``mask_ready`` falls only when the write buffer is full.
     - ``test=workload`` (mask stream at full rate during delta traffic).
   * - R8
     - A beat carries two samples of one slot. Each wavelet's fill evicts the other's line and the beat
       never leaves the mask stage.
     - medium
     - Each wavelet is decided from its own line or its own fill, so a beat needs at most two fills.
     - ``test=misuse``.
   * - R9
     - ``rst_n`` arrives 450 ps into the cycle, too late to lower a ready in the same cycle or to reach
       the tiles.
     - medium
     - ``rst_n`` is registered at its pin, once more for each tile column and inside each tile. The
       interface gives the reset's timing and minimum length.
     - ``test=reset``, the four-state reset simulation (``make reset-sim``) and routed timing of
       the reset paths.
   * - R10
     - ``gout_ready`` arrives at 400 ps and would have to stop a 1,024-flop egress chain across the die.
     - medium
     - ``gout_ready`` is registered at its pin and the gout register has a two-entry skid buffer.
     - ``test=random`` and ``test=backpressure`` (``gout_ready`` toggled at random and in patterns)
       and routed timing of the gout paths.
   * - R11
     - The path from the clk pin to a south tile's clock pin is over 300 um, and repeated M4 to M6
       wire at SS puts the insertion at 636 to 676 ps against the cap of 640 ps.
     - medium
     - An M7 trunk with a double width and spacing rule and low-Vt buffers kept out of the leakage ECO.
       As built, the trunk's vertical runs are on M7 and its horizontal runs on M6, and its rule
       doubles the spacing alone, since the kit has no M7 width at twice the least.
     - The project's clock report (``make clock-report``), flat across both routed levels at SS and
       FF in both modes. Insertion 467.1 ps and skew 75.6 ps at SS in ``signoff_1``.
   * - R12
     - The top's own cells fill about 14% of its free area against the 63% starting figure, and tiles
       sized from the plain netlist reach 73% after scan insertion.
     - medium
     - Tiles are sized at 70% from the scan-mapped netlist and the top's cells are placed at 63% in
       their regions. Both figures are reported.
     - The project's floorplan check and the README table.
   * - R13
     - A MASK_PTR write waits at the ingress while mask beats keep arriving on their own port, so the
       pointer changes at no defined point in the stream.
     - medium
     - ``mask_ready`` is low from three cycles after the write is accepted until the pointer is loaded.
       Beats before that use the old pointer and later ones the new.
     - ``test=config``.
   * - R14
     - A sum just below 2^-126 that rounds to 2^-126, and the sign of a flushed zero, were not
       specified, so RTL and model could differ at that boundary.
     - medium
     - The flush test is made on the rounded sum, and a flushed result is +0.
     - ``test=fpcorner``.
   * - R15
     - The top does not keep the tiles' port budgets (357 ps after the mean clock arrival). On
       ``g1`` the feed weights reached tiles 1, 2, 4, 5 and 6 26 to 239 ps late, ``scan_en`` all
       tiles 8 to 86 ps late, and the egress needed ``drain_valid`` 280 to 292 ps before the budget
       allows. Release 1.0 broke the same budgets (tile 4's feed 100 ps late).
     - high
     - Fences for the feed registers above their tiles were tried and dropped, since the placer then
       kept every other cell out of the band. Each tile port now has its own budget from the routed
       top's shares with 60 ps of margin, the top is laid out against budget views of the tile, its
       recovery keeps the tile pin paths, and ``drain_valid`` only starts the egress chain. Every
       tile pin is within its budget on the closed and the recovered top (least headroom 42.4 ps at
       SS, 23.5 ps at FF). Closed.
     - The tile budget check ``make tile-budgets`` in CI and ``make signoff``, with its bad input
       (`tile_budgets_1`, `signoff_4`).
   * - R16
     - Setup at SS was +2.4 ps with 333 endpoints under 30 ps, led by ``u_tile_3/drain_valid`` into
       the load enable of egress beat 4, which tiles 3 and 4 load from opposite corners. The leakage
       ECO keeps 5 ps of setup in hand on ordinary pins.
     - high
     - With R17 and R18 the worst paths moved into the mask unit (+1.5 ps) and 21 endpoints are
       under 30 ps. The ECO swaps only where slack allows, and its timing is checked at every
       corner.
     - ``make eco-timing`` at both levels, the sign-off runs of both recovery configurations, and
       flat timing of the recovered levels.
   * - R17
     - The router pins stood on the west edge beside the west mask bank, 78 to 115 um from their
       head registers, and ``gin_data`` met by +16.9 ps.
     - medium
     - The router pins are held to the band below the front end's room (8ed9998). ``gin_data[16]``
       then meets by +60.4 ps.
     - Sign-off timing of the ports, and the floorplan check's pin edges.
   * - R18
     - ``scan_en`` entered on the east edge and reached the room, which holds most of the top's
       flops, through 17 buffers (+10.6 ps in func mode).
     - medium
     - ``scan_en`` enters at the west edge at the band's foot (8ed9998): +107.2 ps.
     - Sign-off timing of ``scan_en``, and the floorplan check, which expects it on the west edge.
   * - R19
     - Eight registers of ``u_weights.g_column[1].row_address`` lay 47.7 to 48.1 ps after the mean
       arrival at SS, over the 44.6 ps rule.
     - low
     - On the layout of 8ed9998 no top register lies beyond 44.6 ps. Four memory clock pins lie 45.6 to
       48.9 ps early, which the rule does not cover.
     - The sign-off's port skew item (``port_skew/func/SS/clk``).
   * - R20
     - The upper memory row ended 0.024 um above the core, since the macro grid rounded its place up.
     - low
     - The row's place is rounded down to the 0.048 um grid.
     - The floorplan check and the sign-off's placement check.
   * - R21
     - Most of the top's own chain pins lie on the south edge, while the plan put them on the east.
     - low
     - The specification states that each chain's pins go to the nearer of the south and east edges.
     - The floorplan check's pin edges.
   * - R22
     - The tile's supply now enters on its M5 straps, and neither level's drop analysis covers an M5
       strap between two of the top's M6 straps (reasoned at about 0.13% a rail).
     - low
     - The estimate is kept against the top's 2% in the specification (Power grid).
     - The drop checks of both sign-off runs. The estimate itself is not run.
   * - R23
     - The floorplan check's band range was moved to the band and the room together (35 to 75%) while
       the specification still gave 40 to 75% for the band alone, where the placed band held 34.3%.
     - low
     - The specification derives the new range: the scan-mapped cells alone fill 35% of the band and
       the room.
     - The floorplan check in CI.
