.. ===========================================================================
.. so14_revision_4.rst    Revision 4 signed off with its clocks gated
.. ===========================================================================

=======================================================================
Run SO14: Revision 4 Signed Off with Gated Clocks from a Clean Checkout
=======================================================================

Revision 4 keeps release 3.0's function at 833 ps and gates the clocks of
the memories and of 40 register groups by use, and it carries spare cells
(specification, section 14). The run of record cloned the repository at
commit 125a9e4 into a fresh folder with an empty build folder and an empty
HOME and ran::

    make signoff SIGNOFF_FLAGS=--record

which synthesized the RTL, laid out the block, ran the whole sign-off with
revision 4's goals and faults, and then the project's own target checks.
It took 40 minutes (06:48 to 07:28 UTC). The last lines::

    PASS  ir           2 of 2 items passed, 1725 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 248 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    CHECK utilization PASS 51.97 51.00..53.00
    CHECK slvt_share PASS 26.60 28.00
    CHECK slices PASS 0 2
    CHECK m7_tracks PASS 0 0
    CHECK scan_shift PASS 0 0
    CHECK reset_xcheck PASS 0 0
    spare_spacing: 462 spares of 10 kinds and 42 tie cells, largest distance 27.64 um against 30.0 um
    CHECK spare_spacing PASS 0 0

The goals are revision 4's (power_mw at most 72.0, die_area_um2 at most
29,500) and the commit floor of order dropping. There is no pending list.
The figures went into runs/signoff.csv in commit 209922f.

An earlier attempt at commit b111a4e was stopped after sign-off's netlist
reader refused the routed netlist: each spare cluster's tie net carried the
name of its tie cell (``spare_tie_0000``), which a Verilog netlist cannot
hold. Commit 125a9e4 names the nets ``spare_tie_net_NNNN``.

1 Before and after
==================

