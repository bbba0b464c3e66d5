.. ===========================================================================
.. release_1_0.rst    Release 1.0 of the dsic block
.. ===========================================================================

===================
Release 1.0 of dsic
===================

Release 1.0 is the block as the closure run SO06 built and signed it off:
RTL, constraints and flow of commit 2ea0fd7, built from an empty build
folder in a fresh clone by ``make signoff``. The release run SO07 applied
sign-off's release bars to that build, at commit 8a44135, which adds only
SO06's record (runs/signoff.csv) to 2ea0fd7::

    signoff run signoff/dsic.toml --release --out build/signoff/release

It passed every check in 46 min 6 s, with all cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 432 s
    PASS  slack        54 of 54 items passed, 1814 s
    PASS  ir           2 of 2 items passed, 2749 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report states ``"release": true`` and no check not run.

The project has no signoff/pending file, so no item was open. The release run compares its
figures with the record of SO06, and they agree: 19 of 19 items of the record
check passed, and the figures are those of SO06 (setup +31.6 ps, hold
+6.0 ps, drop 1.52%, power 82.4 mW, 74,098 synthesized cells).

The table names the runs and views of the release.

==============  =========  ==============================================
Item            Commit     Record
==============  =========  ==============================================
Closure run     2ea0fd7    SO06, SIGNOFF PASS with --record, and every
                           own check (runs/so06_closure.rst)
Release run     8a44135    SO07, SIGNOFF PASS with --release (this record)
Drop at moved   2ea0fd7    P02, sign-off's ir check at M8 offsets 1.35 to
M8 straps                  5.4 um (runs/p02_ir_offsets.rst)
Hand-off views  2ea0fd7    V01, ``make handoff`` on SO06's block, five
                           view checks and the self-test pass
                           (runs/v01_handoff_views.rst)
==============  =========  ==============================================

The views handed to the top are those of V01, in the build folder of the
clean clone: dsic.gds, dsic.lef, dsic_ss.lib, dsic_tt.lib, dsic_ff.lib,
dsic.v, dsic_ss.spef, dsic_tt.spef, dsic_ff.spef, dsic_func.sdc,
dsic_shift.sdc and dsic_capture.sdc. They are built again from a checkout
of the release by ``make signoff SIGNOFF_FLAGS=--record`` and ``make
handoff``; none of them is committed. Commits after 8a44135 change
documents and run records only.

What was not checked, as the runs printed it: the memory views are typical
only, so paths into the memories, their power and the static drop are
estimates; ASAP7 has no LVS deck and no antenna rules, so LVS traced the
GDS's metal to the cells' pins and antenna repair was never exercised; DRC
ran the flow's deck on 74 of the die's 368 windows; 1,403 of 40,323 compare
points of the rtl check rest on random simulation; glitch power is not
counted; one set of RC rules serves the slow and the fast corner. The
weaknesses that stay with the release are listed in the README.
