.. ===========================================================================
.. so10_revision_2.rst    Revision 2 signed off from a clean checkout
.. ===========================================================================

=====================================================
Run SO10: Revision 2 Signed Off from a Clean Checkout
=====================================================

Revision 2 rebuilds the training path to its planned size and lays the block
out in a smaller outline, with the function of release 1.1 (specification,
section 12). The run of record cloned the repository at commit 7302038 into
a fresh folder with an empty build folder and ran::

    make signoff SIGNOFF_FLAGS=--record

which synthesized the RTL, laid out the block at the frozen outline, ran
the whole sign-off with its goals and faults, and then the project's own
target checks. It took 38 min 31 s (21:37 to 22:16 UTC). The last lines::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 177 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    CHECK utilization PASS 51.97 51.00..53.00
    CHECK slvt_share PASS 15.40 28.00
    CHECK slices PASS 0 2
    CHECK m7_tracks PASS 0 0
    CHECK scan_shift PASS 0 0
    CHECK reset_xcheck PASS 0 0

The goals are those of revision 2 (synth_cells at most 53,000, die_area_um2
at most 29,000, power_mw at most 82.5) and the commit floor of order
dropping. There is no pending list.

1 Before and after
==================

The table compares revision 2 with release 1.1 (run SO08, configuration
dsic_eco1). The unit counts of release 1.1 come from ``flow/unit_cells.py``
on its synthesis of 74,246 cells; those of revision 2 are the table of
specification section 10.3.

=======================================  ==================  ==================
Figure                                   Release 1.1         Revision 2
=======================================  ==================  ==================
Synthesized cells                        74,246              52,895
Retrain control                          2,429               1,544
Gram engine                              14,072              5,474
Cholesky solver                          24,373              13,421
Training path                            40,874              20,439
Real-time path, register port and glue   33,372              32,456
Placed cells (no memories, taps, fill)   82,212              58,353
Synthesized cell area                    10,633.7 um2        7,619.1 um2
Placed cell area                         12,242.7 um2        8,787.2 um2
Core                                     227.340 x 151.470   205.578 x 137.160
Die                                      229.500 x 153.630   207.738 x 139.320
Die area                                 35,258 um2          28,942 um2
Registers                                13,117              9,025
Power, workload at TT                    82.48 mW            79.63 mW
Memories in it                           55.8 mW             56.1 mW
Setup slack, func, SS                    +29.6 ps            +21.4 ps
Hold slack, every mode, FF               +6.2 ps             +9.9 ps
Wire length                              611,994 um          487,921 um
Static drop, VDD and VSS                 1.52%, 1.25%        1.49%, 1.46%
SLVT share                               7.73%               15.40%
Coverage, lines and branches             98.7%, 97.4%        99.4%, 98.5%
Mutants caught, all and control          28 of 30, 19 of 20  28 of 30, 17 of 20
Clock tree buffers                       342                 327
Port buffers                             174                 176
Repair buffers                           4,291               3,500
Hold buffers                             1,923               1,156
Scan enable and link buffers             1,180               381
=======================================  ==================  ==================

The SLVT share doubled, mostly because the rebuilt solver forms a full
33 x 32 product in one cycle where release 1.1 registered 34 x 9 byte
products; it stays well below the limit of 28%.

The table gives the cycles of each phase after the capture, as the training
path's unit bench measures them for a window without drops.

=========================  ======================  ======================
Phase                      Release 1.1             Revision 2
=========================  ======================  ======================
Order covariance           1,052                   794
3x3 transform              308                     254
Decorrelation and Gram     23,969 / 28,689 /       23,837 / 28,477 /
                           31,049                  30,845
NxN solve and write        20,245 / 30,913 /       22,331 / 36,238 /
                           37,487                  45,005
Compute after capture      45,574 / 60,962 /       47,216 / 65,763 /
                           69,896                  76,898
Limit (W - 6) S            63,940 / 76,728 /       63,940 / 76,728 /
                           83,122                  83,122
=========================  ======================  ======================

Three figures are given for T = 24, 32 and 36. The transform takes effect
1,360 cycles after the complete window in revision 2, at every T and with any
drop; release 1.1 took 1,363 to 1,376 cycles without drops.

2 Area goals
============

The goals were met on the fourth attempt. The table lists each attempt on
the block's cells and the die that the 52% rule gives for its netlist.

==============================================  ========  =========  ==========
Attempt                                         Cells     Area um2   Die um2
==============================================  ========  =========  ==========
1 Rebuilt units as planned (first integration)  57,488    8,141.3    about 30,000
2 Solver: root by division, rounding from the   54,210    7,725.9    29,160
  product registers, no held write word; and
