.. ===========================================================================
.. f01_rtl_freeze.rst    RTL freeze and the die outline
.. ===========================================================================

===============================
Run F01: RTL Freeze and Outline
===============================

The RTL is frozen at commit 05b3772 (rtl/, models/ and design.json's file
list as they stand there). From this point an RTL change needs a reason from
a report, a review or a failing test, named in its commit message.

At the freeze the bench passes all ten runs, coverage is 98.5% of lines and
97.2% of branches, and the mutants pass with 29 of 30 caught overall and 19
of 20 in control logic. The two survivors are listed with their reasons in
*dsic Tests*.

The synthesized netlist of the frozen RTL has 74,155 cells and 13,043 flops.
The 52% starting utilization gives the outline below, which is the die of
every layout from this commit on and can join the specification's limits as
a goal on die_area_um2.

====================================  ===============================
Quantity                              Value
====================================  ===============================
Standard cells after the scan swap    11,540.5 um2
Macros                                6,377.6 um2
Core                                  227.340 x 151.470 um
Starting utilization                  52.03%
Die                                   229.500 x 153.630 um
Die area                              35,258.1 um2
====================================  ===============================
