.. ===========================================================================
.. v06_handoff_views_4_1.rst    Hand-off views of release 4.1 and their checks
.. ===========================================================================

=======================================================
Run V06: Hand-off Views of Release 4.1 and Their Checks
=======================================================

The views of release 4.1 were written from the routed block of run SO16,
in the same clean clone and build folder at commit 739f498, once SO16 had
ended with SIGNOFF PASS. The commands were::

    make handoff
    make check-views

``make handoff`` wrote the thirteen views of release 4.0 in
build/dsic/handoff/ (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF,
netlist, and the SDC of func at 833 and 941 ps, shift and capture), each
timing view in a session of its own with one corner loaded, from
constraints without ``set_driving_cell``. Four of the five view checks
pass. The Liberty check fails, as in run V05, now by 56.3 ps.

1 The Liberty check
===================

The lines of the largest differences::

    view_liberty: ss     tx inputs    hold   tx_train         124.6    248.1    115.4      64.3       +51.1    53.3   26/26
    view_liberty: ss     rx inputs    hold   rx_data[4]       138.4    248.1    101.7      50.4       +51.3    56.3   14/29
    view_liberty: ss     can outputs  setup  can_data[0]      421.3    248.1    161.8     117.3       +44.5    50.3   29/29
    view_liberty: ss     can outputs  hold   can_data[3]      357.8    248.1    101.7     143.1       -41.4    45.6   29/29
    view_liberty: ss: sign-off reference latency clk_core 233.6 ps, clk_reg 239.9 ps (the Liberty's longest tree path above), nominal 0.63 V
    view_liberty: largest difference of a port 56.3 ps, tolerance 41.65 ps
    CHECK view_liberty FAIL 4 0

The check's stand-in for the mean register arrival, the Liberty's longest
clock tree path, is 248.1 ps at SS and 150.1 ps at FF, 14.5 ps after
sign-off's mean of 233.6 and 135.6 ps at both corners (3.8 and 16.2 ps in
V05). The clock skew of SO16 is 50.4 ps against 37.8 ps in SO14, so the
longest path lies further from the mean. The derate that the models carry
on their input constraints and not on their clock-to-output arcs (run V05,
section 2) applies as before. The cause of the rest of the input hold
difference was not separated, and the check was not changed.

2 Figures
=========

The model sessions' own timing, against SO16's func slacks::

    views: ss setup 14.9 ps, hold 25.1 ps      (SO16 SS: +21.7, +25.0)
    views: tt setup 162.8 ps, hold 15.4 ps     (SO16 TT: +160.2, +15.3)
    views: ff setup 204.7 ps, hold 9.0 ps      (SO16 FF: +207.5, +10.0)

The other checks::

    view_lef: macro dsic SIZE 206.172 x 138.240 um, DIEAREA 206.172 x 138.240 um
    view_lef: 183 abstract pins, 183 DEF pins, shapes by layer: M4 84, M5 97, M7 120
    m7_abstract: 0 of 17064 block M7 shapes outside the abstract's M7 obstruction and pins
    view_netlist: 55636 instances and 231529 pin connections in the view, 55636 logic instances in the final netlist: 0 missing, 0 extra, 0 with other masters or connections
    view_sdc: func: view/mode file: clocks 8/8, port delays 700/700, case analysis 2/2, exceptions 44/44, environment 191/191; fresh read: 0 warnings and errors, 0 helper procedures, 0 refused reads
    CHECK view_lef PASS 0 0
    CHECK m7_abstract PASS 0 0
    CHECK view_netlist PASS 0 0
    CHECK view_sdc PASS 0 0

The die, the pins and the supply pins are those of release 4.0.

3 Not checked
=============

``make check-selftest`` on SO16's build passes 56 of its 57 cases. The
miss is the Liberty check's case on the build, which expects a pass::

    selftest: WRONG  view_liberty on build: expected PASS, exit 1: CHECK view_liberty FAIL 4 0
    selftest: 56 passed, 1 failed

The views were not read by a top-level design. The cause of the input
hold difference was not separated, and the check's stand-in latency was
not changed after the failure.