3 retrain control and Gram engine registers
4 Synthesis at its highest effort               52,895    7,619.1    28,942
==============================================  ========  =========  ==========

Attempts 2 and 3 were made side by side and measured together. A netlist
between attempts 1 and 2 (57,028 cells) was laid out and signed off as a
trial: die 29,777 um2, with every check passing but the two area goals, the
record and the faults, whose solver patches were then still those of
release 1.1. The training path stays 439 cells (2.2%) over the
20,000 aimed at. The solver is the cause: its two 33 x 32 multipliers, which
the cycle limit at T = 36 needs, take about 4,700 cells, and its operand
selection, accumulators and round stage cost about twice what the plan
priced them at.

3 Cells added by the layout
===========================

Every hold and repair buffer of both layouts was grouped by the path it
serves: hold buffers by timing the worst path through each at FF with
sign-off's parasitics (1,097 of 1,156 timed, the other 59 are port inputs
classed from the netlist), repair buffers by the buffer tree they belong to
and its sinks, from the netlist. The table gives the groups.

=============================  =====  =====  ===============================================
Group                          1.1    Rev 2  Change, and what remains
=============================  =====  =====  ===============================================
Hold: memory inputs            765    640    smaller training path (Gram writes 232 to 90);
                                             the memories' 50 ps hold against memory clocks
                                             17 to 28 ps later than their writers remains
Hold: scan links               691    173    chains grouped by clock gate (links across a
                                             gate 203 to 0); far tree branches remain, as
                                             chains are ordered by place, not by leaf
Hold: clk_reg to clk_core      385    260    smaller clk_core tree (capture clock 90 ps
                                             after launch, 121 before); the insertion
                                             difference remains
Hold: ports and functional     82     83     minimum input delay 0 at every port
Repair: control fanout         757    469    smaller training path; tap line shift enables
                                             (212) remain
Repair: operands               1,209  1,202  multiplier operands, unchanged
Repair: memory buses           574    263    read buses stay in their channels
Repair: ports                  124    102    receive path placed south; register read
                                             data 11 to 69
Repair: tap line shifts        391    99     smaller outline, tap columns 0.81 um apart
Repair: long, local, setup     1,236  1,172  solver 205 in setup repair after the tree
Repair: scan enable nets       0      193    rebuffered by the repair before the tree
Scan enable and link           1,180  381    enable groups filled to 24 loads, fewer flops
=============================  =====  =====  ===============================================

The fixes whose cause could be removed in the flow were made: the chains
are grouped by clock gate and the scan enable groups filled (run FP01), and
the floorplan was laid out anew. Three causes were left, each with its
fix, because each changes the clock trees or the test plan and would have
needed another closure of the block: a delay at the clk_reg root to match
clk_core's insertion (about 240 buffers), the memory clocks fed one tree
level earlier (a few hundred), and chains ordered by clock leaf after the
tree (about 100). The attributions of the table are inferred from the
groups and the changed inputs; no layout separated them.

4 Surviving mutants
===================

The mutants check passed its bars (28 of 30, 17 of 20 in control) with five
survivors against the locked bench, which may not gain runs. Each was made
by hand in a scratch copy of the RTL and run through the unit benches
(*dsic Tests*, unit bench notes, section 1.9).

======  =========================================  =================================
Mutant  Change                                     Answer
======  =========================================  =================================
20      solver: imaginary carry inverted           solver_ties_t24 (23 mismatches)
25      retrain control: window size 320 in        path_psi_last (transform one
        rx_done                                    cycle early in three retrains)
95      solver: imaginary overflow flag loaded     solver_saturation_t24 (11
        every cycle                                mismatches)
96      solver: post stage sign load inverted      equivalent: a new sum comes at
                                                   least 5 cycles after the last is
                                                   claimed
108     solver: forward step table match stuck     equivalent: that table gives the
                                                   same value for every step the
                                                   other jobs use
======  =========================================  =================================

The two equivalents rest on reasoning and on every unit run passing with
the mutant; no proof was run.

The self-test of the project's own checks (``make check-selftest``) passed
its 49 cases on SO10's build; the two cases of release 1.0's manifest check
left with the manifest.

5 Not checked
=============

* The hand-off views and the release run are run V03 and SO11, the drop
  with the top's M8 straps moved is run P03.
* The SDC, the port budgets and the timing exceptions are release 1.1's;
  the exceptions check passed on them unchanged.
* The rtl check rests some compare points on random simulation, as in
  release 1.1; its report was not read point by point.
