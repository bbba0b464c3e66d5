.. ===========================================================================
.. t02_timing_941.rst    Release 4.0's routed block timed at 941 ps
.. ===========================================================================

===================================================
Run T02: Release 4.0's Routed Block Timed at 941 ps
===================================================

Release 4.0 is closed at 833 ps, and the same routed block serves tops
whose core clock runs at 1.0625 GHz. This is a timing run, not a sign-off:
sign-off's slack and clocks checks alone, on the routed block of run SO14
in its clean clone and build folder, with the functional mode file of the
slower grade (``constraints/func_941.sdc``, which sets the period to 941 ps
and reads everything else from ``constraints/func.sdc``)::

    signoff run signoff/dsic.toml --only slack,clocks -j 2 \
        -D func_sdc=constraints/func_941.sdc --out build/signoff/t941

It ran beside the release run SO15 at commit 3463845. Sign-off read the
clock at 941 ps (``create_clock -name clk_core -period 0.941000`` in its
effective SDC) and ended::

    PASS  slack        54 of 54 items passed, 2057 s
    PASS  clocks       24 of 24 items passed, 3372 s
    figures: period_ns=0.941 setup_slack_ns=0.12795 hold_slack_ns=0.009153
    SIGNOFF PARTIAL dsic (not signed off): 2 passed; not run: ...

The table gives the worst slack by mode and corner at 941 ps, from the
run's timing tables, with SO14's figures at 833 ps beside them.

===============  =============  =============  =============
Mode, corner     Setup, 941 ps  Setup, 833 ps  Hold, both
===============  =============  =============  =============
func, SS         +127.9 ps      +19.9 ps       +24.7 ps
func, TT         +282.0 ps      +174.0 ps      +15.2 ps
func, FF         +319.4 ps      +211.4 ps      +9.2 ps
shift, capture   +164.8 ps SS   +164.8 ps SS   +9.2 ps FF
===============  =============  =============  =============

Setup gains the 108 ps of the longer period, and hold is the same as at
833 ps, since the clock's period does not enter a hold check. The shift
and capture modes run at their own 10 ns in both grades. The port budgets
count in picoseconds, so at 941 ps the block's share of each functional
port path is release 2.0's (561, 521 and 471 ps).

Not run at 941 ps: every other check of sign-off, which judges nothing that
depends on the period except the power, whose figure at 941 ps was not
measured. The sdc check, which asks that target_ns be met in some mode,
was left out, since design.json's target is the 833 ps grade.
