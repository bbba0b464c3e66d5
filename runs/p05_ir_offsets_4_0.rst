.. ===========================================================================
.. p05_ir_offsets_4_0.rst    Static drop of revision 4 with the M8 straps moved
.. ===========================================================================

=================================================================
Run P05: Static Drop of Revision 4 with the Top's M8 Straps Moved
=================================================================

Runs P02 to P04 showed that the block meets the drop limit wherever the
top's M8 straps fall, as long as their pitch of 10.8 um a net is kept.
Revision 4 keeps the pitches, the bank column and its M7 pairs, but its
outline is smaller and its power lower and burstier, so the runs were
repeated on revision 4's routed block. They ran in the main build folder,
whose layout is that of run SO14 (the same commits of the layout's inputs,
the same placed cell count and slack), after the sign-off configuration's
feed points had been written for revision 4. For each offset a scratch
copy of the configuration took its feed points from the same generator,
with both nets moved north by the same amount, for example at 2.7 um::

    python3 flow/feed_points.py build/dsic/final/dsic.def --layer M7 --pitch 10.8 \
        --offset VDD=4.677 --offset VSS=9.693 --toml build/ir_offsets/o270/dsic.toml
    signoff run build/ir_offsets/o270/dsic.toml --only power,ir -j 2 --out build/ir_offsets/r270

The first two runs stopped at sign-off's netlist reader, on the tie net
names of the spare cells that commit 125a9e4 corrected; the four runs
were then made on the corrected layout, two at a time, about 30 minutes
each. Offset 0 is the configuration itself, judged in SO14. At 1.35, 2.7
and 4.05 um the VSS lines number 12 (708 feed points), because the
thirteenth falls beyond the die; the other sets have 13 lines (767
points). Every run measured the workload's 58.65 mW. The table gives the
worst drop of each rail.

=========  ==========  ==========  ===================================
Offset     VDD         VSS         Worst place
=========  ==========  ==========  ===================================
0 (SO14)   0.96%       0.93%       u_lane[3] and u_lane[2] banks
1.35 um    1.14%       1.10%       u_lane[3] and u_lane[2] banks
2.7 um     1.17%       1.17%       u_lane[3] bank on both rails
4.05 um    1.11%       1.14%       u_lane[2] and u_lane[3] banks
5.4 um     0.94%       0.97%       u_lane[2] and u_lane[3] banks
=========  ==========  ==========  ===================================

The report's lines at 2.7 um::

    drop/VDD pass 1.1693 % (at most 3), 8.18 mV at u_lane[3].u_coef_bank.u_macro (69.46, 75.504)
    drop/VSS pass 1.1713 % (at most 3), 8.2 mV at u_lane[3].u_coef_bank.u_macro (69.46, 74.736)

The drop falls from release 3.0's 2.04% at the worst offset (run P04) to
1.17%, with the power, and the coefficient banks stay the worst places:
each bank's read clock still runs on 98% of the workload's edges. The
integration notes keep their recommendation of the M8 positions.

Not checked: offsets between those in the table, the two nets moved by
different amounts, the drop at the slow and fast corners, the drop of the
top's own grid above M7, and the drop of modes other than the workload.
With every gate open the block clocks as release 3.0 did, whose drop was
at most 2.04% (P04), which bounds the static drop of any mode.
