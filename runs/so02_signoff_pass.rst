.. ===========================================================================
.. so02_signoff_pass.rst    Whole sign-off run of the rebuilt block
.. ===========================================================================

=========================================
Run SO02: Whole Sign-off Run, PASS
=========================================

The block was rebuilt by ``make final`` from a clean build folder at commit
869878b (frozen RTL, T = 24, slice registers held from the clock tree on,
empty pending list) in 3 min 45 s, and the whole sign-off was run on it
with ten cores in 46 minutes, with --record. The verdict was SIGNOFF PASS.
The lines of the report were these (times left out)::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  macros       15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       24 of 24 items passed
    PASS  sdc          33 of 33 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS dsic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the main figures with those of SO01. The slice hold
took a little setup and hold margin, since the held registers are not
resized.

==================================  =============  =============  ============
Figure                              SO01           SO02           Limit
==================================  =============  =============  ============
Setup slack, func SS                +32.6 ps       +23.3 ps       >= 0
Hold slack, every mode, FF          +11.9 ps       +9.6 ps        >= 0
Setup slack, shift and capture SS   +219.7 ps      +263.9 ps      >= 0
Clock skew                          40.6 ps        38.0 ps
Port skew                           14.2 ps        14.8 ps
Clock slew at TT                    28.6 ps        27.7 ps        60 ps
Router violations, DRC markers      0, 0           0, 0           0
Power, workload at TT               83.1 mW        82.8 mW
Static IR drop                      2.67%          2.66%          3%
Placed cells                        83,641         81,846
Utilization with taps and macros    54.7%          54.3%
==================================  =============  =============  ============

The project's own checks on the same layout all passed: starting
utilization 52.03% (limit 51 to 53), SLVT share 7.83% (28%), slice
registers 0 rows from their positions (2), 0 of 17,810 M7 shapes on a
reserved track, scan shift through all eight chains with 0 wrong bits, and
0 unknown control outputs in the four-state reset run.

What the run leaves out, as it printed: the memory views are typical only,
so paths into them, their power and the drop are estimates; ASAP7 has no
antenna rules and no LVS deck, so LVS traced the GDS's metal to the cells'
pins and no device was extracted; DRC ran the flow's deck on a sample of the
die's windows; part of the rtl check rests on random simulation. Glitch
power is not counted.
