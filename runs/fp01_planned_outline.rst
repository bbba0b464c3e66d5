.. ===========================================================================
.. fp01_planned_outline.rst    Floorplan at revision 2's planned outline
.. ===========================================================================

==========================================
Run FP01: Floorplan at the Planned Outline
==========================================

1 Run
=====

Revision 2 is planned at 53,000 synthesized cells, which the 52% rule turns
into a core of 3,803 sites by 507 rows (205.362 x 136.890 um, die 207.522 x
139.050 um). Its netlist did not exist yet, so the release 1.1 netlist
(74,246 cells, synthesized from this branch) was laid out at that outline
with ``CORE_OUTLINE=3803x507``, which starts it at 63.91% instead of 52%.
Each variant ran from the floorplan through the route stage (global route,
repair, detailed route) with 8 threads. The figures are the flow's own, at
the global route and after detailed routing. Sign-off was not run.

The first layout kept release 1.1's floorplan rules. It routed, but M5 was
most crowded over the tap columns, 0.27 um apart at the west end of each
band. Every tap word shifts into the band of the next lane, so at each band
boundary two words of 24 bits cross every tap column, 48 wires in a column
pitch of 1.62 um, which is half of its vertical tracks on M3, M5 and the
block's M7::

  [INFO GRT-9011] Tightest area (34.2, 67.3) (36.5, 69.5) um: 114% of what
  detailed routing can fill; 1.8% of the die is above 100%.

The columns were set 0.81 um apart, which takes the shift wires to 37% of
the tracks. The 5.4 um that this adds to the band is taken from the zone
west of it, where the delay memory and the basis generator had been given
a column each although the memory covers only a third of the height. The
west part stays 72.27 um wide. At 1.08 um apart the columns cost 2.7 um
more of the training path's width for little gain, so 0.81 um was kept.

The hold buffers on scan links then came from stripes cut by x alone, which
mixed the flops of the ungated, training and solver clocks. The chains are
now cut from the flops grouped by clock gate, and the scan enable groups
are filled to nearly 24 loads.

Walking each half stripe along Hilbert curves in square tiles, in place
of rows of 2.7 um bins, left 252 hold buffers on scan links against 229, so
the rows were kept. The buffers that remain sit on links between far
branches of one domain's tree, which an order by location cannot see; an
order by clock leaf would have to be made after the tree is built, and the
chain record written again there.

A fence of the receive path in the south strip was tried too. With the
cancelled pins on the east edge it shortened little and lengthened the
words sent back to the window capture and the LMS, and global routing got
worse (13 tracks over, 1.9% of the die above 100%), so it was left out.

2 Figures
=========

The table compares the variants. M5 and M7 count the gcells of the tap
columns (x = 19 to 42 um over the bands) at 95% of capacity or more at the
global route. Hold buffers on scan links are those whose chain of hold
buffers ends at a scan input.

=====================  ==========  ==========  ==========  ==========  ==========
Figure                 Release     Columns     Columns     South       Columns
                       1.1 rules   0.81 um     1.08 um     strip       and scan
=====================  ==========  ==========  ==========  ==========  ==========
West part (um)         72.33       72.27       74.97       72.27       72.27
Overflow (tracks)      5           1           2           13          3
Die above 100%         1.8%        1.1%        1.1%        1.9%        1.2%
Tap columns M5 >= 95%  681         317         271         566         394
Tap columns M7 >= 95%  559         257         315         484         259
Hold buffers           2,527       2,846       2,678       2,333       1,982
On scan links          900         820         837         258         229
Scan enable, made      1,092       1,092       1,092       570         570
Setup WNS (ps)         +12.9       +23.1       +18.1       +21.2       +26.8
Hold WNS, FF (ps)      +9.5        +10.2       +4.1        +8.7        +6.9
Router DRC             0           0           0           0           0
=====================  ==========  ==========  ==========  ==========  ==========

The south strip variant ran with the new scan stitching. The last column is
the layout of commit 0434a87 (standard-cell area 12,288.6 um2 after
routing), from which *dsic Physical Design* and the integration notes take
their figures at the planned outline and ``flow/feed_points.py`` wrote the
feed points of ``signoff/dsic.toml`` (780 a net). Hold buffer counts move
by about 300 from one placement to the next, so only the change on scan
links stands out of that.

The stage times of that layout on 8 threads, with other jobs on the
machine, are given in the table.

===========  ========
Stage        Time (s)
===========  ========
floorplan    0
macros       4
pins         1
tracks       0
pdn          1
scan_swap    0
slices       2
place        23
scan_stitch  8
legalize     18
cts          51
route        48
===========  ========

Global routing took 3.4 s of the route stage and detailed routing 16.0 s.

The router's own drop analysis was run on this layout and on the release
1.1 netlist routed at the outline that the rule gives it (229.824 x 153.900
um), both with the default activity (0.22 W at the slow corner) and fed at
the recommended M8 crossings. The worst VDD drop rose from 3.04% to 4.09%
and moved from the banks, which stayed at 3.05%, to the training logic
under Gram memory 2 at (198.6, 28.4). VSS rose from 3.36% to 4.46%. These
compare the outlines and are no sign-off figures.

3 Not checked
=============

The starting utilization check and the floorplan check's utilization item
fail on these layouts (63.91% against 52% with 1% tolerance), as they must
for a netlist larger than the one the outline was planned for. The slice
and M7 track checks passed on the routed DEF. Sign-off's static drop at the
new outline, sign-off timing and the congestion of revision 2's own
training path were not run.
