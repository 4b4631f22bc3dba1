top_route_1: first routed top
=============================

``make LEVEL=bdc_top final gds picture`` on 8 threads, from the floorplan on, with the tile
routed to its final database and its views written from it. The routing stages read the tile's
SS and FF views together, so hold is repaired at both corners, and route the top's signals on M2
to M7. The tiles block M1 to M6 inside, and M8 and M9 carry only the supply grid.

Four faults stopped the first tries. Global routing refused the placed top at once, since the
top's own chain port ``scan_in[5]`` had been placed on the tile chain port ``scan_in[26]``. The
chain ports are now stepped along the edge past any port already there. Global routing then
overflowed by 2,670 tracks along the 6 um channel between the tile rows. The placer had filled
it with about 3,650 cells (789 flops among them) at the south tiles' 330 pins each, whose wires
can only come down over the north tiles on M7. The channel's rows now end west of the tile
array. Detailed routing then left 335 violations. 227 of them lay at the south tiles' pins,
hemmed in by the core's M5 and M6 straps along the channel, which the tile grid's halo now keeps
out of it. The other 26 lay at each memory's end pin, 0.048 um from the edge that abutted the
row above, so the two memory rows now stand 0.576 um apart.

Global routing also no longer runs a second design repair. At placement that repair has already
buffered for slew and load. Here it buffered 9,361 nets over and into the tiles, which took
setup from -70.7 to -320.8 ps before timing repair, and the overflow rose from 697 to about
2,600 tracks. The held-back share of each layer is 0.15 (M7 0.10), where 0.25 left 697 tracks of
overflow.

==========================  =======================  ========================  ==================
figure                      first try                channel free, no straps   memory rows apart
==========================  =======================  ========================  ==================
global route overflow       2,670 tracks             35 tracks                 29 tracks
after repair (incremental)  n/a                      226 tracks                416 tracks
router violations           n/a                      26                        0
setup SS / hold FF (ps)     n/a                      +51.6 / -14.0             +33.0 / -4.3
==========================  =======================  ========================  ==================

The overflow left after the repair's incremental route lies within the capacity held back for
the detailed router (``GRT-9010 ... all have free tracks``), in the band's west end by the
ingress and mask logic. The detailed router converged in 310 s to no violation, and the check
with fillers in is clean.

Result, from ``build/bdc_top/reports/final_summary.txt`` with extracted wires:

=======================  ==================  ==================
figure                   SS                  FF
=======================  ==================  ==================
setup WNS / TNS          +33.0 ps / 0        +218.1 ps / 0
hold WNS                 +22.8 ps            -4.3 ps
=======================  ==================  ==================

At global route, before and after repair, setup at SS went from -65.2 to +26.8 ps and hold at FF
from -42.3 to +9.0 ps, with 5,241 hold buffers. Cells grew from 37,097 after the tree to 42,760
(70.8% of the core, 6,894 um2 of the top's own cells), signal wire is 788,839 um, and the trunk's clock wire lies 28% on M7 and
64% on M6. The worst paths::

     +33.0  gin_data[18] -> u_ingress.head_bit_select[59]        setup, SS
      -4.3  u_weights.g_bank[8].bank_ce -> bank 8 memory ce_in   hold, FF
      -0.8  u_weights.g_bank[8].bank_we -> bank 8 memory we_in   hold, FF

The hold misses are at one memory, whose clock arrives 34 ps after its driving flops' at FF.
Global routing estimated them at +9 ps. One slew limit is missed at SS (``remap11653/B2``, 323
against 320 ps).

Stage times on 8 threads: floorplan 5 s, placement 40 s, clock tree 37 s with its reports,
global route 46 s, detailed route and fillers 5 min 23 s, final database 20 s, GDS 40 s (the
tile's GDS streamed again with it), picture 16 s.

GDS. ``build/bdc_top/final.gds`` holds the top's wires and vias, the kit's cells, and each tile
from ``build/bdc_tile/final.gds`` whole. The kit ships no layout for ``fakeram_256x64``, so its
22 instances are empty cells under that name (black boxes). The picture of the routed top is
``build/bdc_top/reports/final.png``.

Sign-off
--------

``signoff run signoff/bdc_top.toml -j 8`` on the routed top, in a copy of the repository whose
configuration did not yet read ``signoff/bdc_top.power.toml``. Passed: placement, size, design,
structure, grid, crossings, rtl, lvs (the tiles from their GDS, the memories as black boxes),
macros, equiv, electrical, parasitics, corners and routing (6 of 6, no marker). Failed::

    fail hold/func/SS: -0.002717 ns, gin_data[35] to u_ingress.g_skid[2].data[35]; 2 of 29719 endpoints
    fail hold/func/FF: -0.007758 ns, mask_data[6] to u_mask.word_data[6]; 11 of 29719 endpoints, 0.03618 ns in all
    fail hold/shift/SS and hold/shift/FF: the same paths
    fail bench run/test=reset: MISMATCH cycle 3457: stimulus used 16 unwritten memory words
    error coverage run: the same reset test

Setup is met with +56.0 ps at SS and +241.1 ps at FF. Sign-off times the port inputs' hold
worse than the flow, which read them with margin, and it finds the flow's own miss at the bank 8
memory too (-6.2 ps at FF, an estimate from the memory's typical view). The reset test ran on a copy of the bench taken while an edit
of it was in progress, and the committed bench passed it in the tile's sign-off run. The levels
check needs the tile's own passing run on the same GDS, which this copy did not have.

At the time of writing the run had passed 14 checks, failed 2 and stopped on coverage, with four
not applicable. The checks still running (drc, power and ir, levels, clocks and the rest) had
not reported, so none of them counts as passed here.
