.. ===========================================================================
.. release_1_1.rst    Release 1.1 of the dsic block
.. ===========================================================================

===================
Release 1.1 of dsic
===================

Release 1.1 is ECO 1, the order dropping of the specification's section 11,
made by eco/eco1.tcl on release 1.0's routed block, as run SO08 built and
signed it off: both releases from commit 36e6728, built from an empty build
folder in a fresh clone by ``make signoff SIGNOFF_FLAGS=--record``
(runs/so08_release_1_1.rst). The release run SO09 applied sign-off's
release bars to the ECO's configuration on that build, at commit 1f8f148,
which adds only SO08's figures (runs/signoff.csv) to 36e6728 and a make
target that prints the model's level table::

    signoff run signoff/dsic_eco1.toml --release --out build/signoff/release_1_1

It passed every check in 56 min 48 s, with all cores, while the checks'
self-test and a CI run shared the machine::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 114 s
    PASS  bench        16 of 16 items passed, 127 s
    PASS  structure    7 of 7 items passed, 145 s
    PASS  design       14 of 14 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 457 s
    PASS  mutants      2 of 2 items passed, 479 s
    PASS  placement    4 of 4 items passed, 530 s
    PASS  frozen       6 of 6 items passed, 590 s
    PASS  grid         7 of 7 items passed, 670 s
    PASS  crossings    10 of 10 items passed, 816 s
    PASS  lvs          7 of 7 items passed, 962 s
    PASS  gatesim      24 of 24 items passed, 1894 s
    PASS  macros       15 of 15 items passed, 1916 s
    PASS  power        4 of 4 items passed, 2028 s
    PASS  electrical   19 of 19 items passed, 2094 s
    PASS  parasitics   3 of 3 items passed, 2104 s
    PASS  slack        54 of 54 items passed, 2118 s
    PASS  corners      14 of 14 items passed, 2121 s
    PASS  rtl          7 of 7 items passed, 2139 s
    PASS  drc          3 of 3 items passed, 2158 s
    PASS  routing      6 of 6 items passed, 2655 s
    PASS  ir           2 of 2 items passed, 3058 s
    PASS  exceptions   3 of 3 items passed, 3120 s
    PASS  constrained  26 of 26 items passed, 3122 s
    PASS  clocks       24 of 24 items passed, 3122 s
    PASS  sdc          33 of 33 items passed, 3122 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 267 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dsic_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The report states ``"release": true`` and no check not run. The frozen
check, whose start is release 1.0's routed database of the same build,
found no change of pins, pin order, outline, placement or clock tree beyond
the 38 new flops that its except list names, and the goals held (cells
added 320 of at most 360, none removed or resized, commit floor -36 dBFS).

The project has no signoff/pending file, so no item was open. The release
run compares its figures with the record of SO08, and they agree: 20 of 20
items of the record check passed, and the figures are those of SO08 (setup
+29.6 ps, hold +6.2 ps, drop 1.52%, power 82.48 mW, 74,246 synthesized
cells).

The table names the runs and views of the release.

==============  =========  ==============================================
Item            Commit     Record
==============  =========  ==============================================
Whole run       36e6728    SO08, SIGNOFF PASS with --record on release
                           1.0 and on the ECO, and every own check on
                           both layouts (runs/so08_release_1_1.rst)
Release run     1f8f148    SO09, SIGNOFF PASS with --release (this record)
Hand-off views  1f8f148    V02, ``make handoff`` on SO08's blocks, five
                           view checks on each release's views, and the
                           self-test (runs/v02_handoff_views_1_1.rst)
==============  =========  ==============================================

The views handed to the top are those of V02, in the build folder of the
clean clone, build/eco1/handoff/: dsic.gds, dsic.lef, dsic_ss.lib,
dsic_tt.lib, dsic_ff.lib, dsic.v, dsic_ss.spef, dsic_tt.spef,
dsic_ff.spef, dsic_func.sdc, dsic_shift.sdc and dsic_capture.sdc. They are
built again from a checkout of the release by ``make signoff
SIGNOFF_FLAGS=--record`` and ``make handoff``; none of them is committed.
What changed for the top is in *dsic Integration Notes*, section 9.
Commits after 1f8f148 change documents, run records and the checks'
self-test script only; the self-test's 51 cases passed again at 23bcc7b.

What was not checked, as the runs printed it: the memory views are typical
only, so paths into the memories, their power and the static drop are
estimates; ASAP7 has no LVS deck and no antenna rules, so LVS traced the
GDS's metal to the cells' pins and antenna repair was never exercised; DRC
ran the flow's deck on 74 of the die's 368 windows; 1,405 of 40,437 compare
points of the rtl check rest on random simulation; glitch power is not
counted; one set of RC rules serves the slow and the fast corner. The
faults check ran on copies of the project without 79 built files of over
1 MB, each fault adding the case files that it needs. The weaknesses that
stay with the release are listed in the README.
