Runs
====

One row for each run that decided something. Timing is setup and hold at SS (0.63 V, 100 C)
with the 5% derates and the 30 ps and 8 ps uncertainties of the func constraints, under ideal
clocks and placement wire estimates up to placement, propagated clocks from the clock tree on,
and extracted wires once routed. Hold marked FF is at the fast corner, where it binds once the
tile is routed. Overflow is the global placer's final density overflow for placements and the
global router's overflow in tracks for routed runs, and DRC is the router's violation count.

============================  ============  =========  ==========  =========  ==========  =====  ==========================
run                           stage         WNS (ps)   TNS (ps)    hold (ps)  overflow    DRC    area (um2)
============================  ============  =========  ==========  =========  ==========  =====  ==========================
`tile_synth_1`_               synthesis     +3 est.    n/a         n/a        n/a         n/a    1858 (2041 scan-mapped)
`tile_place_fanout`_          placement     -75.7      -3023.4     +14.3      0.100       n/a    2126, 72.7%
`tile_place_vt`_              placement     +7.8       0.0         +4.5       0.100       n/a    2122, 72.5%
`tile_place_1`_               placement     +1.6       0.0         +14.3      0.100       n/a    2123, 72.6%
`tile_early_1`_               early check   n/a        n/a         n/a        n/a         n/a    n/a
`tile_equivalence_1`_         equivalence   n/a        n/a         n/a        n/a         n/a    n/a
`tile_cts_1`_                 clock tree    +27.7      0.0         +10.4      n/a         n/a    2436, 73.6%
`top_place_1`_                placement     +30.6      0.0         +27.4      0.099       n/a    5573, 17.1% of band
`lanes_9`_                    placement     -43.1      -74.8       +18.5      n/a         n/a    top at nine lanes; tile -9.9
`top_early_1`_                early check   n/a        n/a         n/a        n/a         n/a    n/a
`top_cts_1`_                  clock tree    +4.0       0.0         +8.5       n/a         n/a    6215, top cells
`tile_route_1`_               route         +25.6      0.0         +6.0 FF    0           0      2490, 75.2%
`tile_signoff_1`_             sign-off      +32.6      0.0         +5.7 FF    n/a         0      2475, 75.2%
`tile_signoff_2`_             sign-off      +32.6      0.0         +5.7 FF    n/a         0      2475, SIGNOFF PASS
`top_route_1`_                route         +33.0      0.0         -4.3 FF    29          0      6894, top cells
`top_hold_1`_                 route         +21.8      0.0         +7.1 FF    ~400        0      sign-off slack check
`scan_shift_1`_               scan sim      n/a        n/a         n/a        n/a         n/a    n/a
`reset_x_1`_                  reset sim     n/a        n/a         n/a        n/a         n/a    n/a
`own_checks_1`_               own checks    +9.3 flat  n/a         -22.4      n/a         n/a    n/a
`top_clock_1`_                route trials  +2.7       0.0         +6.3 FF    n/a         0      port skew 23.3 ps at SS
`rtl_mask_queue_1`_           synthesis     +6 est.    n/a         n/a        n/a         n/a    4473 top cells, 8497 flops
`signoff_1`_                  sign-off      +6.7       0.0         +5.5 FF    n/a         0      tile PASS, top open (VSS drop)
`floorplan_goal_1`_           global route  -102.0     -260.3      +8.9 FF    reports     n/a    61,182 die, trial F
`signoff_2`_                  sign-off      +6.7       0.0         +5.3 FF    n/a         0      tile PASS, top open (goal)
`eco_1`_                      leakage ECO   +5.5       0.0         +5.3 FF    n/a         0      tile PASS, top open (goal)
`release_1_0`_                sign-off      +37.4      0.0         +6.9 FF    n/a         0      tile PASS, top open (goal)
`traffic_1`_                  global route  n/a        n/a         n/a        n/a         n/a    nets over north-south cuts
`floorplan_goal_2`_           route         +1.5       0.0         +12.2 FF   25          0      61,182 die, candidate g4
`signoff_3`_                  sign-off      +38.4      0.0         +7.1 FF    n/a         0      all four PASS
`release_1_1`_                sign-off      +38.4      0.0         +7.1 FF    n/a         0      all four PASS at release
`tile_budgets_1`_             route         +23.7      0.0         +9.7 FF    n/a         0      tile pins in budget, both tops
`mask_line_1`_                bench         n/a        n/a         n/a        n/a         n/a    top mutants 29 of 30 caught
`gout_reset_1`_               bench         n/a        n/a         n/a        n/a         n/a    tile control mutants 18 of 20
`signoff_4`_                  sign-off      +30.4      0.0         +11.7 FF   n/a         0      all four PASS, tile pins in budget
`release_1_2`_                sign-off      +30.4      0.0         +11.7 FF   n/a         0      all four PASS at release
`pointer_pair_1`_             bench         n/a        n/a         n/a        n/a         n/a    two front-end faults, tests fail then pass
`signoff_5`_                  sign-off      +65.9      0.0         +10.5 FF   n/a         0      all four PASS, mended front end
============================  ============  =========  ==========  =========  ==========  =====  ==========================

.. _tile_synth_1: tile_synth_1.rst
.. _tile_place_fanout: tile_place_fanout.rst
.. _tile_place_vt: tile_place_vt.rst
.. _tile_place_1: tile_place_1.rst
.. _tile_early_1: tile_early_1.rst
.. _tile_equivalence_1: tile_equivalence_1.rst
.. _tile_cts_1: tile_cts_1.rst
.. _top_place_1: top_place_1.rst
.. _lanes_9: lanes_9.rst
.. _top_early_1: top_early_1.rst
.. _top_cts_1: top_cts_1.rst
.. _tile_route_1: tile_route_1.rst
.. _tile_signoff_1: tile_signoff_1.rst
.. _tile_signoff_2: tile_signoff_2.rst
.. _top_route_1: top_route_1.rst
.. _top_hold_1: top_hold_1.rst
.. _scan_shift_1: scan_shift_1.rst
.. _reset_x_1: reset_x_1.rst
.. _own_checks_1: own_checks_1.rst
.. _top_clock_1: top_clock_1.rst
.. _rtl_mask_queue_1: rtl_mask_queue_1.rst
.. _signoff_1: signoff_1.rst
.. _signoff_2: signoff_2.rst
.. _eco_1: eco_1.rst
.. _floorplan_goal_1: floorplan_goal_1.rst
.. _release_1_0: release_1_0.rst
.. _traffic_1: traffic_1.rst
.. _floorplan_goal_2: floorplan_goal_2.rst
.. _signoff_3: signoff_3.rst
.. _release_1_1: release_1_1.rst
.. _tile_budgets_1: tile_budgets_1.rst
.. _mask_line_1: mask_line_1.rst
.. _gout_reset_1: gout_reset_1.rst
.. _signoff_4: signoff_4.rst
.. _release_1_2: release_1_2.rst
.. _pointer_pair_1: pointer_pair_1.rst
.. _signoff_5: signoff_5.rst
