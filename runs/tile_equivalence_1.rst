tile_equivalence_1: placed tile against the RTL
===============================================

``make LEVEL=bdc_tile equivalence`` on the tile at nine lanes: synthesis, floorplan, placement,
the netlist written from the placed database (``build/bdc_tile/placed.v``) and the
equivalence check against the RTL, on 4 threads. The tile was checked with ``scan_en`` held at 0,
``scan_out`` taken off both designs, and the inner stages of synthesis as hints
(``tools/README.rst``, Equivalence).

=====================================  ==============================================
figure                                 value
=====================================  ==============================================
verdict                                equivalent (exit 0)
outputs compared                       145
registers, RTL / netlist               2,836 / 2,827
instances dropped                      521 in the netlist (tap cells)
check time                             7 s (28 s for the whole make run)
=====================================  ==============================================

The nine registers of the RTL without a partner are bit 27 of one word in each lane, which
synthesis removed and on which no output rests. The reference of the tile names no x, undriven
net or full case.

Bad input. A scratch copy of the same netlist with one gate swapped (``_15675_``, a
``NAND2x1`` on line 17,121, made a ``NOR2x1``) was checked by the same script in its own
folder. It failed in 26 s with a four-cycle witness at ``drain_data[0]``::

    Verdict: NOT-EQUIVALENT (exit 1)
    difference_kind: refuted, witness_complete: True, frames: 4

A first attempt compared a netlist placed from an earlier synthesis with the RTL as edited
after it, and ran 8 minutes and then 21 minutes (with the reset named) without an answer
(exit 2). With the netlist and the RTL of one make run the check ends in seconds, so the
target builds the netlist through the stamps of synthesis and layout every time.

Not checked. The scan path (``scan_en`` at 1, ``scan_in`` to ``scan_out``) is outside this
check and is covered by the shift simulation of the chains. The clock tree and routing are not
built yet, so their netlists remain to be checked.
