tile_place_vt: threshold mix after placement
============================================

On an earlier netlist (23.6% SLVT after synthesis) placement ended at 27.8% SLVT, over the 25%
that closure keeps. ``buffer_ports`` had put 299 BUFx3_ASAP7_75t_SL on the ports, the smallest
usable buffer of the strongest flavour, and the repairs chose SLVT buffers and inverters too.

Fix. Ports get BUFx3_ASAP7_75t_R, since their paths have over 400 ps to spare, and the layout
bars SLVT buffers and inverters from repair, so the SLVT share stays near what synthesis gave.
Synthesis still maps logic to all three thresholds.

==================  ============  ===========
figure              before        after
==================  ============  ===========
SLVT cells          19.1%         14.5%
LVT cells           34.0%         39.6%
setup WNS           +7.8 ps       +1.6 ps
hold WNS            +4.5 ps       +14.3 ps
==================  ============  ===========

Both columns are on the netlist of ``tile_synth_1``. The 6 ps of setup that the fix costs
lie on an adder path, not on a port.
