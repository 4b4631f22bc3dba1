top_cts_1: first clock tree of the top
======================================

``make LEVEL=bdc_top cts`` on 8 threads, on the top placed from the tile's views. The views
were written from the tile's tree stage (``VIEW_STAGE=cts make views``), so that each SS and
FF view carries the tile's insertion as its minimum and maximum clock tree path (131 to 156 ps
at SS for an ideal edge, 135.5 to 160.0 ps at the slew that the top delivers). A view written
from the placed tile has zero there: the same stage then put the tile pins at 269 to 290 ps,
level with the top's flops, so that the tiles' flops would come about 155 ps after them.

Tree. The memory clock pins are taken off the clock net, and the tree builder builds one tree
of ``BUFx12_ASAP7_75t_L`` to the top's 8,801 flops, 140 clock gates and eight tile clock pins,
with clock wires estimated on M5, ``-max_skew 40`` and no rule of its own. It reads the tiles'
insertion from their views and so brings each tile pin about 155 ps ahead of the top's flops.
The nets from the clk pin whose loads are all tree buffers form the trunk: 34 LVT buffers,
renamed ``clk_trunk_N`` and set dont_touch, on 35 nets with the ``clock_trunk`` rule (double
width and spacing). Each memory then gets its own buffer (``clk_memory_buf_N``) at the top of
the band below its clock pin. The buffer is first driven from the net that drives the nearest
leaf buffer, its stage is timed, and it is then moved to the clock net within 80 um whose
arrival brings the memory nearest the flops' mean. Its net gets the trunk rule too. The
constraints are then read again with the tree built, and setup and hold are repaired before
detailed placement.

Insertion from the clk pin, midway between early and late arrival, with the tiles' flops taken
as the pin's arrival plus the view's insertion (``build/bdc_top/reports/cts_clock_ss.txt`` and
``cts_clock_ff.txt``):

===================  ===================  ===================  ================
sinks                SS (ps)              FF (ps)              limit (target)
===================  ===================  ===================  ================
top flops            339.2 to 387.9       192.7 to 223.0
memories (22)        331.4 to 373.3       202.3 to 216.0
tile clock pins      183.7 to 201.5       101.8 to 113.4       (about 220)
tile flops           331.4 to 349.6       190.0 to 201.9
clock gates          246.9 to 358.3       143.0 to 204.1
block skew           56.5                 33.0                 120 (100)
latest arrival       414.2                238.4                640 (600)
===================  ===================  ===================  ================

The latest arrival and the skew by the timer's extremes (early against late, with the 5%
derates and no reconvergence credit) are 414.2 and 105.6 ps at SS. The tile's own spread of
13.9 ps is inside the view's range.

Timing at SS, func mode, placement wire estimates:

=======================  ====================  ====================
figure                   after the tree        after repair
=======================  ====================  ====================
setup WNS / TNS          -110.3 ps / -7651.7   +4.0 ps / 0
hold WNS / TNS           -57.3 ps / -1305.1    +8.5 ps / 0
hold buffers                                   138
cells / utilization      37,314 / 69.9%
=======================  ====================  ====================

The memories' 50 ps hold is in their Liberty view and is met. A first try hung the memories in
groups of four on one buffer each. Four 25 fF pins at the end of up to 80 um of wire took
their clock to 563 ps, hold at the memory inputs missed by 132 ps, and repair added 2,200
buffers. The worst paths now::

     +4.0  gin_data[50] -> u_ingress.head_bit_select[499]   port budget from the mean arrival
     +8.5  u_egress.ready_q -> g_beat[1].data[100] (hold)   scan path, QN to SI

Not met or not checked. The ingress registers are clocked at about 316 ps, 75 ps ahead of the
mean arrival that the port budgets count from, which sign-off's limit on registers at ports
will probably refuse. The upper row's memory pins see a 95 ps clock slew at SS. Nothing is
routed, so the trunk's M7 and its rule are not yet in the figures, and every clock wire is
estimated on M5. Hold at FF was not repaired or timed, and the netlist after the tree has not
been through the equivalence check.
