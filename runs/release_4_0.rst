.. ===========================================================================
.. release_4_0.rst    Release run of release 4.0
.. ===========================================================================

====================================
Run SO15: Release Run of Release 4.0
====================================

The release run was made in the clean clone of run SO14, on SO14's build,
after the clone had been brought from commit 125a9e4 to 3463845, which adds
SO14's figures to runs/signoff.csv, documents and the abstract view's
script (run V05), none of which is an input of the layout. The command
was::

    signoff run signoff/dsic.toml --release --out build/signoff/release

It took about 40 minutes (07:38 to 08:18 UTC), side by side with the 941
ps timing run T02, the drop runs of P05 and the CI run. No check was left
out ("release": true, nothing not run), the record check compared the
figures of SO14 in runs/signoff.csv, and the faults were planted again::

    PASS  ir           2 of 2 items passed, 2148 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 208 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dsic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal SO14's: setup +19.9 ps and hold +9.2 ps at 833 ps,
49,668 synthesized cells, die 28,501 um2, power 58.65 mW and 3,641 nJ on
the workload. The throughput figure, which the specification's limits
compute at 1,062.5 MHz, reads 106.25 MS/s; at 1.2 GHz the same 10 cycles a
sample carry 120 MS/s. The not-applicable checks are those of SO14.

The project's own view checks are not part of sign-off: the Liberty check
fails on the views of run V05, which stays open.
