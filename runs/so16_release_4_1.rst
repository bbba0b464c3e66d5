.. ===========================================================================
.. so16_release_4_1.rst    Release 4.1 signed off from a clean checkout
.. ===========================================================================

=========================================================================
Run SO16: Release 4.1, Three Port Faults Mended, from a Clean Checkout
=========================================================================

Release 4.1 is release 4.0 with three faults mended that showed at the
ports (section 1). The three RTL changes go through one new layout run with
the flow, floorplan and constraints of release 4.0 unchanged. The run of
record cloned the repository at commit 739f498 into a fresh folder with an
empty build folder and an empty HOME and ran::

    make signoff SIGNOFF_FLAGS=--record

which synthesized the RTL, laid out the block, ran the whole sign-off with
revision 4's goals and faults, and then the project's own target checks.
It took 56 minutes (15:43 to 16:39 UTC), beside unit runs on other cores.
The last lines::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 334 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    CHECK utilization PASS 52.04 51.00..53.00
    CHECK slvt_share PASS 27.74 28.00
    CHECK slices PASS 0 2
    CHECK m7_tracks PASS 0 0
    CHECK scan_shift PASS 0 0
    CHECK reset_xcheck PASS 0 0
    spare_spacing: 462 spares of 10 kinds and 42 tie cells, largest distance 28.18 um against 30.0 um
    CHECK spare_spacing PASS 0 0

There is no pending list. The figures went into runs/signoff.csv in commit
6cb14c9.

1 The three faults
==================

Each fault was shown by a run of the whole-block smoke bench on release
4.0's RTL (commit 2252600) and passes on the mended RTL (*Unit
Testbenches*, section 2.3).

* A stale training mark started the capture. The delay memory keeps the
  mark of an abandoned retrain, and a transmit sample dropped after the next
  enable leaves its address holding it. With DELAY 245, a retrain marked at
  transmit sample 10 and abandoned, and transmit sample 10 of the new
  numbering dropped, estimate 255 read the old mark and was taken as e0 of
  the retrain started at m0 = 132. The retrain captured x[10..265], paused
  LMS from estimate 255 and committed at estimate 6,911 instead of 7,033,
  with RETRAIN_CYCLES 67,760 instead of 68,980. The retrain controller now
  takes a mark only on the estimate numbered m0 + D, and the LMS pause
  starts from that number.
* STATUS read BUSY 0 with neither DONE nor FAIL for one cycle. The register
  file set the sticky DONE and FAIL one edge after the commit pulse, and read
  busy, armed and fail_cause directly. A read served in the cycle after the
  commit edge returned 0x00000000 (0x00000200 at a PIVOT failure). The three
  are now read through one register, so they change at the edge that sets
  DONE or FAIL.
* The LMS alignment assertion stopped simulation at T = 33 to 36 when
  ENABLE was set again about 30 cycles after a disable. The 0 to 1 write
  cleared the tap line's valid bits but not those of the LMS update
  pipeline, and at S = 13 the old word's delay of 3 stages is one short of
  the 4 stages behind lms_valid. The write now clears the pipeline's four
  valid bits. The step of the cancelled estimate wrote nothing, so no data
  were affected.

2 Before and after
==================

The table compares release 4.0 (run SO14) with release 4.1 (this run), both
at 833 ps. Sign-off's figures come from its report. The endpoints within
50 ps were timed by ``flow/endpoints.tcl`` on the routed block with
sign-off's SS parasitics (worst +21.7 ps, equal to sign-off's), and the
clock figures by ``make clock_report`` with the flow's parasitics.

==============================================  ==============  ==============
Figure                                          Release 4.0     Release 4.1
==============================================  ==============  ==============
Setup slack, func, SS (ps)                      +19.9           +21.7
Setup slack, func, TT / FF (ps)                 +174.0 /        +160.2 /
                                                +211.4          +207.5
