tile_early_1: early sign-off check of the placed tile
=====================================================

``signoff run signoff/bdc_tile.toml --early build/bdc_tile/placed.def`` (``make early``) on the
layout of ``tile_place_1`` judged lock, taps, exceptions and constraints in both modes.

======================  ======  =============================================
check                   result  note
======================  ======  =============================================
lock                    PASS
placement (taps)        PASS    13,843 of 13,843 cells within reach of a tap
exceptions              PASS    the two case analyses of shift
constrained             PASS    12,849 timed endpoints, none unconstrained
sdc                     FAIL    8 of 20 items
======================  ======  =============================================

::

    fail input_delay/func: feed_delta[0], ... and 157 more: no [[timing.port]] gives input_ns
         (the SDC has [0, 0.3571] ns as written at SS)
    fail driver/func: clk, feed_delta[0], ... and 158 more: driven by BUFx4_ASAP7_75t_R,
         and no [[timing.port]] gives its driver

Cause. The tile's configuration has no ``[[timing.port]]`` entries, so no port delay, driver
or load of the tile constraints has a limit to be held to. The tile's locked limits give none
either, since the tile's budgets are set by the project.

Fix. The tile's configuration needs these entries, which restate the budgets of the tile
constraints::

    [[timing.port]]
    name = "*"
    modes = ["func"]
    input_pct = [0, 40]
    output_pct = [0, 40]

    [[timing.port]]
    name = "*"
    modes = ["shift"]
    input_ns = [0.0, 2.0]
    output_ns = [0.0, 2.0]

    [[timing.port]]
    name = "*"
    driver = "BUFx4_ASAP7_75t_R"
    load_ff = 4.0

A scratch copy of the configuration with them added (outside the repository) gave
``SIGNOFF PARTIAL`` on the same DEF, with sdc 20 of 20, which is the best verdict of an early
run. The committed configuration is unchanged, so ``make early`` still fails until they are
added.
