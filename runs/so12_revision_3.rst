.. ===========================================================================
.. so12_revision_3.rst    Revision 3 signed off at 833 ps
.. ===========================================================================

===============================================================
Run SO12: Revision 3 Signed Off at 833 ps from a Clean Checkout
===============================================================

Revision 3 closes release 2.0's function and RTL at a clk_core period of
833 ps (1.2 GHz), with the outline by the 52% rule on the netlist
synthesized for that period and a clock tree planned anew (specification,
section 13). The run of record cloned the repository at commit 96b8e21
into a fresh folder with an empty build folder and ran::

    make signoff SIGNOFF_FLAGS=--record

which synthesized the RTL, laid out the block, ran the whole sign-off with
the revision's goals and faults, and then the project's own target checks.
It took about 40 minutes (01:34 to 02:13 UTC). The last lines::

    PASS  ir           2 of 2 items passed, 1778 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 207 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    CHECK utilization PASS 52.04 51.00..53.00
    CHECK slvt_share PASS 25.00 28.00
    CHECK slices PASS 0 2
    CHECK m7_tracks PASS 0 0
    CHECK scan_shift PASS 0 0
    CHECK reset_xcheck PASS 0 0

The goals are those of revision 3 (die_area_um2 at most 30,389, power_mw at
most 89.9) and the commit floor of order dropping; the functional mode file
sets setup at 833 ps. There is no pending list. The figures went into
runs/signoff.csv in the commit that follows 96b8e21's documents (a140f64).

1 Before and after
==================

The table compares release 2.0 (run SO10, 941 ps) with revision 3 (this
run, 833 ps). Sign-off's figures come from its report; the endpoint counts
and the worst paths were timed by ``flow/endpoints.tcl`` on each routed
block with sign-off's own SS parasitics (its worst slack there, 20.7 ps and
21.4 ps, is within 0.2 ps of sign-off's).

==============================================  ==============  ==============
Figure                                          Release 2.0     Revision 3
==============================================  ==============  ==============
clk_core period (ps)                            941             833
Setup slack, func, SS (ps)                      +21.4           +20.9
Setup slack, func, TT / FF (ps)                 n/a             +171.2 / +216.0
Hold slack, every mode, FF (ps)                 +9.9            +9.7
Setup endpoints within 50 ps of failing         201             291
Synthesized cells                               52,895          53,761
Placed standard cells                           58,353          58,102
Cells added by the layout                       5,540           4,627
Cell area, synthesized / placed (um2)           7,619.1 /       7,777.8 /
                                                8,787.2         8,870.3
Die (um)                                        207.738 x       208.872 x
                                                139.320         139.860
Die area (um2)                                  28,942          29,213
Power on the workload, TT (mW)                  79.6            87.5
Workload energy (nJ)                            5,585           5,433
Leakage (mW)                                    1.29            1.35
SLVT share of cells (own check)                 15.40%          25.00%
Wire length (um)                                487,921         480,476
Static drop, worst rail                         1.49%           1.66%
Clock skew, port skew (ps)                      n/a             29.7, 6.4
Coverage, lines and branches                    99.4%, 98.5%    99.4%, 98.5%
Mutants caught, all and control                 28/30, 17/20    28/30, 17/20
==============================================  ==============  ==============

The power is 87.5 mW against the goal of 89.9 mW: the memories' 60.4 mW
(56.1 mW in SO10), which holds their stated 21.5 mW, 5.1 mW of clock (4.6
mW) and 1.35 mW of leakage (1.29 mW). The energy of the workload fell by
2.7%, because the memories' stated power is spread over a run 11% shorter
(62.1 us against 70.1 us).

The ten worst setup paths at 833 ps, with their cause (the groups of
specification section 13.2)::

    +20.7  u_basis_gen.m2[14]               from u_ref_align.est_x[14]         multiplier depth (square)
    +21.3  u_basis_gen.real_low[16]         from u_basis_gen.operand_t[16]     multiplier depth
    +24.3  u_basis_gen.m2[16]               from u_ref_align.est_x[2]          multiplier depth (square)
    +27.1  u_lane[1].u_mac.term_q[26]       from u_lane[1].u_mac.imag_high[0]  multiplier depth (sum of products)
    +28.0  u_chol_solver.product2[51]       from u_chol_solver.mult2_b[1]      multiplier depth (33 x 32)
    +28.1  u_lane[1].u_mac.term_i[26]       from u_lane[1].u_mac.real_high[0]  multiplier depth (sum of products)
    +28.4  u_chol_solver.u_rsqrt.divide[23] from u_chol_solver.u_rsqrt.norm[50] adder width (division step)
    +28.6  u_basis_gen.m2[17]               from u_ref_align.est_x[2]          multiplier depth (square)
    +28.7  u_basis_gen.m2[18]               from u_ref_align.est_x[2]          multiplier depth (square)
    +29.0  u_lms_update.term_q[26]          from u_lms_update.imag_high[0]     multiplier depth (sum of products)

