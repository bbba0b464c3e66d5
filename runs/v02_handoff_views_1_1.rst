.. ===========================================================================
.. v02_handoff_views_1_1.rst    Hand-off views of release 1.1 and their checks
.. ===========================================================================

=======================================================
Run V02: Hand-off Views of Release 1.1 and Their Checks
=======================================================

The views of release 1.1 were written from the ECO's block of run SO08,
in the same clean clone and build folder, once SO08 had ended (SIGNOFF PASS
on both configurations). The clone had been brought from commit 36e6728 to
1f8f148, which adds only SO08's figures to runs/signoff.csv. The commands
were::

    make handoff PNR_THREADS=4
    make check-views TIMING_THREADS=2
    make eco1-check-views TIMING_THREADS=2

``make handoff`` wrote the views of both releases in 2 min 31 s: release
1.0's in build/dsic/handoff/, from release 1.0's block of SO08, and
release 1.1's in build/eco1/handoff/. Neither block was built again. The
view sessions are those of run V01 (one corner a session, from constraints
without ``set_driving_cell``), run on the ECO's database; the abstract then
went through eco/abstract_lef.py. ``make check-views`` passed all five
checks on release 1.0's views again (3 min 44 s), and ``make
eco1-check-views`` passed all five on release 1.1's (3 min 37 s), with the
abstract held to obstructions on routing layers (view_lef
--routing-obs-only) and the Liberty compared with dsic_eco1's timing of
SO08::

    CHECK view_lef PASS 0 0
    CHECK m7_abstract PASS 0 0
    CHECK view_netlist PASS 0 0
    CHECK view_liberty PASS 0 0
    CHECK view_sdc PASS 0 0

1 Views of release 1.1
======================

The views are the twelve files of release 1.0's list: dsic.gds, dsic.lef,
dsic_ss.lib, dsic_tt.lib, dsic_ff.lib, dsic.v, dsic_ss.spef, dsic_tt.spef,
dsic_ff.spef, dsic_func.sdc, dsic_shift.sdc and dsic_capture.sdc. The model
sessions' own timing, against dsic_eco1's func slacks of SO08::

    views: ss setup 23.4 ps, hold 24.8 ps      (SO08 SS: +29.6, +24.7)
    views: tt setup 203.2 ps, hold 16.0 ps     (SO08 TT: +223.3, +15.9)
    views: ff setup 256.2 ps, hold 8.5 ps      (SO08 FF: +272.0, +9.1)

The abstract filter kept the routing layers' obstructions and dropped the
implant layers'::

    abstract_lef: layer    type         shape      before    after
    abstract_lef: LVTN     IMPLANT      RECT        10745        0
    abstract_lef: LVTP     IMPLANT      RECT        10756        0
    abstract_lef: RVTN     IMPLANT      RECT        12796        0
    abstract_lef: RVTP     IMPLANT      RECT        12791        0
    abstract_lef: SLVTN    IMPLANT      RECT         4786        0
    abstract_lef: SLVTP    IMPLANT      RECT         4786        0
    abstract_lef: M1       ROUTING      RECT           25       25
    abstract_lef: M2       ROUTING      RECT          270      270
    abstract_lef: M3       ROUTING      RECT         5347     5347
    abstract_lef: M4       ROUTING      RECT         3375     3375
    abstract_lef: M5       ROUTING      RECT         5935     5935
    abstract_lef: M6       ROUTING      RECT         2694     2694
    abstract_lef: M7       ROUTING      RECT         1133     1133
    abstract_lef: 18779 of 75439 obstruction shapes kept, all on routing layers

2 Checks
========

==============  ======================================================================
Check           Result on release 1.1's views
==============  ======================================================================
view_lef        outline 229.500 x 153.630 um, 183 pins (M4 84, M5 97, M7 124 shapes),
                obstructions on M1 to M7 only
m7_abstract     0 rectangles on 1,196 reserved tracks, 0 of 18,758 M7 shapes bare
view_netlist    82,221 instances, 349,597 connections, 21 ports (181 bits), 0 missing
view_liberty    largest port difference 32.0 ps (SS, tx inputs, setup), tolerance 47 ps
view_sdc        every constraint of the three mode files, 0 messages, 0 helper reads
==============  ======================================================================

The 82,221 instances are the 82,212 standard cells of SO08's ECO and the
nine memories. The Liberty differences against sign-off, each the worst of
its group, in ps (positive: the Liberty is optimistic)::

    corner group        check  worst port     difference
    ss     tx inputs    setup  tx_valid          +32.0
    ss     rx inputs    setup  rx_data[27]       +12.7   (28.5 at one port)
    ss     rx inputs    hold   rx_data[16]       +19.6
    ss     can outputs  setup  can_data[14]      +19.8   (27.8 at one port)
    ss     can outputs  hold   can_data[9]       -11.6
    ff     tx inputs    setup  tx_valid          +14.5
    ff     rx inputs    hold   rx_data[16]       +13.7

They equal release 1.0's (V01) within 0.7 ps, by the same causes: sign-off
launches input data from the late arrival of its reference register and
keeps the port's driving cell, which the model leaves out.

3 Not checked
=============

As in V01: the GDS is the final GDS and only sign-off judges it; the SPEF
files were not compared with sign-off's extraction; the Liberty covers func
mode only and the comparison covers only the ports that end a worst path of
sign-off's endpoint table; no router or timer at a top has read the views.

The checks' self-test (``make check-selftest``) ran afterwards in the same
clone, on release 1.0's views of SO08 and on the cases of
tests/cases/check_views_lef_obs, which feed the abstract filter and the
routing-layer option of view_lef unknown, malformed and implant-carrying
abstracts::

    selftest: 51 passed, 0 failed

At commit 23bcc7b, whose self-test script shares one routine for running a
case and counting its verdict, the self-test ran again in the same clone
with the same 51 results.
