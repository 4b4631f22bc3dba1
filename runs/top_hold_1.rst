top_hold_1: hold at the top's port inputs, flow against sign-off
================================================================

The routed top of ``top_route_1`` missed hold at sign-off on port inputs (``gin_data[35]`` to ``u_ingress.g_skid[2].data[35]``, -2.7 ps at SS, and ``mask_data[6]`` to ``u_mask.word_data[6]``, -7.8 ps at FF), and at the bank 8 memory's ``ce_in`` and ``we_in`` (-6.2 ps at FF), in both modes. The flow read the same layout at +22.8 ps (SS) and -4.3 ps (FF).

Cause
-----

The port budgets count from the register that ``at_mean_arrival`` picks as nearest the tree's mean arrival. The routing stages read the constraints when they open the database, before any wire is estimated or extracted, so the pick was made on a tree without wires. Its register (``u_mask.g_line[2].g_word[2].data[1]``) came 30 ps after the mean at SS and 25 ps after it at FF once the wires were read, and every input's hold was counted from it. Sign-off picks a register in a session of each corner, on its own extracted wires (``u_egress.g_skid[0].data[84]`` at SS, ``u_ingress.g_skid[2].data[63]`` at FF). The flow also gave both corners the same pick.

Side by side at FF for ``mask_data[6]``, on the same layout:

======================================  =========  =============
item                                    flow (ps)  sign-off (ps)
======================================  =========  =============
reference register's clock (early)      226.5      208.3
port and driving cell                   6.5        15.5
``rebuffer131`` and wire                40.1       32.1
capture clock at u_mask.word_data[6]    246.4      256.9
slack                                   +19.8      -7.8
======================================  =========  =============

The reference register accounts for 18 ps of the 27.6 ps. The rest comes from the wires. Sign-off extracts with its own via resistances (17.2 ohm on V1 to V3 and so on), and it sees the capture clock 10 ps later and the data 8 ps sooner. The derates (0.95 early, 1.05 late) and the uncertainty (8 ps) are the same in both. The driving cell is bound to the SS library in the flow at both corners. With the registers picked on extracted wires, the flow read the old layout at -3.9 ps (``mask_data[6]``, FF) and +1.6 ps (``gin_data[35]``, SS), against sign-off's -7.8 and -2.7. The memory paths read 2 ps better in the flow than at sign-off. They also lost 13 ps between global route (+9.0) and extraction (-4.3).

Fix
---

The routing stages open with the port budgets counted from the clock edge (``::clock_tree_built`` 0), and read the constraints again once the stage has wires (after the global route estimate, after extraction in the route and final stages). The register is then picked at each corner as sign-off picks it. Hold budgets (``-min``) count from the FF pick and setup budgets (``-max``) from the SS pick, since one session can give a port only one register for each. Before the hold repair on global routes, the clock pins of the memories and of the 892 registers behind the input ports get a hold uncertainty of 22 ps in place of the constraints' 8, which is taken off again after the repair. Those are the paths whose hold moved between global route, extraction and sign-off. The constraints and their budgets are unchanged.

The clock tree stage still picks its register before the placement estimate. Its repair is superseded at global route, so that stage was not rerun.

Result
------

Rerun from global route in a copy of the routed top at commit f6e1003 with these flow changes (committed next), on 8 threads, then ``signoff run signoff/bdc_top.toml --only slack`` (36 of 36 items passed):

===============================  ===============  ==============
figure                           before           after
===============================  ===============  ==============
hold func SS                     -2.7 ps          +24.3 ps
hold func FF                     -7.8 ps          +7.1 ps
hold shift SS                    -2.7 ps          +24.3 ps
hold shift FF                    -7.8 ps          +7.1 ps
setup func SS                    +56.0 ps         +21.8 ps
setup func FF                    +241.1 ps        +182.2 ps
setup shift SS                   +2393.8 ps       +2363.9 ps
setup shift FF                   +2634.3 ps       +2626.0 ps
hold buffers at global route     5,241            6,279
cells at global route            42,760           44,069
cell area at global route        50,874.2 um2     50,985.4 um2
signal wire                      788,839 um       790,411 um
router violations                0                0
flow's final setup SS / hold FF  +33.0 / -4.3 ps  +0.1 / +8.7 ps
===============================  ===============  ==============

The worst hold is now ``u_weights.g_bank[8].bank_we`` into the bank 8 memory (+7.1 ps at FF, +10.4 in the flow), and no port path is among the five worst at either corner. The flow now reads the old misses at +32.4 ps (``mask_data[6]``, FF) and +102.8 ps (``gin_data[35]``, SS). Setup at SS binds on ``gin_data[6]`` to ``u_ingress.head_data[6]``, whose hold buffers behind the port cost 34 ps of setup. The flow reads that path at +0.1 ps, 21.7 ps below sign-off.

Stage times: global route 1 min 20 s, detailed route and fillers 4 min 30 s (converged, 0 violations, 2 wiring faults against 6), final 12 s, GDS 21 s, sign-off slack 5 min 20 s.

Not checked: only the slack check ran. Routing, drc, lvs, equivalence, electrical and the other checks were not rerun on the new layout.
