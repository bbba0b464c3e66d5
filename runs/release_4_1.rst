.. ===========================================================================
.. release_4_1.rst    Release run of release 4.1
.. ===========================================================================

====================================
Run SO17: Release Run of Release 4.1
====================================

The release run was made in the clean clone of run SO16, on SO16's build,
after the clone had been brought from commit 739f498 to dda8450, which adds
SO16's figures to runs/signoff.csv, documents and the unit benches' cases,
none of which is an input of the layout or of sign-off. The command was::

    signoff run signoff/dsic.toml --release --out build/signoff/release

It took 45 minutes (16:50 to 17:35 UTC), side by side with the 941 ps
timing run T03 and a CI run. No check was left out ("release": true,
nothing not run), the record check compared the figures of SO16 in
runs/signoff.csv, and the faults were planted again::

    PASS  ir           2 of 2 items passed, 2429 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 281 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dsic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal SO16's: setup +21.7 ps and hold +10.0 ps at 833 ps,
50,144 synthesized cells, die 28,501 um2, power 58.61 mW and 3,639 nJ on
the workload. The not-applicable checks are those of SO16.

The project's own view checks are not part of sign-off: the Liberty check
fails on the views of run V06, which stays open.
