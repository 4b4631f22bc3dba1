tile_signoff_2: whole sign-off run of the tile, recorded
========================================================

``signoff run signoff/bdc_tile.toml -j 5`` at commit ada1051, on the routed tile of `tile_route_1`_
(the same synthesized netlist, ``final.def`` and ``final.gds`` as `tile_signoff_1`_), after
``signoff run signoff/bdc_tile.toml -j 6 --record`` had written ``runs/signoff.csv``. That recorded
run passed every check but ``record`` itself, which failed only on the pending row that had stood for
the missing record. With the row removed and the figures committed, the run took 39 minutes beside the
landing checks and ended::

    PASS  equiv        5 of 5 items passed, 77 s
    PASS  lvs          7 of 7 items passed, 104 s
    PASS  routing      6 of 6 items passed, 341 s
    PASS  rtl          6 of 6 items passed, 747 s
    PASS  slack        30 of 30 items passed, 781 s
    PASS  bench        14 of 14 items passed, 1556 s
    PASS  power        3 of 3 items passed, 1696 s
    PASS  clocks       10 of 10 items passed, 1754 s
    PASS  coverage     3 of 3 items passed, 1925 s
    PASS  ir           2 of 2 items passed, 2055 s
    PASS  gatesim      22 of 22 items passed, 2239 s
    PASS  drc          3 of 3 items passed, 2240 s
    PASS  mutants      2 of 2 items passed, 2339 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=====================  ==================
figure                 value
=====================  ==================
setup slack            +32.6 ps
hold slack             +5.7 ps (FF)
power                  6.33 mW
cell area              2,474.6 um2
wire length            60,111 um
synthesized cells      15,064
=====================  ==================

Notes that the run printed and that limit what it says: the DRC deck ran on 36 of the die's 40
windows, and 14,898 markers in 11 rules that stock blocks also break were not judged; the drop
analysis fed each supply over its nine M6 pin shapes; in the rtl check 250 of 8,599 compare points
rest on 20,000 random cycles rather than a proof.

.. _tile_route_1: tile_route_1.rst
.. _tile_signoff_1: tile_signoff_1.rst
