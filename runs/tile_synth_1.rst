tile_synth_1: first synthesis of the tile at full size
======================================================

The tile RTL at LANES = 8 (working tree of the RTL, not yet committed, with the per-lane
accumulator read select) was synthesized by ``make synth LEVEL=bdc_tile`` against the func
constraints at 892.8 ps.

======================  ===========================
figure                  value
======================  ===========================
cells                   13,189
registers               2,509 (all DFFHQNx*)
clock gates             9 ICGx1, as instantiated
cell area               1,857.9 um2
scan-mapped area        2,040.8 um2
RVT / LVT / SLVT        57.5% / 22.4% / 20.1%
slack (layout estimate) +3 ps (FLOW-040)
slack (ideal, fan-out)  -77 ps, before any repair
run time                9 s on 4 threads
======================  ===========================

The synthesis estimate meets the clock and the SLVT share is under the 25% that closure keeps.
The latest path of the estimate runs from the delta input register (``in_delta[1]``), which
is read by all eight lanes, through the exponent sum to ``product_exponent``.

Size. The specification's estimate is 38,000 cells a tile. The measured tile is about a third
of that, and LANES = 9 would give only about 14,800, so no value in the allowed range reaches
the estimate. The tile outline is therefore derived from the measured area
(``tile_place_1``), not from the plan's 88 by 74 um.

Not checked: equivalence of the netlist to the RTL (the stages are written to
``build/bdc_tile/synth_stages``), and synthesis of the top, whose file list in its design
description lacks ``bdc_fifo.sv`` and ``bdc_slot_queue.sv``. With those two files added on the
command line the top synthesized with the eight tiles as black boxes (24,109 cells).
