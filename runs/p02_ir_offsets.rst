.. ===========================================================================
.. p02_ir_offsets.rst    Static drop with the top's M8 straps moved
.. ===========================================================================

===================================================
Run P02: Static Drop with the Top's M8 Straps Moved
===================================================

The static drop of SO05 met 3% only with the top's M8 straps exactly over
the block's M6 straps of their net. With the straps 2.7 um off, midway
between two M6 straps, the four coefficient banks exceeded the limit (run
P01). Each bank draws 9.8 mA from 6.08 x 16.8 um. With one M7 pair across
it, nearly all of that current came down one via stack under one feed
point, and with the straps moved it first ran 2.7 um along a 0.032 um M7
strap of about 12.5 ohm per um.

The grid now has an M7 pair every two groups of tracks (0.384 um) over the
bank column, widened by the macro halo on each side (x = 65.124 to
73.364 um): 21 pairs on block-owned tracks, two of which coincide with pairs
of the 5.376 um pattern, so 62 straps of each net in all (commit 348e400).
Every M8 strap that crosses a bank then feeds it at about twenty points,
each with a short M7 run to the nearest M6 strap of its net. The wider
widths and finer pitches of the M5 and M6 straps that were also open were
not needed.

Sign-off's power and ir checks were run on the block of the closure run
SO06 (commit 2ea0fd7) with the top's M8 straps at their stated pitch of
10.8 um a net and moved north by 1.35, 2.7, 4.05 and 5.4 um. For each
offset a scratch copy of the configuration took its feed points from the
same generator::

    python3 flow/feed_points.py build/dsic/final/dsic.def \
        --offset VDD=4.677 --offset VSS=9.693 --toml build/ir_offsets/o270/dsic.toml
    signoff run build/ir_offsets/o270/dsic.toml --only power,ir -j 2 --out build/ir_offsets/r270

The stated positions (offset 0) are those of the configuration itself,
judged in SO06. The same two checks had been run in the same way on the
block before the change (the build of commit 5dd6b85, the grid of SO05) at
offsets 0 and 2.7 um. The table gives the worst drop of each rail.

=========  ============  ==========  ==========  ============================
Offset     Grid          VDD         VSS         Worst place
=========  ============  ==========  ==========  ============================
0          before        2.67%       2.01%       coefficient banks
2.7 um     before        4.09%       3.51%       coefficient banks
0          bank pairs    1.52%       1.25%       u_lane[3] bank (SO06)
1.35 um    bank pairs    1.81%       1.54%       u_lane[1] and u_lane[3] banks
2.7 um     bank pairs    1.83%       1.66%       u_lane[1] and u_lane[0] banks
4.05 um    bank pairs    1.69%       1.61%       u_lane[3] and u_lane[0] banks
5.4 um     bank pairs    1.30%       1.33%       u_lane[0] bank
=========  ============  ==========  ==========  ============================

The report's lines at 2.7 um::

    drop/VDD 1.8299 % (at most 3), 12.8 mV at u_lane[1].u_coef_bank.u_macro (69.244, 47.424)
    drop/VSS 1.657 % (at most 3), 11.6 mV at u_lane[0].u_coef_bank.u_macro (69.244, 14.256)

The banks are still the worst places, but the drop moves by about half a
point between the offsets. The pattern under the M8 straps repeats
every 5.4 um for each net, since the M6 straps of a net have that pitch and
the M7 straps run the full height. Offsets of 5.4 um and more therefore
only change which banks an M8 line of each net crosses, and the 5.4 um run
shows that case. The drop is within 3% on both rails at every offset run,
at most 1.83% on VDD and 1.66% on VSS, with more than 1.1 points to
spare, so the integration notes now recommend
the alignment of the M8 straps over the M6 straps and no longer require it.

Before the change, the M7 straps over the column carried about a quarter of
their signal capacity (1,023 um of routes over 4,234 um of block-owned
track over the banks). The added pairs take 38 of the 86 block-owned tracks
across the column. Routing stayed clean in SO06 (0 router violations, 0 DRC
markers), and setup slack at SS was +31.6 ps against +26.3 ps in SO05, with
the other changes of that build included.

Not checked: offsets between the ones in the table, and M8 straps of the
two nets moved by different amounts; the drop at the slow and fast
corners; glitch power; the current density of the straps and vias, for
which ASAP7 states no limit; and the drop of the top's own grid above M7.
