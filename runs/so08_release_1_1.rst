.. ===========================================================================
.. so08_release_1_1.rst    Release 1.1: ECO 1 signed off with release 1.0
.. ===========================================================================

=========================================================
Run SO08: Release 1.1, ECO 1 on the Routed Release 1.0
=========================================================

Release 1.1 is ECO 1, the order dropping of the specification's section
11, made on release 1.0's routed block. Run SO08 is its run of record. The
repository was cloned afresh at commit 36e6728 into a folder beside the main
checkout, with an empty build folder, and one call built and signed off
both releases::

    make signoff SIGNOFF_FLAGS=--record

The call synthesized release 1.0 and ran its layout flow from empty, ran
its whole sign-off (configuration dsic) and the project's own checks, then
applied the patches eco/\*.patch to a copy of the locked sources, synthesized the
patched RTL, ran eco/eco1.tcl on release 1.0's routed database, and ran the
ECO's whole sign-off (configuration dsic_eco1) and the own checks on its
layout. It took 1 h 35 min in all (15:32 to 17:07 UTC, on all 15 cores).
The hand-off views (run V02) and the release run SO09 followed on the same
build (runs/v02_handoff_views_1_1.rst, runs/release_1_1.rst).

1 Results
=========

Both configurations ended SIGNOFF PASS. Release 1.0 (configuration dsic,
38 min of sign-off)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 62 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 79 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 363 s
    PASS  placement    4 of 4 items passed, 524 s
    PASS  grid         7 of 7 items passed, 594 s
    PASS  crossings    10 of 10 items passed, 1025 s
    PASS  lvs          7 of 7 items passed, 1067 s
    PASS  electrical   19 of 19 items passed, 1070 s
    PASS  parasitics   3 of 3 items passed, 1076 s
    PASS  slack        54 of 54 items passed, 1087 s
    PASS  corners      14 of 14 items passed, 1087 s
    PASS  gatesim      24 of 24 items passed, 1241 s
    PASS  macros       15 of 15 items passed, 1306 s
    PASS  rtl          7 of 7 items passed, 1315 s
    PASS  power        4 of 4 items passed, 1358 s
    PASS  drc          3 of 3 items passed, 1374 s
    PASS  routing      6 of 6 items passed, 2081 s
    PASS  exceptions   3 of 3 items passed, 2145 s
    PASS  constrained  26 of 26 items passed, 2147 s
    PASS  clocks       24 of 24 items passed, 2147 s
    PASS  sdc          33 of 33 items passed, 2148 s
    PASS  ir           2 of 2 items passed, 2294 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO 1 (configuration dsic_eco1, 49 min of sign-off with the faults)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  size         2 of 2 items passed, 139 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 182 s
    PASS  design       14 of 14 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  mutants      2 of 2 items passed, 502 s
    PASS  equiv        6 of 6 items passed, 590 s
    PASS  placement    4 of 4 items passed, 700 s
    PASS  grid         7 of 7 items passed, 778 s
    PASS  frozen       6 of 6 items passed, 798 s
    PASS  lvs          7 of 7 items passed, 1071 s
    PASS  crossings    10 of 10 items passed, 1090 s
    PASS  electrical   19 of 19 items passed, 1253 s
    PASS  parasitics   3 of 3 items passed, 1257 s
    PASS  slack        54 of 54 items passed, 1276 s
    PASS  corners      14 of 14 items passed, 1282 s
    PASS  macros       15 of 15 items passed, 1502 s
    PASS  gatesim      24 of 24 items passed, 1669 s
    PASS  power        4 of 4 items passed, 1767 s
    PASS  drc          3 of 3 items passed, 1829 s
    PASS  rtl          7 of 7 items passed, 2039 s
    PASS  exceptions   3 of 3 items passed, 2295 s
    PASS  constrained  26 of 26 items passed, 2296 s
    PASS  clocks       24 of 24 items passed, 2296 s
    PASS  sdc          33 of 33 items passed, 2297 s
    PASS  routing      6 of 6 items passed, 2450 s
    PASS  ir           2 of 2 items passed, 2734 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 226 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsic_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The items of the ECO's goals and frozen checks, as report.json of
