.. ===========================================================================
.. so05_read_register_strips.rst    Sign-off run with fenced read registers
.. ===========================================================================

===============================================
Run SO05: Sign-off with Fenced Read Registers
===============================================

CI's floorplan and scan check failed on the layout of SO04, because the
placer had put the read register of Gram memory 2 across the memory from the
pins that feed it::

    FAIL macro u_gram_engine.u_gram_ram[2].u_macro: MY, pins face east
         (expected east), its 129 logic cells lie west

Gram memory 2 faces the east channel, which is 8.6 um wide. Its 128 read
registers each have one input from the memory and outputs into the Gram
engine, which lies west, so the placer pulled 95 of them over to x = 160 to
190 um. The same placement script had left 92 of them in the east channel
for the frozen netlist (PL03), and the netlist of the second review's fixes
was placed the other way before and after the setup repair at legalization,
so SO03's layout had the fault too. Timing was met either way, but the
read bus crossed the memory and the memory's pins faced away from its logic,
against the floorplan's intent.

The placement stage now fences the read register of each 256x128 wrapper
into a strip 2.16 um wide along its memory's pin edge, beyond the keep-out
(commit c8460ee). All four memories then pass the check, and placed setup
at SS after legalization is +11.1 ps (run PL06). The block was rebuilt by
``make final`` in 3 min 29 s, and CI passed on a clean clone with an empty
HOME in 14 min 37 s.

The whole sign-off ran at commit c8460ee with ten cores in 44 minutes, with
--record, and ended SIGNOFF PASS::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS dsic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the main figures with those of SO04.

==================================  =============  =============  ============
Figure                              SO04           SO05           Limit
==================================  =============  =============  ============
Placed setup slack, SS              -10.5 ps       +11.1 ps       -47 ps
Setup slack, func SS                +51.6 ps       +26.3 ps       >= 0
Hold slack, every mode, FF          +9.1 ps        +9.5 ps        >= 0
Setup slack, shift and capture SS   +234.9 ps      +171.1 ps      >= 0
Clock skew                          18.4 ps        19.7 ps
Port skew                           6.2 ps         8.3 ps
Clock slew at TT                    26.1 ps        27.3 ps        60 ps
Router violations, DRC markers      0, 0           0, 0           0
Power, workload at TT               83.9 mW        83.1 mW
Static IR drop                      2.67%          2.67%          3%
Placed cells                        82,584         82,241
SLVT share of cells                 15.77%         8.59%          28%
Mutants caught, all and control     28/30, 19/20   28/30, 19/20   85%, 70%
==================================  =============  =============  ============

The worst setup path is now the transmit strobe into the sample register
(tx_valid to u_ref_align.sample_x[4]), within its 380 ps input budget. The
project's own checks on the same layout all passed: starting utilization
52.01% (limit 51 to 53), SLVT share 8.59% (28%), slice registers 0 rows
from their positions (2), 0 of 16,209 M7 shapes on a reserved track, scan
shift through all eight chains with 0 wrong bits, 0 unknown control outputs
in the four-state reset run, and the floorplan and scan check with 0 fails.

The three mutants that survive are those argued unreachable in *dsic
Tests*, section 5. What the run leaves out, as it printed: the memory views
are typical only, so paths into them, their power and the drop are
estimates; ASAP7 has no antenna rules and no LVS deck, so LVS traced the
GDS's metal to the cells' pins; DRC ran the flow's deck on 74 of the die's
368 windows; 1,404 of 40,230 compare points of the rtl check rest on random
simulation. Glitch power is not counted.
