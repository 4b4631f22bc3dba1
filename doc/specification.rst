Runner-BDC specification
========================

Runner-BDC is the backward delta core of one compute core of the wafer-scale training processor. It takes
gradient wavelets from the core's router, drops those whose output neuron was inactive in the forward
pass, and multiplies each surviving delta by one row of the transposed weight block. The products are
added in FP32 for each input neuron and sample slot, and an end-of-sample wavelet returns the slot's sums
to the router as BF16. The block runs on one clock, ``clk``, at 1.12 GHz (892.8 ps) and is signed off at
the SS corner (0.63 V, 100 C) of ASAP7. What is seen at the ports and registers is specified in the
interface document (Runner-BDC interface), which this document does not repeat.

Levels
------

============  ==============  =========  =====================================================
Level         Module          Copies     Contents
============  ==============  =========  =====================================================
bdc_top       ``bdc_top``     1          front end, 22 SRAM macros, feeders, egress, eight tiles
bdc_tile      ``bdc_tile``    8          ``LANES`` lanes with their accumulators
============  ==============  =========  =====================================================

The tiles are ``u_tile_0`` to ``u_tile_7``. Tiles 0 to 3 form the north row from west to east and tiles
4 to 7 the south row, so tile column *c* holds tiles *c* and *c* + 4. ``LANES`` is the sizing parameter
(range 4 to 9, set to 9 from the first synthesis) and is a constant of the design package, so the tile is instantiated without a
parameter override. Tile *t* owns input neurons ``LANES * t`` to ``LANES * t + LANES - 1``, wherever they lie
in the weight banks. The number of weight banks (``2 * LANES``), the feed slices and the egress packing
follow ``LANES``, and the floorplan is derived from it.

Modes are ``func`` (clk at 892.8 ps) and ``shift`` (scan shift, clk at 5 ns).

Pipeline
--------

Edges are counted from the cycle in which a beat is accepted on gradient in, for a mask line hit and no
contention.

=====  ==============  =======================================================================
Edge   Unit            Work
=====  ==============  =======================================================================
1      bdc_ingress     input register at the west edge, type decode, line tag compare
2      bdc_mask        both wavelets looked up in the mask line buffer, survive decision
3      bdc_compact     survivors and end-of-sample markers written into the slot queues
4      bdc_issue       one queue head issued
5      bdc_weights     row address registered once for each tile column
6      bdc_weights     the weight macros capture the address
7      bdc_feed        each tile's slice registered beside its macros, with op, slot and delta
8      bdc_tile        tile input register
9      bdc_lane        BF16 by BF16 product, exact
10-12  bdc_lane        FP32 add in three stages, accumulator read at 10 and written at 12
=====  ==============  =======================================================================

A mask line miss reads the four banks at edge 2 from the ingress register and decides at edge 3 from
the bank outputs, so it costs one cycle. A delta therefore reaches its accumulator at edge 12 on a hit
and 13 after a miss. The second survivor of a beat that opens a sample also waits for the issue hold
(three cycles between issues of one slot), which gives 16 when its mask line must be filled. The
specification's limit is 18. Every tile
sees every operation in the same cycle, and nothing after the issue register stalls.

Units
-----

**Mask unit (bdc_mask).** Four 256x64 banks hold the mask words as the interface describes, so the four
words of one sample are read in one cycle. The mask line buffer holds one 256-bit mask for each slot with
its sample tag. A wavelet whose line holds another sample starts a fill, which reads all four banks,
retags the line and decides that wavelet from the bank outputs. Each wavelet is decided from its own line
or its own fill, so a beat needs at most two fills. A fill always goes first. Mask writes wait in a small
buffer, and every bank that no fill uses retires one waiting write a cycle. A write also updates a line
whose tag is its sample, a fill in progress included, and a waiting write to the sample being filled is
merged over the fill data. ``mask_ready`` falls when the buffer is full and for a mask pointer write.

**Compactor (bdc_compact).** Packs zero, one or two survivors a cycle into four slot queues of 16 entries
(two writes a cycle). An end-of-sample beat writes a marker into its slot's queue and the slot number
into the drain order FIFO. Each queue keeps arrival order, which fixes the order of additions of each
sample.