dsic_eco1 gives them::

    goals        throughput_msps 106.25 (at least 80); bench_max_retrain_cycles 69080 (at most 1e+05)
                 bench_max_rx_latency_cycles 3 (at most 4); die_area_um2 35258 (at most 35260)
                 cells_added 320 (at most 360); cells_removed 0 (at most 0); cells_resized 0 (at most 0)
                 bench_max_commit_floor_dbfs -36 (at most -36)
    frozen       pins, pin_order, outline, placement, clock_tree: 0 changes each;
                 listed: 0 frozen.except names that match no change
                 note: clock_tree: frozen.except allows 38 changes
    figures      cells_added 320, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 589

The project's own checks passed on release 1.0's layout and on the ECO's
(the figure is the check's measure, the limit its bound). Utilization is
that of the starting floorplan, which the ECO keeps, so it reads release
1.0's synthesized netlist in both; reset_xcheck ran on the patched RTL for
the ECO.

========================  ==============  ==============  ============
Check                     1.0 (dsic)      1.1 (ECO)       Limit
========================  ==============  ==============  ============
utilization, %            PASS 52.03      PASS 52.03      51.00..53.00
slvt_share, %             PASS 7.61       PASS 7.73       28.00
slices, rows              PASS 0          PASS 0          2
m7_tracks, shapes         PASS 0          PASS 0          0
scan_shift, wrong bits    PASS 0          PASS 0          0
reset_xcheck, unknowns    PASS 0          PASS 0          0
========================  ==============  ==============  ============

2 The change
============

The RTL patch adds 38 registers (section 11.5 of the specification), and
synthesis of the patched RTL gives 74,246 cells against 74,098. The layout
script builds the same function by hand on the routed block: new logic
reads register outputs, and each register whose next state changes takes
its old next state through one new gate at its D pin (*dsic Physical
Design*, section 10). sign-off's equiv check proved the ECO's netlist equal
to the synthesis of the patched RTL, point by point with no undecided
point, and its rtl check compared it with the patched RTL, where 1,405 of
40,437 compare points rest on random simulation, as in release 1.0 (1,403),
none of them in the ECO's logic.

===========================  ======
[frozen] figure              SO08
===========================  ======
Cells added                  320
of them registers            38
Cells removed                0
Cells resized                0
Cells moved                  0
Nets rerouted                589
===========================  ======

The first builds of the script were read at their timing, not swept. Two
faults showed there and were fixed in the script before the run of record:

* The window-complete enable of DLOAD was first taken from pin A1 of the
  AO32 at solve_dload bit 0, and the core reset from its pin A2. The AO32's
  three A inputs are interchangeable, and synthesis had put the enable on
  A1, so the new reset logic ran on the enable: the flow's timing showed
  -9.3 ps from the capture writer's state into DROP_EN. The script now
  finds the reset from its synchronizer and the pins by the registers that
  they reach, and a wrong function would also fail the equiv check.
* The first placement put a new gate at the centre of its nets, so the
  read-data path of 0x0E went through two gates 16 um away (-16.1 ps). A
  gate in front of a D pin now starts at its register, on a fast cell, and
  the two read terms of bit 0 share one AO221.

3 Release 1.0 and 1.1
=====================

The table compares the two configurations of SO08. Release 1.0's figures
equal those of its closure run SO06.

==============================  ================  ================
Figure                          1.0 (dsic)        1.1 (ECO)
==============================  ================  ================
Setup slack, func, SS           +31.6 ps          +29.6 ps
Setup slack, shift/capture, SS  +185.6 ps         +177.5 ps
Hold slack, shift/capture, FF   +6.0 ps           +6.2 ps
Hold slack, func, FF            +9.1 ps           +9.1 ps
Hold slack, SS                  +24.7 ps          +24.7 ps
clk_core mean arrival, SS       248.0 ps          248.3 ps
clk_reg mean arrival, SS        72.4 ps           72.5 ps
Clock skew                      32.3 ps           31.4 ps
Largest clock slew              31.8 ps           34.7 ps
Port skew                       19.4 ps           19.9 ps
Timed endpoints                 81,131            81,359
Excepted endpoints              8,888             9,040
Synthesized cells               74,098            74,246
Placed standard cells           81,892            82,212
Registers                       13,079            13,117
Standard-cell area              12,202.7 um2      12,242.7 um2
Wire length                     605,921 um        611,994 um
Vias                            847,266           851,883
Power, workload at TT           82.43 mW          82.48 mW
Memories' power                 55.81 mW          55.81 mW
Static drop, VDD                1.522%            1.522%
Crossings found                 2,215             2,253
Lines, branches covered         98.5%, 97.2%      98.7%, 97.4%
Mutants killed, all, control    28/30, 19/20      28/30, 19/20
Stock DRC markers, not judged   30,234            30,439
rtl points on random cycles     1,403 of 40,323   1,405 of 40,437
Commit floor of the bench       n/a               -36 dBFS
==============================  ================  ================

Setup in func mode lost 2.0 ps at SS, and the test modes 8.1 ps; the paths
behind the two changes were not traced. The largest clock slew rose by 2.9 ps where the
38 new flops load existing leaf nets, within the clocks check's limit. The
skew fell by 0.9 ps and the mean arrivals moved by 0.4 ps at most.

4 Retrain against preamble level
================================

The table is printed by the patched model (``make eco1-levels``,
``model/eco_levels.py``) through the workload run's channel, so that the
leakage scales with the preamble, at T = 24 and D = 5 with LMS off.
Cancellation is received over cancelled power over 1,000 received samples,
from ec + 6 after a retrain or from 50 samples into a level before it.
Release 1.0 is DROP_EN = 0, the ECO DROP_EN = 1, and ORDERS is in hex.

First retrain from zero coefficients:

=====  =====  ==========  ======  =====  ==========  ======  =====
Level  DLOAD  1.0         ORDERS  dB     ECO         ORDERS  dB
=====  =====  ==========  ======  =====  ==========  ======  =====
-12    0      commit      0       39.5   commit      0       39.5
-18    0      commit      0       51.8   commit      ff00    52.3
-21    0      PIVOT       0       n/a    commit      ff00    48.6
-24    0      PIVOT       0       n/a    commit      ffff    45.7
-30    0      PIVOT       0       n/a    commit      ffff    40.4
-36    0      PIVOT       0       n/a    commit      ffff    34.5
-12    4096   commit      0       39.3   commit      0       39.3
-18    4096   commit      0       45.9   commit      ff00    45.9
-21    4096   commit      0       46.0   commit      ff00    46.0
-24    4096   PIVOT       0       n/a    commit      ffff    43.1
-30    4096   PIVOT       0       n/a    commit      ffff    32.9
-36    4096   PIVOT       0       n/a    commit      ffff    23.6
=====  =====  ==========  ======  =====  ==========  ======  =====

The sequence -12, -24, -12 dBFS, one retrain at each level on the set left
by the one before, with the cancellation before and after each retrain:

=====  =====  ===========  ======  =====  ===========  ======  =====
Level  DLOAD  1.0 before   1.0     after  ECO before   ECO     after
=====  =====  ===========  ======  =====  ===========  ======  =====
-12    0      0.0          commit  46.7   0.0          commit  46.7
-24    0      46.2         PIVOT   46.0   46.2         commit  45.5
-12    0      49.5         commit  41.6   24.4         commit  41.6
-12    4096   0.0          commit  45.7   0.0          commit  45.7
-24    4096   45.2         PIVOT   44.9   45.2         commit  41.3
-12    4096   38.3         commit  41.5   24.4         commit  41.5
=====  =====  ===========  ======  =====  ===========  ======  =====

Release 1.0 fails every retrain below -21 dBFS at DLOAD 0 and keeps its
old set. The ECO commits at every level. The price is the level step of
the sequence: back at -12 dBFS before the retrain, the set solved at
-24 dBFS with both orders dropped cancels 24.4 dB, where release 1.0's
full set from -12 dBFS still gives 49.5 dB. This is why dropping is chosen
by software for each retrain (design review, finding E3).

5 Not checked
=============

* The bench does not cover an abandoned retrain after a drop, LMS moving
  the words of a dropped order, resets during a retrain with dropping on,
  or pivots of 2^36 - 1 and 2^36 + 1, which only the model's tests reach.
  No bench window has a negative NxN pivot with a nonzero Gram diagonal.
* The commit-floor figure counts the seven tagged windows of the
  fullscale run.
* ASAP7 has no LVS deck and no antenna rules, DRC ran on 74 of 368
  windows, and memory timing, power and drop rest on typical views and
  stated powers, as in release 1.0.
* The ECO's timing was judged by sign-off alone. No top-level flat timing
  was run.