Hold slack, every mode, FF / SS (ps)            +9.2 / +24.7    +10.0 / +25.0
Setup endpoints within 50 ps of failing         417             314
Synthesized cells                               49,668          50,144
Flops                                           9,025           9,029
Placed standard cells                           55,100          55,627
Cells added by the layout, spares included      5,432           5,483
Cell area, placed (um2)                         8,576.8         8,569.5
Die area (um2)                                  28,501          28,501
Power on the workload, TT (mW)                  58.65           58.61
Workload energy (nJ)                            3,641           3,639
SLVT share of cells (own check)                 26.60%          27.74%
Utilization (own check)                         51.97%          52.04%
Wire length (um)                                483,950         476,153
Static drop, VDD / VSS                          0.96% / 0.93%   0.94% / 0.93%
Clock skew, port skew (ps)                      37.8, 9.5       50.4, 8.6
Clock-pin slew at TT (ps)                       31.2            31.7
Hold buffers on memory inputs                   660             367
Worst gating setup SS / hold FF (ps)            +34.7 / +62.4   +34.5 / +70.2
Largest spare distance (um)                     27.64           28.18
Coverage, lines and branches                    99.4%, 98.4%    99.4%, 98.4%
Mutants caught, all and control                 27/30, 18/20    27/30, 18/20
==============================================  ==============  ==============

The four new flops are the register file's copies of busy, armed and
fail_cause. The other 472 synthesized cells come from synthesis of the
changed units and its optimization of the whole netlist, which was not
traced cell by cell. The SLVT share rose by 1.1 points to 27.74%, 0.26
points below the specification's limit of 28%; it is the share that the
flow's timing repair leaves and was not steered.

The capture and Gram memories are now clocked 27 to 33 ps ahead of the
mean of their writers at SS (15 to 20 ps behind in SO14), so their inputs
take 367 hold buffers (capture 225, Gram 52, 46 and 44) against 655. The
clock trees are built by the same script from a different placement; the
cause of the change in their arrival was not traced. The clock skew rose
from 37.8 to 50.4 ps while the port registers lie within 8.6 ps of their
clock's mean.

The 314 endpoints within 50 ps lie in the lanes (78), the solver (72), the
basis generator (71), the Gram engine (57), the LMS update (22), the receive
path (12), the capture unit (1) and the reference alignment (1), in the
multiplier and adder groups of section 13.2 of the specification. The ten
worst::

    +21.7  u_gram_engine.product_b_im[19]  from u_gram_engine.y_b[0]
    +23.1  u_lms_update.real_high[12]      from u_lms_update.u_word[19]
    +24.2  u_lms_update.real_high[17]      from u_lms_update.u_word[8]
    +24.4  u_basis_gen.imag_low[22]        from u_basis_gen.operand_t[1]
    +24.5  u_lms_update.real_high[19]      from u_lms_update.u_word[19]
    +24.8  u_basis_gen.imag_high[21]       from u_basis_gen.operand_p[11]
    +24.9  u_lms_update.imag_high[12]      from u_lms_update.u_word[19]
    +25.2  u_gram_engine.product_b_im[16]  from u_gram_engine.y_b[0]
    +25.3  u_basis_gen.real_low[22]        from u_basis_gen.operand_p[4]
    +25.6  u_basis_gen.real_low[21]        from u_basis_gen.operand_p[15]

3 Surviving mutants
===================

The mutants check passed with 27 of 30 and 18 of 20, with the survivors of
SO14: 16, 20, 25, 96 and 106. Survivor 25 is the same constant of rx_done,
now at line 172 of train_capture.sv. Run SO14's record answers each.

4 Unit runs on the mended RTL
=============================

On the RTL of 739f498, with the benches of commit 1e19e35:

* ``tests/unit/realtime_units.sh``: every bench passes, and the smoke bench
  passes 32 of its 33 runs. The listed miss miss_t36_disable_edge fails,
  where the reference model keeps an LMS update that specification 3.7
  cancels.
* ``tests/unit/train_units.sh``: every run passes but the listed miss
  path_rx_early. The phase counts equal those of release 4.0 (compute after
  capture 47,216, 65,761 and 76,898 cycles at T = 24, 32 and 36).
* ``tests/unit/gated_units.sh``: 80 runs pass, the six new smoke runs with
  the memory shadow among them, and every planted fault is caught.
* ``tests/unit/reset_pulses.sh`` passes.

5 Not checked
=============

* The hand-off views are run V06, the release run SO17 and the block timed
  at 941 ps run T03. The drop with the top's M8 straps moved was not run
  again; release 4.0's figure (run P05) is on a different layout.
* The gating checks were read from the flow's timing, not from sign-off's
  report, which gives the worst path of each check and not each gate.
* Cells added by the layout were not grouped by cause beyond the memory
  inputs' hold buffers.
* The rtl check rests 780 compare points on random simulation; its report
  was not read point by point.