Of the 291 endpoints within 50 ps, 225 end a multiplier stage (basis
generator 52, lanes 79, solver 66, LMS update 16, Gram engine 12), 44 an
adder, 17 the solver's operand selection, 3 the capture memory's write
word and 2 other paths.

The table gives the cells of each unit, counted by ``flow/unit_cells.py``.

=============================  ============  ============  ============  ============
Unit                           2.0 synth.    2.0 placed    Rev 3 synth.  Rev 3 placed
=============================  ============  ============  ============  ============
u_reg_bridge                   275           243           279           247
u_reg_file                     961           967           956           955
u_ref_align                    750           748           736           734
u_basis_gen                    6,598         6,586         6,764         6,712
u_tap_line                     5,748         5,725         5,515         5,491
u_lane[0..3].u_mac             9,051         8,982         9,232         9,153
u_lane[0..3].u_coef_bank       543           729           568           765
u_rx_path                      3,183         3,190         3,091         3,090
u_lms_update                   5,190         5,171         5,222         5,192
u_train_capture                1,544         1,572         1,537         1,548
u_gram_engine                  5,474         5,421         5,625         5,544
u_chol_solver                  13,421        13,331        14,089        13,906
Top-level glue                 157           148           147           138
Added by the layout            0             5,540         0             4,627
Standard cells                 52,895        58,353        53,761        58,102
=============================  ============  ============  ============  ============

The RTL and every schedule are release 2.0's. The training path's unit
bench (``tests/unit/train_units.sh``), run on revision 3's RTL, gives the
phases of its longest retrain at each T in the table, each equal to
section 4.7's figure for release 2.0, and the transform at 1,360 cycles
after the complete window in every run.

=========================  ===========  ===========  ===========
Phase                      T = 24       T = 32       T = 36
=========================  ===========  ===========  ===========
Order covariance           794          794          794
3x3 transform              254          254          254
Decorrelation and Gram     23,837       28,477       30,845
NxN solve and write        22,331       36,238       45,005
Compute after capture      47,216       65,763       76,898
Limit (W - 6) S            63,940       76,728       83,122
=========================  ===========  ===========  ===========

At 833 ps the longest compute, 76,898 cycles at T = 36, takes 64.1 us. The estimate queue time runs
(qtime_t24, qtime_t32, qtime_t36) found every estimate queued exactly QLAT
cycles after its transmit edge.

2 Cells added by the layout
===========================

The clock tree of section 13.5 of the specification changed three things
against release 2.0's: the memories are clocked one tree level earlier,
clk_reg is delayed at its root by seven BUFx2 LVT stages to clk_core's
mean arrival (233.6 ps against 230.4 ps at SS, 134.3 ps against 134.3 ps
at FF), and the scan chains are ordered by clock leaf after the tree. The
same netlist was laid out at the same outline with release 2.0's tree
(run RT02, commit 659d02f, a whole sign-off that failed only the record
comparison: setup +17.9 ps, hold +9.4 ps, 59,020 placed cells), so the
table separates the tree's effect from the grade's. Hold buffers were
grouped by the worst FF hold path through each, with the flow's
constraints and routed parasitics; the other rows count cells by name.

=================================  ============  ============  ============
Cause                              SO10 (941)    RT02 (833)    SO12 (833)
=================================  ============  ============  ============
Hold: memory inputs                640           690           256
Hold: clk_reg and clk_core         260           202           13
Hold: scan links across leaves     173           187           31
Hold: scan links on one leaf       n/a           23            37
Hold: ports and functional         83            124           154
Hold, total                        1,156         1,226         491
Repair buffers                     3,500         3,303         3,202
Scan enable and link buffers       381           352           424
Clock tree buffers                 327           329           334
Port buffers                       176           176           176
Total                              5,540         5,386         4,627
=================================  ============  ============  ============

The memories are now clocked 8 to 42 ps ahead of their writers, and their
write paths keep 36 ps of setup at SS. The crossing's hold is +32.0 ps
from clk_reg to clk_core and +25.4 ps from clk_core to clk_reg at FF in
the flow's timing. Leaf ordering cut the scan links that change leaf from
1,813 to 348 and added 114 link buffers over 10 um. The port hold buffers
rose by 40; their cause was not isolated (the register port's grew with
the clk_reg delay, rx_data's with the memory clocks).

3 Surviving mutants
===================

The mutants check passed its bars with the same five survivors as SO10
(numbers 20, 25, 95, 96 and 108), because the RTL is unchanged. Each is
answered as in SO10's record: 20, 25 and 95 by the unit runs
solver_ties_t24, path_psi_last and solver_saturation_t24, which passed on
revision 3's RTL, and 96 and 108 argued equivalent.

4 Not checked
=============

* The hand-off views are run V04, the release run SO13, the block timed
  at 941 ps run T01, and the drop with the top's M8 straps moved P04.
* The hold buffer grouping rests on the flow's timing, not sign-off's; the
  port hold buffers' cause was inferred, not separated by a run.
* The rtl check rests some compare points on random simulation; its report
  was not read point by point.
