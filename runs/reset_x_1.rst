reset_x_1: control outputs after the shortest reset, from X
===========================================================

``make reset-sim`` at commit c98b764 runs the top's RTL (the files of ``design.json``, the memory
model ``tb/fakeram_256x64.sv`` and the kit's ICG model) in four states, with every register and
memory word starting at X. ``rst_n`` is held low for 4 rising edges, the minimum of the interface
description, while every other input is at a known value (valids and data 0, ``gout_ready`` 1,
``scan_en`` 0, ``scan_in`` 0). The testbench then reads ``gin_ready``, ``mask_ready``,
``gout_valid`` and ``scan_out`` before every falling edge, at the release and for 100 cycles after
it, and for 200 further idle cycles, and fails on any X or Z. ``make reset-sim-netlist`` runs the
same testbench on the placed netlists of the top and its tiles from ``scan_shift_1``.

Results
-------

=========================  =========  ==========  ==========  ========  ======================  =====
run                        gin_ready  mask_ready  gout_valid  scan_out  result                  time
=========================  =========  ==========  ==========  ========  ======================  =====
RTL (``reset-sim``)        0          0           0           0         pass                    0.9 s
RTL, egress reset removed  0          0           301         0         caught                  0.9 s
placed netlists            0          0           0           301       fail, 87 of 104 bits X  2.6 s
=========================  =========  ==========  ==========  ========  ======================  =====

Each count is the number of the 301 samples in which that output was unknown. In every run the
readies rose 4 cycles after the release, as the interface description gives::

    unknown cycles: gin_ready 0, mask_ready 0, gout_valid 0, scan_out 0
    reset: 4 cycles low, control outputs known for 300 cycles after it, readies high 4 cycles after release

Missing reset
-------------

``make reset-sim-fault`` copies ``rtl/`` to ``build/bdc_top/sim/fault_rtl``, applies
``tests/reset/egress_valid_no_reset.patch``, which deletes ``output_valid <= 1'b0`` from the reset
branch of ``bdc_egress``, and passes only if the check then fails on ``gout_valid``. The register
keeps its X through reset, and its own enable, derived from it, holds it there::

    after reset, cycle 9 after release: gin_ready 1 mask_ready 1 gout_valid x scan_out 0000...
    unknown cycles: gin_ready 0, mask_ready 0, gout_valid 301, scan_out 0
    ERROR: tests/reset/reset_x_tb.sv:94: reset: 301 of 301 cycles with an unknown control output
    reset-sim-fault: the missing reset was caught

Placed netlists
---------------

The functional outputs of the netlists stay known, but ``scan_out`` does not. The RTL ties it low,
while the layout joins each bit to the ``QN`` of the last flop of its chain, which in function mode
holds whatever that register holds. Stitching by location ends 87 of the 104 chains on data
registers that reset does not clear, for example ``u_mask.word_data[15]``,
``u_feed.g_tile[0].weight[62]`` and, in every tile, ``g_lane[1].u_lane.u_add.s1_small[10]``. The
17 known bits end on ``u_weights.g_bank[11].bank_ce`` and on the tiles' ``drain_data[24]`` and
``drain_data[79]``, which are loaded every cycle.

The X is a four-state value of unwritten data, not a fault in the layout, and no function reads
``scan_out``. It stays a failure of this check until one of these is decided: end each chain on a
register that reset clears, gate each ``scan_out`` with ``scan_en`` (one AND gate a chain, 24 at
the top and 10 in each tile), or leave ``scan_out`` out of the netlist check.

Not checked
-----------

Reset was applied once, from the initial X, and not in the middle of traffic. The netlists run
with zero delays and no clock tree, and the data outputs (``gout_data``) were not checked.
