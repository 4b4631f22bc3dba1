tile_place_fanout: a fan-out limit in placement repair
======================================================

The first placement set ``set_max_fanout 24`` on the design before ``repair_design``, to give
``scan_en`` and the other wide nets buffer trees. Setup then failed by 63 ps on the first netlist
and by 76 ps on the netlist of ``tile_synth_1``.

::

    Startpoint: g_lane[3].u_lane.read_select[1]$_DFF_P_
    Endpoint: g_lane[3].u_lane.u_add.s1_small[1]$_DFF_P_      -75.7   slack (VIOLATED)
    Startpoint: g_lane[6].u_lane.read_select[0]$_DFF_P_
    Endpoint: g_lane[6].u_lane.u_add.s1_small[1]$_DFF_P_      -68.3   slack (VIOLATED)

On the first netlist the same limit failed ``in_delta[2]`` to ``product_exponent[8]``
(-62.8 ps) and ``mul_slot[0]`` to ``s1_small[13]`` (-62.6 ps). In every case the path starts
at a register that all lanes or all 32 bits of a lane read, and the repair split that net into
BUFx2 trees of 16 to 22 loads, which cost 130 to 200 ps before the logic starts.

Fix. The fan-out limit was removed. Slew and capacitance repair still buffers every net that
needs it, and the timing-driven placer had already built the ``scan_en`` tree before the chains
were stitched, so the wide nets keep drivers that timing chose.

======================  ============  ===========
figure                  with limit    without
======================  ============  ===========
setup WNS               -75.7 ps      +7.8 ps
setup TNS               -3,023 ps     0
hold WNS                +14.3 ps      +4.5 ps
cells                   13,968        13,847
======================  ============  ===========

Both columns are on the netlist of ``tile_synth_1``, with SLVT port buffers.
