.. ===========================================================================
.. v03_handoff_views_2_0.rst    Hand-off views of release 2.0 and their checks
.. ===========================================================================

=======================================================
Run V03: Hand-off Views of Release 2.0 and Their Checks
=======================================================

The views of release 2.0 were written from the routed block of run SO10, in
the same clean clone and build folder, once SO10 had ended with SIGNOFF
PASS. The clone had been brought from commit 7302038 to efdf76d, which adds
only SO10's figures to runs/signoff.csv and a unit bench note, so no stage
was built again. The commands were::

    make handoff
    make check-views

``make handoff`` wrote the twelve views in build/dsic/handoff/ in under a
minute: dsic.gds, dsic.lef, dsic_ss.lib, dsic_tt.lib, dsic_ff.lib, dsic.v,
dsic_ss.spef, dsic_tt.spef, dsic_ff.spef, dsic_func.sdc, dsic_shift.sdc and
dsic_capture.sdc. Each timing view was written in a session of its own, one
corner loaded, from constraints without ``set_driving_cell``, and the
abstract went through flow/abstract_lef.py, which now runs in the mainline's
hand-off. ``make check-views`` passed all five checks, with the abstract
held to obstructions on routing layers::

    CHECK view_lef PASS 0 0
    CHECK m7_abstract PASS 0 0
    CHECK view_netlist PASS 0 0
    CHECK view_liberty PASS 0 0
    CHECK view_sdc PASS 0 0

1 Figures
=========

The model sessions' own timing, against SO10's func slacks::

    views: ss setup 15.7 ps, hold 26.5 ps      (SO10 SS: +21.4, +26.4)
    views: tt setup 245.4 ps, hold 15.6 ps     (SO10 TT: +236.8, +15.3)
    views: ff setup 297.1 ps, hold 10.1 ps     (SO10 FF: +290.9, +9.9)

The abstract filter kept 13,833 of 60,609 obstruction shapes, all on the
routing layers M1 to M7, and dropped the implant layers'. The abstract's
M7 obstruction stands in 1,023 rectangles and leaves all 1,082 reserved
tracks open; its supply pins are the 59 M7 straps of each net::

    m7_abstract: 0 abstract rectangles cover a reserved track, 1082 of 1082 reserved tracks open
    view_lef: supply pins VDD (POWER, 59 on M7); VSS (GROUND, 59 on M7)
    view_liberty: largest difference of a port 36.8 ps, tolerance 47 ps

The Liberty views differ from sign-off's port timing by up to 36.8 ps,
where release 1.1's differed by 32.0 ps, within the check's tolerance.

2 Not checked
=============

The views were not read by a top-level design. The netlist view leaves out
4,107 tap cells and 385,573 fillers, as in the earlier releases.
