.. ===========================================================================
.. pl07_grade_833.rst    Release 2.0's RTL read at 833 ps
.. ===========================================================================

=====================================
Run PL07: Release 2.0's RTL at 833 ps
=====================================

Before any change for the 1.2 GHz grade, release 2.0's RTL was read at a
clk_core period of 833 ps in two ways, with the tree of commit a885e6a
(release 2.0's RTL and flow, the functional mode at 833 ps) and release
2.0's outline of 3,807 sites by 508 rows. Endpoints were listed by
``flow/endpoints.tcl`` and grouped by ``flow/endpoint_causes.py``
(``make endpoints``).

1 Release 2.0's block at 833 ps
===============================

SO10's routed block, whose netlist was synthesized and repaired for 941
ps, was timed at 833 ps at SS with its own extracted parasitics. 838 of its
setup endpoints fail, the worst by 92.3 ps::

    -92.3  u_lane[0].u_mac.term_i[26]/D       from u_lane[0].u_mac.real_high[0]
    -90.8  u_gram_engine.product_a_im[18]/D   from u_gram_engine.x_both[13]
    -86.3  u_lms_update.imag_high[18]/D       from u_lms_update.u_word[8]
    -84.7  u_chol_solver.product2[53]/D       from u_chol_solver.mult2_b[17]

By unit: lanes 212, solver 198, basis generator 147, LMS update 90, Gram
engine 81, training capture 73, receive path 37. By cause, 510 are
multiplier stages and 231 adders, rounding and compares; the specification
gives the full table (section 13.2).

2 The same RTL synthesized for 833 ps
=====================================

``make final`` synthesized the RTL at 833 ps and laid it out with release
2.0's flow. Synthesis gave 53,761 cells (52,895 at 941 ps), 7,777.8 um2
(7,619.1) and 24.5% SLVT cells (15.1%). The table gives the flow's own
worst slack at each stage.

=============================  ==========  ==========  ==========
Stage                          Setup SS    Hold FF     Hold SS
=============================  ==========  ==========  ==========
Global placement, no repair    -68.4       n/a         n/a
Legalized, repaired            +1.9        n/a         n/a
Clock trees built              -47.9       -54.0       -42.9
Clock trees repaired           +16.1       +10.0       +26.8
Global route                   +1.6        -1.4        +24.6
Detailed route, final          +14.2       +5.7        +22.8
=============================  ==========  ==========  ==========

At global placement, before repair, 383 endpoints fail: lanes 119, solver
88, receive path 69, Gram engine 47, basis generator 42, LMS update 16,
training capture 2. All are paths within one cycle that the repair of the
placement recovers. The layout added 5,346 cells (clock 271, ports 175,
repair 3,456, hold 1,090, scan 354) for 58,792 placed standard cells.

``signoff run signoff/dsic.toml --only slack,clocks,electrical,sdc,constrained``
on the routed block passed all five checks::

    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  sdc          33 of 33 items passed
    figures: period_ns=0.833 setup_slack_ns=0.017871 hold_slack_ns=0.004847

3 Decision
==========

No group calls for a pipeline stage, an operand split, a register at a
memory output or a floorplan change: synthesis for 833 ps and the layout's
repair close every one. Revision 3 keeps release 2.0's RTL and schedules,
and its outline follows the 52% rule on the netlist synthesized for 833 ps
(3,828 sites by 510 rows). The alternatives that a miss would have called
for, and their costs, are in the specification (section 13.3). The clock
tree changes of section 13.5 were not part of this reading; the run of
record times the block with them.
