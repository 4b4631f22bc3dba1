scan_shift_1: scan shift through the placed netlists
====================================================

``make LEVEL=bdc_tile scan-sim`` and ``make LEVEL=bdc_top scan-sim`` at commit c98b764, on
netlists written by the netlist step from placed databases that the flow built from that commit
in a copy of the repository (``make LEVEL=bdc_tile place``, ``make views``,
``make LEVEL=bdc_top place``, 76 s with 4 threads). The testbench holds ``scan_en`` and ``rst_n``
high, sends a random bit into every ``scan_in`` each cycle for the longest chain plus 64 cycles,
and compares every ``scan_out`` from the cycle its first bit arrives. The chain table comes from
``scripts/scan_chains.py``, which follows each chain from its ``scan_in`` net through buffers,
inverters and ``SI``/``QN`` pins to its ``scan_out``, and at the top through each tile's own
netlist. Its lengths agree with ``placed_chains.txt`` of both placements.

Chains
------

=========  ======  ==============================  =========================================
level      chains  flops on each                   inverting (odd count of SDFH)
=========  ======  ==============================  =========================================
bdc_tile   10      282 (chains 0 to 8), 280 (9)    none
bdc_top    104     367 (0 to 22), 360 (23),        0 to 22
                   then each tile's 282 and 280
=========  ======  ==============================  =========================================

The top holds 31,345 flops on its chains, 8,801 of its own and 2,818 in each tile. No chain
passes through an inverter other than its flops.

Results
-------

=======================================  ======  ============================  ===============
run                                      cycles  bits compared a chain         result
=======================================  ======  ============================  ===============
``LEVEL=bdc_tile scan-sim``              346     65 to 67                      pass, 2.3 s
``LEVEL=bdc_top scan-sim``               431     65 to 152                     pass, 5.8 s
``scan-sim-fault`` (tile)                346     65 to 67                      caught, 2.4 s
top with the cut tile netlist (by hand)  431     65 to 152                     caught
=======================================  ======  ============================  ===============

Times are those of the make call, including the chain trace (3 s at the top). Both levels passed
again with ``SEED=7``::

    bdc_top: 104 chains, 31345 flops, lengths 280 to 367
    scan shift: 104 chains of 280 to 367 flops, 431 cycles, every bit matched

The same two levels built from commit ea65ea8, whose top had 8,425 flops in 23 chains of 352 and
one of 329, passed with seeds 1 and 7 as well.

Broken chain
------------

``scan-sim-fault`` ties the ``SI`` pin of the 141st flop of tile chain 3 low in a copy of the
tile netlist (``scripts/break_chain.py``) and passes only if the simulation fails with
mismatches. Chain 3 then delivers a constant, and the 20 mismatches that the testbench prints
are all on chain 3::

    break_chain: chain 3 cut before flop 140 (\g_lane[2].u_lane.g_slot[0].value[4]$_DFF_P_), SI tied low
    ERROR: tests/scan/scan_shift_tb.sv:152: scan shift: 26 mismatches over 10 chains
    scan-sim-fault: the cut chain was caught

The top run with that tile netlist in all eight tiles failed with 593 mismatches, all on chains
27, 37, 47 and so on to 97, which are tile chain 3 behind ports 24 + 10t + 3. Two changed chain
tables were also rejected on the good tile netlist: chain 4 one flop longer (33 mismatches) and
chain 9 with its polarity turned (67).

Not checked
-----------

The netlists are placed, with no clock tree, and run with zero delays (``-nospecify``), so the
check proves connection and order only. Hold in shift and capture with ``scan_en`` low were not
checked. The shared ``build/`` folder still holds an older top of 16 chains of 511 flops, which
was not simulated.