The table compares release 3.0 (run SO12) with revision 4 (this run), both
at 833 ps. Sign-off's figures come from its report; the endpoints within 50
ps were timed by ``flow/endpoints.tcl`` on the routed block with sign-off's
SS parasitics (worst +19.9 ps, equal to sign-off's).

==============================================  ==============  ==============
Figure                                          Release 3.0     Revision 4
==============================================  ==============  ==============
Setup slack, func, SS (ps)                      +20.9           +19.9
Setup slack, func, TT / FF (ps)                 +171.2 /        +174.0 /
                                                +216.0          +211.4
Hold slack, every mode, FF / SS (ps)            +9.7 / +26.1    +9.2 / +24.7
Setup endpoints within 50 ps of failing         291             417
Synthesized cells                               53,761          49,668
Placed standard cells                           58,102          55,100
Cells added by the layout, spares included      4,627           5,432
Cell area, placed (um2)                         8,870.3         8,576.8
Die (um)                                        208.872 x       206.172 x
                                                139.860         138.240
Die area (um2)                                  29,213          28,501
Power on the workload, TT (mW)                  87.5            58.7
Workload energy (nJ)                            5,433           3,641
Leakage (mW)                                    1.35            1.35
SLVT share of cells (own check)                 25.00%          26.60%
Wire length (um)                                480,476         483,950
Static drop, VDD / VSS                          1.66% / 1.64%   0.96% / 0.93%
Clock skew, port skew (ps)                      29.7, 6.4       37.8, 9.5
Clock-pin slew at TT (ps)                       26.6            31.2
Coverage, lines and branches                    99.4%, 98.5%    99.4%, 98.4%
Mutants caught, all and control                 28/30, 17/20    27/30, 18/20
==============================================  ==============  ==============

The table gives the power on the workload by sign-off's groups. The
memories' figure holds their stated 21.5 mW, which sign-off adds
unscaled. Sign-off counts the clock gates with the clock tree.

=========================================  ===========  ===========  ===========
Group (mW)                                 Release 3.0  Plan         Revision 4
=========================================  ===========  ===========  ===========
Memories, Liberty power                    38.89        16.42        16.44
Memories, stated powers                    21.50        21.50        21.50
Sequential cells                           12.80        8.3          8.37
Combinational cells                        9.21         9.0          8.83
Clock tree and gates                       5.12         4.1          3.51
Total                                      87.52        about 59     58.65
Leakage, within the groups above           1.35                      1.35
=========================================  ===========  ===========  ===========

The run is 0.6 mW below the plan of section 14.6 of the specification,
mostly in the clock tree, whose power fell by 1.6 mW against the plan's
estimate of 0.9 mW. The memories' Liberty power lands within 0.02 mW
of the plan, which counted each clock pin's accessed edges from the
workload. The table gives each memory's power, as ``flow/power_causes.py``
reads sign-off's instance report.

=====================================  ===========  ===========
Memory (mW)                            Release 3.0  Revision 4
=====================================  ===========  ===========
u_lane[0..3].u_coef_bank, each         6.588        3.348
u_ref_align.u_delay_ram                3.365        0.781
u_gram_engine.u_gram_ram[0]            2.295        0.574
u_gram_engine.u_gram_ram[1]            2.293        0.418
u_gram_engine.u_gram_ram[2]            2.290        0.130
u_train_capture.u_capture_ram          2.298        1.152
=====================================  ===========  ===========

A bank keeps 3.22 mW of read clock, because the lanes read it on 98% of
the edges; its write clock falls from 3.23 to 0.06 mW. The flops' power by
unit falls most in the tap line (2.89 to 0.75 mW), the receive path (1.04
to 0.26 mW), the basis generator (1.82 to 1.03 mW) and the LMS update
(1.85 to 1.33 mW).

The ten worst setup paths at 833 ps::

    +19.9  u_basis_gen.round5_q[16]          from u_basis_gen.term_q[0]          rounding after a sum of products
    +21.0  u_basis_gen.round5_new_q[16]      from u_basis_gen.term_q[3]          rounding after a sum of products
    +21.7  u_basis_gen.round5_i[16]          from u_basis_gen.term_i[1]          rounding after a sum of products
    +22.6  u_basis_gen.m2[23]                from u_ref_align.est_x[1]           multiplier depth (square)
    +22.8  u_basis_gen.round5_q[15]          from u_basis_gen.term_q[0]          rounding after a sum of products
    +22.9  u_lane[0].u_mac.imag_low[20]      from u_lane[0].u_mac.basis_coef[2]  multiplier depth
    +22.9  u_lane[0].u_mac.imag_low[21]      from u_lane[0].u_mac.basis_coef[2]  multiplier depth
    +23.4  u_gram_engine.product_b_re[16]    from u_gram_engine.x_both[2]        multiplier depth
    +24.4  u_chol_solver.u_rsqrt.divide[19]  from u_chol_solver.u_rsqrt.norm[31] adder width (division step)
    +25.1  u_gram_engine.product_a_re[13]    from u_gram_engine.x_both[1]        multiplier depth

The 417 endpoints within 50 ps lie in the solver (134), the lanes (115),
the basis generator (77), the Gram engine (44), the LMS update (26), the
receive path (15) and the capture unit (6). They are the multiplier and
adder groups of section 13.2 of the specification. The count rose from 291
with the same worst slack; the cause of the rise was not separated.

The worst gating checks, from ``make clock_report`` on the routed block
with the flow's parasitics (sign-off times every gate within its setup and
hold checks, whose worst paths end at registers)::

    setup SS  +34.7 ps  u_rx_path.queue[4].u_gate      decoded push enable
    setup SS  +45.4 ps  u_rx_path.queue[1].u_gate
    setup SS  +52.1 ps  u_gram_engine.u_gram_ram[1].u_macro_gate (worst memory gate)
    hold  FF  +62.4 ps  worst memory gate
    hold  FF  +68.2 ps  worst register gate

The table gives the cells of each unit, counted by ``flow/unit_cells.py``
on the synthesized netlist and the routed DEF.