**Issue unit (bdc_issue).** Issues one queue head a cycle, chosen round-robin among the eligible slots.
A slot issued in cycle *t* is held in *t* + 1 and *t* + 2, because the accumulator is read at edge 10 and
written at edge 12. A survivor is eligible when its slot is not held. A marker is eligible when its slot
is not held, it heads the drain order FIFO and a drain credit is free. There are two credits, one for the
tile drain registers and one for the egress chain, and a credit returns only when its drain has left the
egress chain, so a drain in flight is never overwritten.

**Weight store (bdc_weights).** ``2 * LANES`` banks of 256x64 read at the survivor's neuron index. The
row address is registered once for each tile column, next to that column's banks. A configuration beat
waits at the ingress until every earlier survivor has read its row, then writes one bank.

**Feeders (bdc_feed).** Register the op (accumulate or drain), slot, delta and each tile's slice beside
the macros and drive them to the tile input registers. The north tiles lie just below the logic band. The
south tiles are reached on M7 over the north tiles.

**Tile (bdc_tile).** ``LANES`` lanes (bdc_lane). A lane multiplies the delta by its weight
(bdc_bf16_mul), adds the exact product into the slot's FP32 accumulator (bdc_fp32_add) and holds four
accumulators in flops, each with an empty bit that makes it read as +0. A drain op rounds the slot's sums
to BF16 (bdc_bf16_round), loads the tile's drain register and sets the empty bits.

**Egress (bdc_egress).** Loads the drain registers into a chain of ``LANES`` beats that runs west along
the band and shifts one beat a cycle towards the gout register at the west edge. ``gout_ready`` is
registered at its pin, the gout register has a two-entry skid buffer, and the registered copy stops the
chain. While the chain is free and a drain is pending or outstanding, its beat registers take the drain
registers in every cycle, and tile 0's ``drain_valid`` starts it. A tile's drain register holds a drain until the chain has taken it (the
credits above), so the valid reaches only the chain control and not the selects of 1,152 beat
registers, which it could not reach in time from the far tiles.

**Reset (bdc_reset).** ``rst_n`` is registered at its pin on the west edge, once more for each tile
column, and again inside each tile. All logic is reset from these copies: the front end from *r* + 1 to
*u*, the tiles from *r* + 2 and *r* + 3 to *u* + 1 and *u* + 2 (*r* the first cycle with ``rst_n`` low, *u*
the first with it high again). The ready registers take their value for a cycle in the cycle before it,
which no copy has reached in *r*, so the pin itself also holds both readies low: they are low from
*r* + 1 to *u* + 3 and rise only after the last copy has released, and a reset that starts before *u* + 4
of the last one lowers them from its own *r* + 1. A transfer of cycle *r* is lost with the state. The minimum length of 4 cycles lets the top's copy and the tiles' copy overlap, so no drain
loaded before the reset can reach the egress after it.

**Wrappers.** ``bdc_sram_256x64`` wraps ``fakeram_256x64`` and ``bdc_clock_gate`` wraps the
``ICGx1_ASAP7_75t_R`` clock gate. The block has no synchronizer, since every port is synchronous to clk.

Throughput
----------

With 50% dense masks two wavelets a cycle bring one survivor a cycle. The issue unit sustains one a cycle
while three or more slots have work, and the 16-entry queues carry a slot over short gaps. Sample ends
cost most, since a marker can wait for the drain order and for a credit while its slot's next sample
queues behind it. The testbench's workload run reports the rate as ``survivors_per_cycle`` against the
specification's 0.8. Its workload is 3,000 beats, each two deltas whose slots are drawn at random among
the four open samples, with an end of sample in place of a pair whenever the first slot drawn has taken
its sample's length; samples of 48 to 96 deltas (a second wavelet can add a few more) over 32 rows, 50%
dense masks, a mask word offered in every cycle and ``gout_ready`` high. The rate is the survivors
accepted over the cycles from the first to the last accepted delta beat.

Timing budgets
--------------

The clock period is 892.8 ps with 30 ps of setup and 8 ps of hold uncertainty, and every path carries a
5% early and late derate on cells and nets. Port budgets count from the mean clock arrival at the block's
registers, because the router and the forward core are balanced to the same latency. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 4 fF.

