.. ===========================================================================
.. v04_handoff_views_3_0.rst    Hand-off views of release 3.0 and their checks
.. ===========================================================================

=======================================================
Run V04: Hand-off Views of Release 3.0 and Their Checks
=======================================================

The views of release 3.0 were written from the routed block of run SO12, in
the same clean clone and build folder, once SO12 had ended with SIGNOFF
PASS. The clone had been brought from commit 96b8e21 to a140f64, which adds
only SO12's figures to runs/signoff.csv and documents, so no stage was
built again. The commands were::

    make handoff
    make check-views

``make handoff`` wrote thirteen views in build/dsic/handoff/: dsic.gds,
dsic.lef, dsic_ss.lib, dsic_tt.lib, dsic_ff.lib, dsic.v, dsic_ss.spef,
dsic_tt.spef, dsic_ff.spef, dsic_func.sdc (833 ps), dsic_func_941.sdc
(941 ps), dsic_shift.sdc and dsic_capture.sdc. Each timing view was written
in a session of its own with one corner loaded, from constraints without
``set_driving_cell``.

1 The Liberty check
===================

The first ``make check-views`` stopped in the Liberty check, which could
not read the functional period, now a variable of the mode file; the check
reads it since commit 7cc5006. It then failed one check of five::

    view_liberty: ss     tx inputs    setup  tx_valid   120.4   193.0   111.6   63.1   +48.6
    view_liberty: largest difference of a port 48.6 ps, tolerance 47 ps
    CHECK view_liberty FAIL 1 0

The check compares the slack that the Liberty implies at each port with
sign-off's, and stands in for the mean register arrival, from which the
budgets count, with a latency read from the Liberty's clock tree paths. It
used the midpoint of the range. The memories are now clocked one tree
level ahead of the registers, so the shortest path of the range is a
memory's: at SS the range runs from 159.9 to 226.1 ps, its midpoint 193.0
ps lies 37.4 ps below sign-off's mean arrival of 230.4 ps, and that error
went into every port's figure. Its tolerance was also still a fixed 47 ps,
5% of 941 ps, where the rule behind it gives 41.65 ps at 833 ps.

The check now takes the longest clock tree path, which is the latest
register's and lies within the registers' spread of their mean (226.1 ps
at SS, 138.2 ps at FF against sign-off's 230.4 and 134.3 ps), and its
tolerance is 5% of the mode file's clk_core period (commit 68bccef). The
views were not written again. The second ``make check-views`` passed all
five checks::

    CHECK view_lef PASS 0 0
    CHECK m7_abstract PASS 0 0
    CHECK view_netlist PASS 0 0
    CHECK view_liberty PASS 0 0
    CHECK view_sdc PASS 0 0

    view_liberty: ss     can outputs  setup  can_data[2]   415.1   226.1   146.0   116.4   +29.5   41.1
    view_liberty: largest difference of a port 41.1 ps, tolerance 41.65 ps

The largest difference, 41.1 ps, is within the tolerance by 0.5 ps. It is
the spread across the cancelled-output ports at SS between the Liberty's
clock-to-output and sign-off's, where release 2.0's largest was 36.8 ps.

2 Figures
=========

The model sessions' own timing, against SO12's func slacks::

    views: ss setup 16.4 ps, hold 26.1 ps      (SO12 SS: +20.9, +26.1)
    views: tt setup 169.4 ps, hold 15.1 ps     (SO12 TT: +171.2, +15.0)
    views: ff setup 213.7 ps, hold 9.9 ps      (SO12 FF: +216.0, +9.7)

The abstract filter kept 14,157 of 62,268 obstruction shapes, all on the
routing layers M1 to M7. The M7 obstruction stands in 1,029 rectangles and
leaves all 1,088 reserved tracks open; the supply pins are the 59 M7
straps of each net::

    m7_abstract: 0 abstract rectangles cover a reserved track, 1088 of 1088 reserved tracks open
    view_lef: macro dsic SIZE 208.872 x 139.860 um, DIEAREA 208.872 x 139.860 um
    view_sdc: func_941: view/mode file: clocks 8/8, port delays 700/700, case analysis 2/2, exceptions 44/44

3 Not checked
=============

The views were not read by a top-level design. The Liberty check's
stand-in latency is still an approximation of the mean register arrival,
good to the registers' spread. The netlist view leaves out 4,119 tap cells
and the fillers, as in the earlier releases.
