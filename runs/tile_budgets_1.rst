tile_budgets_1: tile port budgets that the top keeps
====================================================

Until release 1.1 every tile port had one budget, 357 ps (40% of the period) after the mean clock
arrival, and the top was laid out against the tile's own timing views, which know nothing of it. On
the routed top of release 1.1 sixteen tile pins were outside their budget (``make tile-budgets``,
then a report). The feed weights reached tiles 1, 4, 5 and 6 up to 80.6 ps late, and the egress
needed ``drain_valid`` up to 201.6 ps and the drain data of tiles 3, 4 and 7 up to 85.7 ps before
the tile's budget let it deliver them. Flat timing closed all of these paths, so a tile ECO judged
against its own constraints could break the top unseen. The runs below used the flow's stages at
4 threads (8 for detailed routing) on a worktree of main at f2559a1 with the edits named, ending
at 3cd5a02. Timing is setup at SS and hold at FF.

The check
---------

``make tile-budgets`` became a check. It runs one session for each mode and corner (func and shift,
SS for setup and FF for hold), each with its own corner's cells and tile view and the top's
extracted wires. It reads each port's budget from the tile's own constraints, so the two cannot
drift apart, and reports for each tile and port the top's share of the period at the pin against the
budget: the latest arrival after the mean arrival of the top's registers for an input, and for an
output the time from the pin to the capture within the period and its setup uncertainty. At FF the
earliest share is checked against the least budget. A pin held by case analysis (``scan_en`` and
``rst_n`` in shift) or left unconnected by the top is listed as such, and a pin without an arrival
or a path otherwise stops the session with an error. The check fails on any pin outside its budget.

On release 1.1's top with the old constraints it repeats the report within 0.1 ps (16 pins outside
at SS) and adds one miss at FF, tile 2's drain data needed held 4.7 ps longer than the tile's least
budget allowed. On that release's recovered top 23 pins were outside: the recovery had made
``drain_valid`` due 50 ps sooner and ``scan_en`` 41 ps later, since it spends slack that the budgets
do not see.

``make tile-budgets-fault`` cuts the budget of the pin with the least headroom at SS by the largest
headroom that the check found, and must see that pin fail. On the final top::

    cut u_tile_5 feed_weight* by 313.6 ps, its headroom 73.4 ps, budget 515.0 to 201.4 ps
    tile budgets func ss: 8 of 81 tile ports outside their budget, least headroom -240.2 ps at u_tile_5 feed_weight*
    tile-budgets-fault: the cut budget was caught

Both run in ``make signoff`` (the check on the closed and on the recovered top) and in CI.

What changed and why
--------------------

1. The egress (876d9f2). One ``drain_valid`` selected the data of 128 beat registers per beat,
   1,152 in all, so the top needed it 201.6 ps before the tile's budget let it come, and no budget
   that left the tile its own path could cover that. A free egress chain now takes the tiles'
   drain registers in every cycle, and tile 0's ``drain_valid`` only starts the chain. The tiles'
   drain registers hold a drain until the chain has taken it, because of the drain credits, so the
   ports and the bench see the same behaviour, and the eleven bench runs pass. Rebuilt with
   release 1.1's tile, the top needs tile 0's ``drain_valid`` 15.9 ps inside the old budget, and the
   other tiles' valids are left unconnected. Setup fell to +9.0 ps on the chain control's path to
   the beat selects (``u_egress.skid_count[0]`` to ``g_beat[7].data[101]``).

2. Per-port budgets, from that top. Each is the worst share of the eight tiles with 60 ps of margin,
   rounded up to 5 ps: 40 ps for the top's later changes (the worst share of a port moved by up to
   33.5 ps between release 1.1's top and this one, at ``feed_slot``) and 20 ps for the spread of the
   tiles' own clock arrival about the top's mean (up to 18.5 ps at SS). The derivation and the table
   are in the specification, Timing budgets; ``scripts/tile_budget_table.py`` prints it from the
   check's reports.

3. The tile closed against them at +17.0 ps and +7.6 ps. The top, rebuilt with the new tile views
   and still laid out against them, failed the check: ``scan_en`` reached tile 3 51.3 ps late and
   tile 7's drain data was due 69.8 ps early. Single pins had moved by up to 145 ps between two top
   runs, because the top's repair sees only the tile's real arcs, which leave these paths hundreds
   of ps of slack. No margin covers that, so the top has to see the budgets.

