.. ===========================================================================
.. t03_timing_941.rst    Release 4.1's routed block timed at 941 ps
.. ===========================================================================

===================================================
Run T03: Release 4.1's Routed Block Timed at 941 ps
===================================================

Release 4.1 is closed at 833 ps, and the same routed block serves tops
whose core clock runs at 1.0625 GHz. This is a timing run, not a sign-off:
sign-off's slack and clocks checks alone, on the routed block of run SO16
in its clean clone and build folder at commit 739f498, with the functional
mode file of the slower grade (``constraints/func_941.sdc``)::

    signoff run signoff/dsic.toml --only slack,clocks \
        -D func_sdc=constraints/func_941.sdc --out build/signoff/t941

It ran beside the hand-off views (V06) and the release run (SO17). Sign-off
read the clock at 941 ps (``create_clock -name clk_core -period 0.941000``
in its effective SDC) and ended::

    PASS  slack        54 of 54 items passed, 766 s
    PASS  clocks       24 of 24 items passed, 1796 s
    figures: period_ns=0.941 setup_slack_ns=0.12974 hold_slack_ns=0.00995
    SIGNOFF PARTIAL dsic (not signed off): 2 passed; not run: ...

The table gives the worst slack by mode and corner at 941 ps, with SO16's
figures at 833 ps beside them.

===============  =============  =============  =============
Mode, corner     Setup, 941 ps  Setup, 833 ps  Hold, both
===============  =============  =============  =============
func, SS         +129.7 ps      +21.7 ps       +25.0 ps
func, TT         +268.2 ps      +160.2 ps      +15.3 ps
func, FF         +315.5 ps      +207.5 ps      +10.0 ps
shift, capture   +170.0 ps SS   +170.0 ps SS   +10.0 ps FF
===============  =============  =============  =============

Setup gains the 108 ps of the longer period, and hold is the same as at
833 ps. The shift and capture modes run at their own 10 ns in both grades.

Not run at 941 ps: every other check of sign-off, which judges nothing that
depends on the period except the power, whose figure at 941 ps was not
measured. The sdc check, which asks that target_ns be met in some mode,
was left out, since design.json's target is the 833 ps grade.
