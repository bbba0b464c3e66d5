.. ===========================================================================
.. so04_placement_repair.rst    Sign-off run with setup repair at placement
.. ===========================================================================

=================================================
Run SO04: Sign-off with Setup Repair at Placement
=================================================

Run PL04 placed the netlist of the second review's fixes with -85.4 ps of
setup slack at SS, outside the placement target of -47 ps that the frozen
netlist had met (-24.3 ps, PL03). The worst paths ran through the solver's
carry-save adders, whose full-adder cells come in one size only and reached
216 ps of slew once placed::

    u_chol_solver.k1_piece[1][15] to u_chol_solver.m2_im[65]
      _114279_/CON (FAx1_ASAP7_75t_SL)   9.17 fF  216.57 ps slew  118.45 ps
      slack -85.37 (VIOLATED)

The legalization stage repaired only slew and capacitance, and setup was
first repaired at the clock tree. It now also runs setup repair (commit
9bcd82d), with the slice registers held at their size so that they stay on
their rows. Placed setup became -10.5 ps (run PL05). The repair swaps cells
to SLVT, which took the SLVT share from 7.76% to 15.77% of the cells
(limit 28%). The block was rebuilt by ``make final`` in 4 min 24 s.

The bench gained requests held through a register-port reset at the same
time (commit 07df8d5), because the mutant of the bridge that takes an
acknowledge in the first cycle of its own reset had survived SO03.

The whole sign-off ran at commit 92e0765 with twelve cores in 44 minutes,
with --record, and ended SIGNOFF PASS::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS dsic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the main figures with those of SO03.

==================================  =============  =============  ============
Figure                              SO03           SO04           Limit
==================================  =============  =============  ============
Placed setup slack, SS              -85.4 ps       -10.5 ps       -47 ps
Setup slack, func SS                +31.7 ps       +51.6 ps       >= 0
Hold slack, every mode, FF          +9.4 ps        +9.1 ps        >= 0
Setup slack, shift and capture SS   +244.9 ps      +234.9 ps      >= 0
Clock skew                          22.6 ps        18.4 ps
Port skew                           12.3 ps        6.2 ps
Clock slew at TT                    28.8 ps        26.1 ps        60 ps
Router violations, DRC markers      0, 0           0, 0           0
Power, workload at TT               83.2 mW        83.9 mW
Static IR drop                      2.67%          2.67%          3%
Placed cells                        82,588         82,584
SLVT share of cells                 7.76%          15.77%         28%
Mutants caught, all and control     28/30, 18/20   28/30, 19/20   85%, 70%
==================================  =============  =============  ============

The project's own checks on the same layout all passed: starting
utilization 52.01% (limit 51 to 53), SLVT share 15.77% (28%), slice
registers 0 rows from their positions (2), 0 of 16,119 M7 shapes on a
reserved track, scan shift through all eight chains with 0 wrong bits, and
0 unknown control outputs in the four-state reset run.

The three mutants that survive are those argued unreachable in *dsic
Tests*, section 5. What the run leaves out, as it printed: the memory views
are typical only, so paths into them, their power and the drop are
estimates; ASAP7 has no antenna rules and no LVS deck, so LVS traced the
GDS's metal to the cells' pins; DRC ran the flow's deck on 74 of the die's
368 windows; 1,404 of 40,230 compare points of the rtl check rest on random
simulation. Glitch power is not counted.