============================  ==========  =============  ==============================
Port                          Direction   Budget (func)  Register
============================  ==========  =============  ==============================
gin_valid, gin_data           in          360 ps         ingress register, west edge
gin_ready                     out         360 ps         ingress, west edge
gout_valid, gout_data         out         400 ps         gout register, west edge
gout_ready                    in          400 ps         pin register, west edge
mask_valid, mask_data         in          470 ps         pin register, north edge
mask_ready                    out         470 ps         pin register, north edge
rst_n                         in          450 ps         pin register, west edge
scan_in, scan_out             in, out     100 ps         first and last flop of a chain
============================  ==========  =============  ==============================

In shift mode every port has 2 ns. An input with a 360 ps budget leaves 892.8 - 360 - 30 = 502.8 ps, less
derate and setup, for the pin buffer and the wire to its register, so every functional port is registered
within a few micrometres of its pin.

The tile's ports are timed against budgets of their own, one for each port and the same for all eight
tiles. A budget is the top's share of the period at the tile pin: for an input, its latest arrival
after the mean clock arrival of the top's registers, and for an output, the time from the pin to the
capture, within the period and its setup uncertainty. The shares were read on the routed top at SS
(``make tile-budgets``, run ``tile_budgets_1``, the top with the egress of release 1.2 and the tile of
release 1.1), and each budget is the worst share of the eight tiles with 60 ps of margin, rounded up
to 5 ps, but never under 40% of the period (357.12 ps), the least that the port limits allow. Of the
margin, 40 ps covers the top's later changes: between the routed top of release 1.1
and that top, with the same floorplan and tile, the worst share of a port moved by up to 33.5 ps
(``feed_slot``). The other 20 ps covers the spread between the instances, since a tile's registers are
clocked up to 18.5 ps after the top's mean at SS (tile 2), and its outputs leave that much later than
its budget says. The least budgets come from the earliest shares at FF in both modes in the same way,
with 20 ps of margin (6.6 ps of movement between the same two tops and 13.6 ps of spread), and stay at
0 where the earliest share lies above the margin. Shift mode uses the least budgets of the functional
mode, which the tile's hold repair sees. The shift-mode shares were read in the same run on the first top
laid out against the budgets (below).

===========================  ==========  ============  ==========  ============  ============
Tile port                    Direction   Top at SS     Budget      Top at FF     Least budget
===========================  ==========  ============  ==========  ============  ============
feed_weight                  in          452.8 ps      515 ps      35.3 ps       0
feed_delta                   in          311.7 ps      375 ps      31.0 ps       0
feed_valid                   in          285.0 ps      357.12 ps   32.8 ps       0
feed_op                      in          281.2 ps      357.12 ps   39.9 ps       0
feed_slot                    in          307.8 ps      370 ps      39.1 ps       0
rst_n                        in          261.4 ps      357.12 ps   52.7 ps       0
scan_en                      in          382.5 ps      445 ps      74.7 ps       0
scan_in                      in          269.7 ps      357.12 ps   14.5 ps       -10 ps
drain_valid                  out         341.2 ps      405 ps      39.4 ps       0
drain_data                   out         425.6 ps      490 ps      -4.5 ps       -25 ps
scan_out                     out         217.4 ps      357.12 ps   15.5 ps       -5 ps
===========================  ==========  ============  ==========  ============  ============

In shift mode every tile port has 2 ns, as the top's own ports do, except the chain ports, which pass
straight to the top's scan pins and so have 2,225 ps (the top's 2,163.5 ps at SS with the same
margin). The feed weights of the far tiles arrive last, from the weight banks at the east end, and
the top's ``scan_en`` tree reaches the tiles after 8,497 of the top's own flops. The egress needs the
drain data of the south tiles early, because the beat registers lie in the band. Only tile 0's
``drain_valid`` is used, by the egress chain control (Egress above), and the other tiles'
``drain_valid`` pins are left unconnected.

