.. ===========================================================================
.. release_2_0.rst    Release run of release 2.0
.. ===========================================================================

====================================
Run SO11: Release Run of Release 2.0
====================================

The release run was made in the clean clone of run SO10, on SO10's build,
after the clone had been brought from commit 7302038 to efdf76d, which adds
only SO10's figures to runs/signoff.csv and a unit bench note, and after
the views of run V03 had been written. The command was::

    signoff run signoff/dsic.toml --release --out build/signoff/release

It took 41 minutes, side by side with the four runs of P03. No check was
left out ("release": true, nothing not run), the record check compared the
figures of SO10 in runs/signoff.csv, and the faults were planted again::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 214 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dsic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal SO10's: setup +21.4 ps, hold +9.9 ps, 52,895 synthesized
cells, die 28,942 um2, power 79.6 mW. The not-applicable checks are those
of SO10: the configuration freezes nothing, lists no rebuilt view and no
hardened block, and the kit has no antenna rules.