=============================  ============  ============  ============  ============
Unit                           3.0 synth.    3.0 placed    Rev 4 synth.  Rev 4 placed
=============================  ============  ============  ============  ============
u_reg_bridge                   279           247           285           259
u_reg_file                     956           955           856           877
u_ref_align                    736           734           659           659
u_basis_gen                    6,764         6,712         5,621         5,593
u_tap_line                     5,515         5,491         3,900         3,907
u_lane[0..3].u_mac             9,232         9,153         9,351         9,332
u_lane[0..3].u_coef_bank       568           765           663           836
u_rx_path                      3,091         3,090         2,267         2,271
u_lms_update                   5,222         5,192         4,547         4,532
u_train_capture                1,537         1,548         1,542         1,564
u_gram_engine                  5,625         5,544         5,743         5,681
u_chol_solver                  14,089        13,906        14,086        13,912
Top-level glue                 147           138           148           136
Added by the layout            0             4,627         0             5,432
Standard cells                 53,761        58,102        49,668        55,100
=============================  ============  ============  ============  ============

Removing the enable multiplexers took 1,615 cells from the tap line, 1,143
from the basis generator, 824 from the receive path and 675 from the LMS
update.

2 Cells added by the layout
===========================

The table gives the cells that the layout adds, by cause. The memory
inputs' hold buffers are counted by ``make clock_report`` as the buffers
ahead of each memory's input pins; the other rows count cells by name.

=================================  ============  ============
Cause                              SO12          SO14
=================================  ============  ============
Hold: memory inputs                256           660
Hold: other                        235           399
Hold, total                        491           1,059
Repair buffers                     3,202         2,802
Scan enable and link buffers       424           584
Clock tree buffers                 334           421
Port buffers                       176           171
Spare cells and tie cells          0             504
Total                              4,627         5,432
=================================  ============  ============

The memory gates stand beside their pins as ICGx8DC and are fed one tree
level above the registers (specification, section 14.7). The banks and the
delay memory are then clocked 39 to 49 ps ahead of their writers at SS,
and their inputs take 5 hold buffers in all. The capture and Gram memories
hang on the training gate's tree, whose output is the highest point their
gates can take, so with their own gate's delay they are clocked 15 to 20
ps after their writers at SS. Their inputs take 655 hold buffers (capture
354, Gram 110, 95 and 96), against 256 for all memories in SO12. A bank's
read and write clock pins arrive within 0.2 ps of each other.

The scan enable tree grew by 160 buffers, because each of the 53 new gates
has its own test enable pin. The 87 more clock tree buffers are the trees
below the register gates. Repair buffers fell by 400 with the removed
multiplexers.

The spares are 42 clusters of twelve cells (462 spare cells and 42 tie
cells, 58.2 um2), 0.92% of the placed standard cells and 1% of the
synthesized cells. Every point of the core outside the memories lies
within 27.64 um (wire distance) of a spare of each kind, against the limit
of 30 um; ``make check-spares`` lists each spare with its kind, cell and
place in build/dsic/checks/spares.tsv.

3 Surviving mutants
===================

The mutants check passed with 27 of 30 and 18 of 20. Survivors 20, 25, 96
and 106 are mutants of the solver and the capture unit that SO12 also left
(106 was SO12's 108). Its record answers 20 and 25 by the unit runs
solver_ties_t24 and path_psi_last, and argues 96 and 106 equivalent. Survivor 16 is new: it inverts the
clock at the cell pin of one register gate, which moves that group's loads
half a cycle early and shows in no simulation without delays. The unit run
of the gate edges (``tests/unit/gated_units.sh``, planted fault
gate_clock_inverted) answers it: a gated clock that rises with its clock
input low fails the run.

4 Not checked
=============

* The hand-off views are run V05, the release run SO15, the block timed at
  941 ps run T02, and the drop with the top's M8 straps moved P05.
* The gating checks were read from the flow's timing, not from sign-off's
  report, which gives the worst path of each check and not each gate.
* Hold buffers other than those on memory inputs were not grouped by cause.
* The rtl check rests 779 compare points on random simulation; its report
  was not read point by point.
