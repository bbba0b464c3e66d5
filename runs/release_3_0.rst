.. ===========================================================================
.. release_3_0.rst    Release run of release 3.0
.. ===========================================================================

====================================
Run SO13: Release Run of Release 3.0
====================================

The release run was made in the clean clone of run SO12, on SO12's build,
after the clone had been brought from commit 96b8e21 to a140f64, which adds
only SO12's figures to runs/signoff.csv and documents. The command was::

    signoff run signoff/dsic.toml --release --out build/signoff/release

It took about 40 minutes (02:18 to 02:58 UTC), side by side with the
hand-off views of run V04, the 941 ps timing run T01 and, at its end, the
four runs of P04. While it ran, later commits that change only documents,
run records and the project's own view check were brought into the clone;
none of them is an input of sign-off, whose report lists the hashes of the
files it read. No check was left out ("release": true, nothing not run),
the record check compared the figures of SO12 in runs/signoff.csv, and the
faults were planted again::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 178 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dsic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal SO12's: setup +20.9 ps and hold +9.7 ps at 833 ps, 53,761
synthesized cells, die 29,213 um2, power 87.5 mW. The throughput figure,
which the specification's limits compute at 1,062.5 MHz, reads 106.25 MS/s;
at 1.2 GHz the same 10 cycles a sample carry 120 MS/s. The not-applicable
checks are those of SO12.