4. Budget views. ``scripts/budget_view.py`` writes, from each of the tile's own views, one whose port
   arcs are moved by a constant so that each gives its port's budget at the smallest slews and the
   tile's 4 fF load, counted from the tile registers' mean clock arrival (138.9 ps at SS, 84.1 ps at
   FF, written by the views session): setup arcs and latest output delays at SS, hold arcs and
   earliest output delays at FF. The top's layout reads these, while sign-off, flat timing and the
   hand-off read the tile's own views. The first top against them closed at +1.6 ps, on tile 1's
   ``scan_out`` to the top's scan pin, with the check passing by 42.5 ps. The top derates the view's
   delays by 5% as it does its cells, and the budget carries its derate already, so the output
   delays are now divided by the derate: setup then read +6.4 ps and the check 19.5 ps. Shift mode
   failed: the chain ports pass straight to the top's scan pins, which take 2 ns of their own, so
   ``scan_in`` and ``scan_out`` reached 2,163.5 ps against 2,000. They now have 2,225 ps in shift.

5. Hold. The sign-off's slack check on that tile read hold +5.8 ps (``signoff run --only slack``),
   below release 1.1's +7.5 ps, on the chain inputs in shift, whose least budget (-15 ps) was tighter
   than the functional one that the tile's hold repair sees. Shift now takes the functional least
   budgets, the FF margin is 20 ps (6.6 ps of movement and 13.6 ps of spread), and the tile's hold
   repair on global routes aims for 10 ps instead of 8.

6. The floor. The first sign-off run of the new tile failed its constraint item: the port limits
   want every maximum budget at 40% of the period or more, and five derived budgets were under it
   (``feed_valid`` and ``feed_op`` at 345 ps, ``rst_n`` at 325, ``scan_in`` at 330, ``scan_out`` at 280).
   Those five now have 357.12 ps, and the tile and the top were built again.

7. The top's leakage recovery keeps the paths to and from the tile pins as they closed: 15,297 pins
   on them lose no setup, and the 505 cells below RVT on them are not swapped.

Results
-------

The last builds are those of 3cd5a02 with the five budgets raised (step 6). Flow figures are the
stages' own reports, setup at SS against the budget views for the top, and hold at FF.

==========================================  ==================  ===================  ===========
Figure                                      release 1.1         tile_budgets_1
==========================================  ==================  ===================  ===========
tile, routed                                +24.8 / +7.8        +23.7 / +9.7         setup/hold
tile recovery                               n/a                 +5.0 / +9.7
top, routed                                 +32.7 / +9.2        +41.9 / +10.6        see above
top recovery                                n/a                 +5.0 / +10.5
flat, closed levels                         +24.8 / +7.8        +23.7 / +9.7
flat, recovered levels                      +4.4 / +8.1         +0.6 / +9.7
tile pins outside budget, closed top        16 (SS), 1 (FF)     0
least headroom, closed top (func SS / FF)   -201.6 / -4.7       73.4 / 27.0
least headroom, closed top (shift SS / FF)  not checked         50.1 / 27.0
least headroom, recovered top               -251.6 (func SS)    73.4 / 27.4, shift 45.1 / 27.4
block insertion and skew at SS              306.2 to 435.0, 81.8  274.1 to 388.2, 71.4   limit 640, 120
block skew at FF                            45.2                38.7
top's own cells (threshold check)           44,499              41,986
SLVT share, closed tile / top               8.6% / 2.6%         9.2% / 3.6%          limit 28%
tile recovery RVT / SLVT                    79.8% / 2.0%        79.0% / 2.8%
top recovery RVT / SLVT                     96.7% / 0.3%        93.7% / 0.4%
tile leakage at TT, closed to recovered     23.62 to 9.70 uW    23.20 to 10.72 uW
top's own cells at TT, closed to recovered  34.54 to 21.35 uW   36.08 to 20.22 uW
==========================================  ==================  ===================  ===========

The egress change took 2,513 cells from the top's own (44,499 to 41,986). The recovered levels keep
0.6 ps of setup flat, less than release 1.1's 4.4 ps, because each level's recovery spends its slack
down to 5 ps against its own views.

The floorplan, routed, equivalence, scan shift, reset, clock and view checks passed on both
levels, and the drop check's feed points came out unchanged. The bench, design and coverage checks
of the top passed on the new egress (``signoff run --only design,bench,coverage,mutants``).

Not done here: the sign-off runs, which ``make signoff`` makes.
