.. ===========================================================================
.. so01_whole_signoff.rst    First whole sign-off run of the routed block
.. ===========================================================================

=====================================
Run SO01: First Whole Sign-off Run
=====================================

The whole sign-off, every group in the three modes at SS, TT and FF, was run
once on the routed block of commit 21764ce (frozen RTL, T = 24), built by
``make final`` from a clean build folder in 4 min 16 s. The run took 42
minutes with ten cores. The verdict was SIGNOFF FAIL, and every failing item
was of one kind: a row of the pending list under which nothing failed any
more. No check failed on the design. The lines of the report were these
(times left out)::

    PASS   lock         2 of 2 items passed
    PASS   size         2 of 2 items passed
    PASS   bench        14 of 14 items passed
    PASS   design       14 of 14 items passed
    FAIL   antenna      0 of 1 items passed
    FAIL   structure    7 of 8 items passed
    PASS   coverage     3 of 3 items passed
    FAIL   placement    4 of 5 items passed
    ...
    FAIL   slack        54 of 55 items passed
            fail pending/*: nothing fails under the pending row dsic:slack: remove the row
    ...
    FAIL   ir           2 of 3 items passed
    PASS   goals        3 of 3 items passed
    FAIL   record       0 of 1 items passed
    SIGNOFF FAIL dsic (not signed off): 7 passed; failed: gatesim, equiv, rtl, ...

The pending list was emptied after this run. The main figures are below.

==================================  ======================  ==================
Figure                              Value                   Limit
==================================  ======================  ==================
Setup slack, func SS                +32.6 ps                >= 0
Hold slack, worst mode, FF          +11.9 ps                >= 0
Setup slack, shift and capture SS   +219.7 ps               >= 0
Clock skew                          40.6 ps
Port skew                           14.2 ps
Clock slew at TT                    28.6 ps                 60 ps
Router violations, DRC markers      0, 0                    0
Power, workload                     83.1 mW
Static IR drop                      2.67% (18.7 mV)         3%
Placed cells                        83,641
Utilization with taps and macros    54.7%
Die                                 229.500 x 153.630 um
Receive latency                     3 cycles                4
Retrain at D = 255                  69,080 cycles           100,000
Throughput                          106.25 MS/s             80
Coverage, lines and branches        98.5%, 97.2%            90%
Mutants, all and control            29/30, 19/20            26/30, 14/20
==================================  ======================  ==================

The project's own checks on the same layout passed for utilization
(52.03%), SLVT share (8.0%), reserved M7 tracks (0 shapes of 18,789), scan
shift (eight chains, 0 wrong bits) and the four-state reset run (0 unknown).
The slice check failed: u_lane[3].u_coef_bank.read_word[10] stood four rows
from its slice position, because the legalization after a repair had pushed
it off the row that it had been put back on. The clock tree stage now holds
every slice register in place, with no resize, from its start (commit
d5ff431), and the rebuilt layout has every slice register on its row. That
layout was signed off again in run SO02.

Notes that the run printed and that stay true: the memory views are typical
only, so paths into them and their power are estimates; the kit has no
antenna rules and no LVS deck, so LVS traced the GDS's metal to the cells'
pins; DRC ran the flow's deck on 74 of 368 windows; 1,410 of 40,215 compare
points of the rtl check rest on random simulation rather than proof.
