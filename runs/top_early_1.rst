top_early_1: early check of the placed top
==========================================

``signoff run signoff/bdc_top.toml --early build/bdc_top/placed.def`` on the layout of
``top_place_1``. The first try failed the derate rule in both modes, because the memories have
a typical view only and took the 5% of every cell::

    FAIL  sdc          18 of 20 items passed, 194 s
            fail derate/func: u_mask.u_bank_0.u_macro, u_mask.u_bank_1.u_macro, u_mask.u_bank_2.u_macro
            and 17 more: derated 5%, with a typical view only (at least 10% each way)

Both constraint files now derate fakeram_256x64 by 10% early and late. The second try::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 16 s
    PASS  exceptions   3 of 3 items passed, 221 s
    PASS  constrained  19 of 19 items passed, 221 s
    PASS  sdc          20 of 20 items passed, 222 s
    figures: timed_endpoints=47202 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL bdc_top (not signed off): 5 passed

The taps were judged on all 33,559 placed cells. The tiles were timed by the Liberty view of
their placed database, with ideal clocks, so neither run counts the tiles' clock latency.
