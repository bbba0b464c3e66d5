.. ===========================================================================
.. so03_second_review.rst    Sign-off run after the second plan review
.. ===========================================================================

==========================================
Run SO03: Sign-off after the Second Review
==========================================

A second reading of the plan raised five cases (findings S1 to S5 of *dsic
Design Review*). Each was given a bench run, and the RTL frozen at 05b3772
was changed where a case failed. The three changes below name their
failing test.

=========  ==========================================================  =========================
Commit     RTL change                                                  Failing test before it
=========  ==========================================================  =========================
230cfb8    Received samples numbered from the edge of transmit          crossing (1,237 compares)
           sample 0, earlier ones passed unnumbered (S2)
230cfb8    A retrain fails with TIMEOUT unless seven estimates          shadow (committed, DONE)
           started under the solved transform before ec (S5)
978b2cf    The register bridge abandons a request whose reg_req         resets (7 of 96 sweeps)
           falls before its acknowledge (S3)
=========  ==========================================================  =========================

Cases S1 and S4 held for the plan but not for the design, whose coefficient
read never waits for a sample and whose LMS pause ends at ec + 6 after a
failure too. Their runs pass on the frozen RTL and fail on RTL copies
changed in one line (see *dsic Tests*, section 4).

The changed netlist alone would give a core of 4,208 sites by the 52% rule.
The floorplan now keeps the outline of the RTL freeze (4,210 sites by 561
rows), so the die is still 229.500 x 153.630 um, at 52.01%. The block was
rebuilt by ``make final`` from commit 978b2cf in 4 min 8 s. Placed setup
after legalization was -85.4 ps (run PL04), against -24.3 ps for the frozen
RTL (PL03). The worst placed paths run through the solver's carry-save
adders of full-adder cells (FAx1, the kit's only size), at slews of up to
216 ps before the clock-tree stage repairs them. The flow's own timing after
the ECO stage was +22.9 ps setup at SS and +1.5 ps hold at FF, the latter
at a memory input that the flow holds to 10 ps more uncertainty than
sign-off does.

The whole sign-off was run on it with twelve cores in 35 minutes, with
--record. The verdict was SIGNOFF PASS::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS dsic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the main figures with those of SO02.

==================================  =============  =============  ============
Figure                              SO02           SO03           Limit
==================================  =============  =============  ============
Setup slack, func SS                +23.3 ps       +31.7 ps       >= 0
Hold slack, every mode, FF          +9.6 ps        +9.4 ps        >= 0
Setup slack, shift and capture SS   +263.9 ps      +244.9 ps      >= 0
Clock skew                          38.0 ps        22.6 ps
Port skew                           14.8 ps        12.3 ps
Clock slew at TT                    27.7 ps        28.8 ps        60 ps
Router violations, DRC markers      0, 0           0, 0           0
Power, workload at TT               82.8 mW        83.2 mW
Static IR drop                      2.66%          2.67%          3%
Synthesized cells                   74,155         74,590         100,000
Placed cells                        81,846         82,588
Bench runs                          10             12             12 at most
Coverage, lines and branches        98.5%, 97.2%   98.5%, 97.2%   90%
Mutants caught, all and control     29/30, 19/20   28/30, 18/20   85%, 70%
==================================  =============  =============  ============

The project's own checks on the same layout all passed: starting
utilization 52.01% (limit 51 to 53), SLVT share 7.76% (28%), slice
registers 0 rows from their positions (2), 0 of 19,827 M7 shapes on a
reserved track, scan shift through all eight chains with 0 wrong bits, and
0 unknown control outputs in the four-state reset run.

The mutants drawn for the changed RTL left four survivors. Three are the
gram_engine and rsqrt_unit survivors argued unreachable in *dsic Tests*,
section 5. The fourth, the register bridge taking an acknowledge in the
first cycle of its own reset, was caught by the resets run before the
bridge learned to abandon a request whose reg_req falls, and is no longer
caught by it, since the bench's master always drops its request in a
register-port reset.

What the run leaves out, as it printed: the memory views are typical only,
so paths into them, their power and the drop are estimates; ASAP7 has no
antenna rules and no LVS deck, so LVS traced the GDS's metal to the cells'
pins and no device was extracted; DRC ran the flow's deck on 74 of the die's
368 windows; part of the rtl check (1,405 of 40,230 compare points) rests on
random simulation. Glitch power is not counted.