The top is laid out against the budgets, not against the tile's own paths. Its layout reads the tile
by budget views (``scripts/budget_view.py``), the tile's own timing views with each port arc moved
by a constant so that it gives the port's budget at the smallest slews and the tile's 4 fF load,
counted from the tile registers' mean clock arrival (139.5 ps at SS and 84.5 ps at FF from the tile's
clock pin) and net of the 5% derate that the top applies to them: the setup arcs and latest output
delays at SS, the hold arcs and earliest output delays at FF. The sign-off and the flat timing read
the tile's own views. The leakage recovery of the top keeps the paths to and from the tile pins as
they closed. ``make tile-budgets`` checks every tile pin of the routed top against the budgets, in
both modes at SS and at FF, and fails on any pin outside its budget.

Sizing
------

``LANES`` was set from the first synthesis of the tile at the slow corner, with the same RTL at each
value:

=======  ======  =====  ==========
LANES    cells   flops  area (um2)
=======  ======  =====  ==========
4        6,752   1,273  946
8        13,520  2,509  1,880
9        15,064  2,818  2,101
=======  ======  =====  ==========

Each lane adds about 1,544 cells to a fixed part of about 1,170, so the estimate of 38,000 cells a tile
would need about 24 lanes. The range allows at most 9, which comes nearest, so ``LANES`` is 9. The block
then has 18 weight banks and 22 macros, a tile's slice is 144 bits (neurons 9 *t* to 9 *t* + 8, which
span three banks), and a drain takes nine beats. The top's own logic synthesizes to about 28,500 cells
(8,425 flops) against its estimate of 32,000.

Floorplan
---------

The outline is 1.5:1, 302.94 x 201.96 um (61,182 um2). The tile array (two rows of four) fills the
south part of the core from its west to its east edge, and its width sets the die's. The 22 macros
(16.72 by 42 um) stand in two rows of 11 along the north edge, unrotated, since every macro pin is on
its west edge on M4 and is reached on M5 and above over the macros. In each row a mask bank stands
mirrored at the west edge and the other unmirrored 83.7 um further east, so that both face their pins
into the room between them, where the front end (ingress, mask logic, compactor, queues, issue,
configuration, reset) is placed beside the router pins. The nine weight banks of the row follow
together up to the east edge in bank order, in mirrored pairs whose pin edges face a 2.88 um channel
and a last bank on its own, the north tiles' banks in the upper row and the south tiles' in the lower
row. The band between the lower row and the tiles, 18.8 um tall within the macros' halos, holds the
feeders, the column registers and the egress chain.

The tiles route on M1 to M5 and the top on M1 to M7, so the top's east to west wires cross the tiles
on M6. Over a memory only M5 and above are free, and with tiles that took M6 the top's only
horizontal layer over the tile rows was gone, which is why the goal outline with release 1.0's tiles
left a band of 3 to 11 um that could not carry the top's traffic (see the run records of the
floorplan at the goal outline). M8 and M9 carry the core's power grid.

Each tile is sized at 78% utilization from its scan-mapped netlist (2,307 um2 of cells at ``LANES`` =
9) over a core 70.85 um wide, which gives 155 rows and a tile of 73.0 x 44.0 um. At 80% the tile's
hold repair ran out of room. Four tiles at a pitch of 75.07 um (2.06 um channels) and the core
margins give the die's width, and the 1.5:1 rule its height. The stack then holds the two tile rows
and the 4.05 um channel between them (94.2 um with the south margin), the band and the memory rows
(84.6 um with their 0.58 um gap).

=========  ===========  ==================================================================
Level      Goal         Derivation
=========  ===========  ==================================================================
bdc_tile   3,600 um2    scan-mapped cells (2,307 um2) at 70%, with the core margin; as built
                        at 78%, 73.0 x 44.0 um (3,213 um2)
bdc_top    61,600 um2   eight tiles (28,560 um2), and the top's own scan-mapped cells
                        (5,092 um2) with the 22 memories (15,449 um2) at 63% of the rest
                        (32,600 um2), at 1.5:1 about 304 x 203 um; as built 302.9 x 202.0
                        um (61,182 um2)
=========  ===========  ==================================================================

Both levels meet their goals. The band and the room together measure about 14,500 um2 (21.0 um by
the core's width, and 89.5 um between the mask banks by the rows' 84.6 um), so the top's scan-mapped
cells alone fill 35% of them, and the top's own cells fill about 29% of its free area (die less
macros and tiles).

