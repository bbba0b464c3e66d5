.. ===========================================================================
.. v05_handoff_views_4_0.rst    Hand-off views of release 4.0 and their checks
.. ===========================================================================

=======================================================
Run V05: Hand-off Views of Release 4.0 and Their Checks
=======================================================

The views of release 4.0 were written from the routed block of run SO14,
in the same clean clone and build folder, once SO14 had ended with SIGNOFF
PASS. The clone was brought from commit 125a9e4 to 209922f, which adds only
SO14's figures, and then to 3463845, which changes the abstract view's
script (section 1); no layout stage was built again. The commands were::

    make handoff
    make check-views

``make handoff`` wrote thirteen views in build/dsic/handoff/: dsic.gds,
dsic.lef, dsic_ss.lib, dsic_tt.lib, dsic_ff.lib, dsic.v, dsic_ss.spef,
dsic_tt.spef, dsic_ff.spef, dsic_func.sdc (833 ps), dsic_func_941.sdc
(941 ps), dsic_shift.sdc and dsic_capture.sdc. Each timing view was written
in a session of its own with one corner loaded, from constraints without
``set_driving_cell``. Four of the five view checks pass; the Liberty check
fails (section 2).

1 The M7 abstract
=================

The first ``make check-views`` failed the M7 abstract check::

    m7_abstract: 3 of 18710 block M7 shapes outside the abstract's M7 obstruction and pins
    m7_abstract: net1 (wire) from x = 81.920 to 81.952 um, y = 137.408 to 137.632 um is not covered

The abstract's M7 obstruction leaves open every track that a pin covers,
over the whole height of the block. The track at x = 81.936 um carries a VSS
strap, a pin, from y = 1.071 to 137.169 um, and above the strap's end the
router ran a piece of a scan enable net (net1) on the same track, so the
top could have routed over it. Commit 3463845 blocks such a track below and
above its pin. The abstract was written again and the check passed::

    m7_abstract: 0 abstract rectangles cover a reserved track, 1074 of 1074 reserved tracks open
    m7_abstract: 0 of 18710 block M7 shapes outside the abstract's M7 obstruction and pins
    CHECK m7_abstract PASS 0 0

The M7 obstruction now stands in 1,251 rectangles. Release 3.0's block had
no block wire on a pin's track, so its abstract (run V04) was not affected.

2 The Liberty check
===================

The Liberty check fails on the received and transmitted samples' hold at
SS::

    view_liberty: ss     tx inputs    hold   tx_train         148.8    236.2     79.4      51.8       +27.6    42.1   26/26
    view_liberty: ss     rx inputs    hold   rx_data[18]      152.0    236.2     76.2      40.9       +35.3    44.9   27/29
    view_liberty: ss     can outputs  setup  can_data[13]     413.0    236.2    158.3     127.6       +30.6    36.5   29/29
    view_liberty: largest difference of a port 44.9 ps, tolerance 41.65 ps
    CHECK view_liberty FAIL 2 0

The check stands in for the mean register arrival, from which the port
budgets count, with the Liberty's longest clock tree path. In release 3.0
that path was a register's, 4.3 ps before sign-off's mean at SS. In
revision 4 it runs through a register gate, 236.2 ps at SS and 152.1 ps at
FF against sign-off's mean of 232.4 and 135.9 ps, so every input hold
figure moved 8.1 ps against release 3.0's at SS. With sign-off's own mean
in its place the largest difference would read 41.1 ps, and release 3.0's
views, read the same way, 42.2 ps at rx_data hold where V04 reported 37.9
ps. The check itself was not changed, and it fails.

The cause of the difference was read further. The ss view was written a
second time from constraints without the 5% derates: its input setup and
hold constraints moved by 15 ps (rx_data[18] hold 152.0 to 137.1 ps), but
its clock-to-output arcs and clock tree paths stayed the same to 0.1 ps.
The timing model thus carries the derates on the inputs and not on the
outputs, so about 25 ps of the can_* outputs' difference at SS is the
derate of the clock and data paths, and the top must add it. The input
hold difference of up to 41 ps against sign-off's mean is not the derate,
and its cause was not separated. The integration notes (section 12.6) give
the margins that the top must keep.

3 Figures
=========

The model sessions' own timing, against SO14's func slacks::

    views: ss setup 15.0 ps, hold 24.9 ps      (SO14 SS: +19.9, +24.7)
    views: tt setup 174.3 ps, hold 15.3 ps     (SO14 TT: +174.0, +15.2)
    views: ff setup 208.8 ps, hold 3.8 ps      (SO14 FF: +211.4, +9.2)

The other checks::

    view_lef: macro dsic SIZE 206.172 x 138.240 um, DIEAREA 206.172 x 138.240 um
    view_lef: 183 abstract pins, 183 DEF pins, shapes by layer: M4 84, M5 97, M7 118
    view_netlist: 55109 instances and 231199 pin connections in the view, 55109 logic instances in the final netlist: 0 missing, 0 extra
    view_sdc: func: view/mode file: clocks 8/8, port delays 700/700, case analysis 2/2, exceptions 44/44, environment 191/191
    CHECK view_lef PASS 0 0
    CHECK view_netlist PASS 0 0
    CHECK view_sdc PASS 0 0

The netlist view holds the 504 spare and tie cells and leaves out 4,083 tap
cells and the fillers.

4 Not checked
=============

The views were not read by a top-level design. The cause of the input
hold difference was not separated, and the check's stand-in latency was
not changed after the failure.
