.. ===========================================================================
.. p01_ir_drop.rst    Workload power and static drop of the routed block
.. ===========================================================================

=============================================
Run P01: Workload Power and Static IR Drop
=============================================

The block was routed from the scripts and RTL of commit 7209563 (T = 24,
die 229.446 x 153.630 um) through placement and the back end up to the
finished database, with four threads. The routed development databases of
that time held a T = 32 netlist, on which the workload run of the testbench
fails (INFO reads 0x00210c20 against the expected 0x001b0a18), so they could
not give the activity. Sign-off's power and ir checks ran on the finished
DEF in a scratch configuration that takes the block's own settings and
limits::

   signoff run build/power/dsic.toml --only power,ir --out build/power/pi1

The activity comes from the workload run of the testbench on the routed
netlist (70.1 us, 100% of 349,429 pins annotated), at the typical corner
(0.7 V, 25 C). The table gives the power by group.

==========================  =========
Group                       Power
==========================  =========
Memories                    55.8 mW
Sequential                  13.8 mW
Combinational               8.0 mW
Clock tree                  5.1 mW
Total                       82.8 mW
Leakage (in the above)      1.3 mW
==========================  =========

Sign-off adds the stated memory estimates (4 mW for each 256x128, 1.5 mW
for the 256x32 and 1 mW for each coefficient bank, 21.5 mW together) to the
memories' own Liberty power (34.3 mW). Each coefficient bank is therefore
counted at 6.85 mW, of which its Liberty view gives 5.85 mW.

The feed points are those of section 5.2 of *dsic Integration Notes*: top
M8 straps every 10.8 um a net, each over an M6 strap of its own net, with
one point on every M7 strap of the net that such a strap crosses (602 a
net, written by ``flow/feed_points.py``). The table gives the worst drop of
each rail.

=====  ============  ==========  =======  ==================================
Rail   Worst drop    Share       Limit    Where
=====  ============  ==========  =======  ==================================
VDD    18.5 mV       2.65%       3%       u_lane[3].u_coef_bank (69.1, 79.8)
VSS    14.1 mV       2.02%       3%       u_lane[3].u_coef_bank (69.1, 79.1)
=====  ============  ==========  =======  ==================================

The report's lines::

   drop/VDD  2.65 % (at most 3), 18.5 mV at u_lane[3].u_coef_bank.u_macro (69.082, 79.824)
   drop/VSS  2.0189 % (at most 3), 14.1 mV at u_lane[3].u_coef_bank.u_macro (69.082, 79.056)

The four coefficient banks are the four worst spots, within 0.1 mV of each
other. The next are the clock buffers of the banks and the cells beside
them at the ends of the rows cut by the banks' keep-out, at 8.2 mV (VDD)
and 9.3 mV (VSS). The median cell sees 0.6 mV, and 99% of the cells see
less than 4.2 mV. The other memories see 2.0 to 3.4 mV.

A bank draws 9.8 mA from 6.08 x 16.8 um, about thirty times the block's
mean current density. One M7 strap and one M8 line of each net cross a bank,
so each bank has a single feed point of each net above it, and the largest
share of its current comes down the via stack under that point. For the
bank of lane 3 the current file shows 2.38 mA in the M6 to M7 via at
(71.12, 77.58), which has three cuts (2.7 ohm), and 1.94 mA in the M5 to M6
via below it (two cuts, 5.9 ohm). That gives 6.5 + 11.4 mV, nearly all of
the 18.5 mV. The drop
is met with the stated feed points, so the grid was not changed.

The drop depends on where the top's straps fall. The same run was repeated
with the M8 straps moved 2.7 um north, midway between two M6 straps of
their net, and then with that placement on a block routed again with one
more M7 pair over the bank column (x = 69.008 and 69.072, on block tracks
1078 and 1079). The table gives the three runs.

=================================  ==========  ========  ========
M8 straps                          M7 pairs    VDD       VSS
=================================  ==========  ========  ========
over M6 straps of their net        43          2.65%     2.02%
2.7 um north                       43          4.06%     3.50%
2.7 um north                       43 + 1      3.58%     3.12%
=================================  ==========  ========  ========

Moved off the M6 straps, each feed point reaches the grid through 2.7 um of
M7 strap in each direction (about 34 ohm), and only the banks exceed the
limit. The worst standard cell then sees 14.7 mV (VDD) and 15.3 mV (VSS).
The extra pair takes only half a point off, because a bank's current still
has to run along thin M7 to reach an M6 strap. The stated M8 positions are
therefore a requirement on the top, given in the integration notes, and the
extra pair was not kept.

Not checked: the drop at the slow and fast corners, glitch power (the
activity comes from a run without cell delays), the current density of the
straps and vias (ASAP7 states no limit), the drop of the top's own grid
above M7, and the routed databases of the back end, whose netlist does not
match the testbench.