The floorplan check holds these figures of the placed levels within ranges: the tile's cells between
60% and 85% of its core, the top's own cells between 15% and 70% of its free area, and the cells of
the band and the room between 35% and 75% of them. The low ends catch a die that has grown beyond
what its cells and the tile array need, and the high ends leave room for the tree and for timing
repair.

Router pins, ``rst_n`` and ``scan_en`` are on the west edge within the band, below the front end's
room, since the west mask bank takes the edge above it. ``scan_en`` enters at the band's foot,
nearest to the room that holds most of the top's flops, and its tree runs east along the band to the
tiles. Mask pins are on the north edge above the room, ``clk`` at the middle of the north edge, each
tile column's scan pins on the south edge below it, and the top's own chain pins on whichever of the
south and east edges lies nearer to a chain's ends. Each tile's pins are on its north edge on M5, above the lanes
that use them. The registers of ``gout_valid`` and ``gout_data`` and their output inverters are
fenced beside their pins, because the output budget of ``gout_data`` is counted from a clock that can
arrive 55 ps earlier than the top's own registers (in flat timing, from a tile register), while the
egress chain that feeds them has a whole cycle to cross the band.

Clock
-----

The insertion delay from the block's clock pin to any flop or SRAM is at most 640 ps, of which at most
380 ps lies inside a tile, and the skew is within 120 ps across the block and 60 ps inside a tile. The
targets are 250 ps and 40 ps of skew inside a tile, about 220 ps from the clk pin to the tile clock pins,
and 600 ps and 100 ps across the block. The top's tree is a balanced trunk from the clk pin to the eight
tile clock pins and to the top's registers, with the SRAM clock pins on the register tree. The branch to a
south tile runs about 270 um from the clk pin (over 300 um at release 1.0's outline, which repeated M4
to M6 wire could not cover within the budget at SS), so the trunk is routed on M7 and uses low-Vt buffers that the leakage ECO leaves alone. M7 runs north to south
and M8 carries only the grid, so the trunk's east to west runs take M6. The trunk's rule doubles the
spacing alone, because the kit allows no M6 or M7 wire between 0.032 and 0.16 um wide. Each tile's clock
pin is buffered so that its flops' mean arrival meets that of the top's registers, and every top
register lies within 5% of the period (44.6 ps) of that mean. Each tile's SS and FF Liberty views carry
its insertion delay.

Scan
----

Full scan with fine clock gating. Scan flops replace plain ones after the floorplan, and chains are
stitched by placement after global placement, at most 450 flops each against the specification's limit
of 500. Each tile has 10 chains on its own ports, which the top passes to its scan ports, and the top's
flops form 24 chains of their own. Each clock gate's test enable is ``scan_en``. In shift mode
``scan_en`` is 1 and ``rst_n`` is inactive.

Power grid
----------

Tiles have M1 and M2 rails and M5 straps, with their supply pins on the M5 straps. The top adds M5
straps over the SRAMs' M4 supply pins, M6 straps over each tile at 10.752 um (every other pitch of its
own, since M6 carries its east to west wires there) joined to the tiles' M5, M7 straps over the whole
die, and the M8 and M9 straps of the core's grid, which feeds the block at points on every M9 strap every 40 um. The static
drop limit of 3% per rail is shared as 1% in the tile and 2% in the top, because the drops of the two
levels add. Each macro counts 4 mW. The tile's check feeds it over the whole length of its M5 pins,
and the top's sees the tile only at those pins, so the current along a tile's M5 strap between two of
the top's M6 straps is in neither. Reasoned from the tile's 6.4 mW over its 13 straps a net and the
M5 sheet resistance, that drop is about 0.9 mV (0.13%) a rail, which the top's share must leave
room for.

Vt mix and leakage
------------------

Synthesis maps to RVT, LVT and SLVT, and closure keeps SLVT at or under 25% of each level's cells
against the specification's 28%. The leakage ECO then swaps cells on the closed database towards RVT by
slack, to at least 35% RVT and at most 28% SLVT, with every mode and corner met, and reports TT leakage
before and after.
