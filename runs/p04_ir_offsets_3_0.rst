.. ===========================================================================
.. p04_ir_offsets_3_0.rst    Static drop of revision 3 with the M8 straps moved
.. ===========================================================================

=================================================================
Run P04: Static Drop of Revision 3 with the Top's M8 Straps Moved
=================================================================

Runs P02 and P03 showed on releases 1.0 and 2.0 that the block meets the
drop limit wherever the top's M8 straps fall, as long as their pitch of
10.8 um a net is kept. Revision 3 keeps the pitches, the bank column and
its M7 pairs, but its outline is wider and taller and its power higher, so
the runs were repeated on the routed block of run SO12, in its clean clone
and build folder, after SO12 had ended. For each offset a scratch copy of
the configuration took its feed points from the same generator, with both
nets moved north by the same amount, for example at 2.7 um::

    python3 flow/feed_points.py build/dsic/final/dsic.def --layer M7 --pitch 10.8 \
        --offset VDD=4.677 --offset VSS=9.693 --toml build/ir_offsets/o270/dsic.toml
    signoff run build/ir_offsets/o270/dsic.toml --only power,ir -j 2 --out build/ir_offsets/r270

The four runs ran side by side, each in about 27 minutes, beside the
release run SO13. Offset 0 is the configuration itself, judged in SO12. At
2.7 and 4.05 um the VSS lines number 12 (708 feed points), because the
thirteenth falls beyond the die; the other sets have 13 lines (767
points). The table gives the worst drop of each rail.

=========  ==========  ==========  ===================================
Offset     VDD         VSS         Worst place
=========  ==========  ==========  ===================================
0 (SO12)   1.66%       1.64%       u_lane[3] and u_lane[2] banks
1.35 um    1.97%       1.92%       u_lane[3] and u_lane[2] banks
2.7 um     2.04%       2.04%       u_lane[3] bank on both rails
4.05 um    1.92%       2.00%       u_lane[2] and u_lane[3] banks
5.4 um     1.62%       1.71%       u_lane[2] and u_lane[3] banks
=========  ==========  ==========  ===================================

The report's lines at 2.7 um::

    drop/VDD pass 2.0353 % (at most 3), 14.2 mV at u_lane[3].u_coef_bank.u_macro (70.432, 75.504)
    drop/VSS pass 2.0369 % (at most 3), 14.3 mV at u_lane[3].u_coef_bank.u_macro (70.432, 74.736)

Every offset keeps about a point below the limit, and the coefficient banks
stay the worst places. The drop is higher than release 2.0's (at most
1.82%, run P03) by the higher power at 1.2 GHz: 87.5 mW in every run,
against 79.6 mW. The integration notes keep their recommendation of the M8
positions.

Not checked: offsets between those in the table, the two nets moved by
different amounts, the drop at the slow and fast corners, and the drop of
the top's own grid above M7.
