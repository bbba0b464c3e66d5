.. ===========================================================================
.. p03_ir_offsets_2_0.rst    Static drop of revision 2 with the M8 straps moved
.. ===========================================================================

=================================================================
Run P03: Static Drop of Revision 2 with the Top's M8 Straps Moved
=================================================================

Run P02 showed on release 1.0 that the block meets the drop limit wherever
the top's M8 straps fall, as long as their pitch of 10.8 um a net is kept.
Revision 2 keeps the pitches, the bank column and its M7 pairs, but its
outline, straps and power are new, so the runs were repeated on the routed
block of run SO10, in its clean clone and build folder, after SO10 had
ended. For each offset a scratch copy of the configuration took its feed
points from the same generator, with both nets moved north by the same
amount, for example at 2.7 um::

    python3 flow/feed_points.py build/dsic/final/dsic.def \
        --offset VDD=4.677 --offset VSS=9.693 --toml build/ir_offsets/o270/dsic.toml
    signoff run build/ir_offsets/o270/dsic.toml --only power,ir -j 2 --out build/ir_offsets/r270

The four runs ran side by side, each in about 16 minutes. Offset 0 is the
configuration itself, judged in SO10. The table gives the worst drop of
each rail.

=========  ==========  ==========  ===================================
Offset     VDD         VSS         Worst place
=========  ==========  ==========  ===================================
0 (SO10)   1.49%       1.46%       u_lane[0] and u_lane[2] banks
1.35 um    1.77%       1.71%       u_lane[3] and u_lane[2] banks
2.7 um     1.80%       1.82%       u_lane[3] bank on both rails
4.05 um    1.73%       1.78%       u_lane[2] and u_lane[3] banks
5.4 um     1.46%       1.53%       u_lane[2] and u_lane[3] banks
=========  ==========  ==========  ===================================

The report's lines at 2.7 um::

    drop/VDD pass 1.8019 % (at most 3), 12.6 mV at u_lane[3].u_coef_bank.u_macro (70, 75.504)
    drop/VSS pass 1.8154 % (at most 3), 12.7 mV at u_lane[3].u_coef_bank.u_macro (70, 74.736)

Every offset keeps more than 1.1 points below the limit, as on release 1.0
(at most 1.83%), and the coefficient banks stay the worst places. The
power is 79.6 mW in every run. The integration notes keep their
recommendation of the M8 positions and no longer rest it on release 1.0's
analysis.

Not checked: offsets between those in the table, the two nets moved by
different amounts, the drop at the slow and fast corners, and the drop of
the top's own grid above M7.
