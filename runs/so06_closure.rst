.. ===========================================================================
.. so06_closure.rst    Closure run from a clean checkout
.. ===========================================================================

=============================================
Run SO06: Closure Run from a Clean Checkout
=============================================

Run SO06 is the closure run of the block. The repository was cloned afresh
at commit 2ea0fd7 into a folder beside the main checkout, with an empty
build folder, and the run of record was made there::

    make signoff SIGNOFF_FLAGS="--record --release"
    make signoff SIGNOFF_FLAGS=--record

The first call built synthesis (21 s) and the layout stages (3 min 3 s)
from empty, but sign-off stopped at once, because it does not record in a
release run. The project's own checks of that call all passed, and the call
took 4 min 9 s in all. The second call found the build up to date and
ran the whole sign-off and the own checks again, in 43 min 43 s with all
cores. The release run followed on its own (run SO07).

The commits since SO05 changed the block in four ways, each with the test
or run that asked for it:

* The training control takes DLOAD when the window is complete (finding
  C6, commit 41ed147), which the extended resets run showed.
* The coefficient bank column has an M7 supply pair every two groups of
  tracks (finding C1, commit 348e400).
* The ECO stage also repairs when the extracted hold slack is below 5 ps
  (commit 86d667f).
* The hold false paths between clk_reg and clk_core apply in func mode
  only, and the flow repairs the crossing paths' hold for the test modes
  (finding C4, commit 2ea0fd7).

The run ended SIGNOFF PASS::

    PASS  bench        16 of 16 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 459 s
    PASS  slack        54 of 54 items passed, 1452 s
    PASS  exceptions   3 of 3 items passed, 2352 s
    PASS  ir           2 of 2 items passed, 2553 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the outline that the locked limits now hold::

    goals | die_area_um2 | 35258 (at most 35260)

The project's own checks ran next in the same call, on the same layout, and
all passed, as in the first call::

    CHECK utilization PASS 52.03 51.00..53.00
    CHECK slvt_share PASS 7.61 28.00
    CHECK slices PASS 0 2
    CHECK m7_tracks PASS 0 0
    CHECK scan_shift PASS 0 0
    CHECK reset_xcheck PASS 0 0

The table compares the main figures with those of SO05. Placed setup is the
flow's own figure after legalization.

==================================  =============  =============  ============
Figure                              SO05           SO06           Limit
==================================  =============  =============  ============
Placed setup slack, SS              +11.1 ps       +9.8 ps        -47 ps
Setup slack, func SS                +26.3 ps       +31.6 ps       >= 0
Hold slack, every mode, FF          +9.5 ps        +6.0 ps        >= 0
Hold slack, func FF                 +9.5 ps        +9.1 ps        >= 0
Setup slack, shift and capture SS   +171.1 ps      +185.6 ps      >= 0
Clock skew                          19.7 ps        32.3 ps
Port skew                           8.3 ps         19.4 ps
Clock slew at TT                    27.3 ps        31.8 ps        60 ps
Router violations, DRC markers      0, 0           0, 0           0
Power, workload at TT               83.1 mW        82.4 mW
Static IR drop, VDD and VSS         2.67%, 2.02%   1.52%, 1.25%   3%
Synthesized cells                   74,590         74,098
Placed cells                        82,241         81,892
SLVT share of cells                 8.59%          7.61%          28%
Excepted endpoints                  8,912          8,888
Mutants caught, all and control     28/30, 19/20   28/30, 19/20   85%, 70%
Die area                            35,258 um2     35,258 um2     35,260 um2
==================================  =============  =============  ============

The worst setup path is now inside the register file, from its
initialization flag to the access address register (+31.6 ps). The worst
hold path of the run is a scan input into the first flop of chain 6 in the
test modes at FF (+6.0 ps), and the worst in func mode a shift path of the
Gram engine (+9.1 ps at FF). In capture mode the crossing paths of the
register bridge are now timed for hold, and all meet it. The port skew of
19.4 ps is that of the test modes, where the read registers of the Gram
memories at their pin edge are counted as port registers (limit 500 ps); in
func mode it is 3.1 ps (limit 47 ps).
The drop at the stated M8 positions fell from 2.67% to 1.52%. Run P02
gives it with the top's straps moved.

The three mutants that survive are those argued unreachable in *dsic
Tests*, section 5. What the run leaves out, as it printed: the memory views
are typical only, so paths into them, their power and the drop are
estimates; ASAP7 has no antenna rules and no LVS deck, so LVS traced the
GDS's metal to the cells' pins; DRC ran the flow's deck on 74 of the die's
368 windows; 1,403 of 40,323 compare points of the rtl check rest on 20,000
random cycles; glitch power is not counted; one set of RC rules serves the
slow and the fast corner.
