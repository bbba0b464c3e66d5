.. ===========================================================================
.. pl01_first_placement.rst    First placement of the whole block
.. ===========================================================================

=======================================
Run PL01: First Placement at T = 32
=======================================

The netlist of the first full synthesis at T = 32 (76,496 cells, 12,698
flops, nine macros, two clock gates) was taken from the floorplan through
global placement, scan stitching and legalization with eight threads, at the
layout scripts of commit 28c0175. Timing is at the slow corner with the
constraints of func mode, 5% derates, 28 ps of setup uncertainty and ideal
clocks.

Two causes were found in the worst paths and mended in the scripts before
the figures below were taken. A 41 um scan link loaded the functional output
of u_chol_solver.ir_ll[28], so long scan links are now buffered beside their
source flop. Slice registers moved by up to two rows when the repaired
netlist was legalized, so the unresized ones are now held fixed while it is.

===================================  ==========  ==========
Figure                               before      after
===================================  ==========  ==========
WNS after legalization (ps)          -19.5       -8.3
TNS after legalization (ps)          n/a         -8.3
Largest slice register move (rows)   2           0
===================================  ==========  ==========

The run gave a core of 228.582 x 152.280 um at 52.05% starting utilization,
81,078 placed cells (12,063 um2) and 53.5% utilization with taps and macros.
The routability estimate found 3% of the die above 100%, the tightest spot
at 119% in the tap columns. The remaining worst path (u_basis_gen.psi5[1] to
u_basis_gen.phi5_shadow[2], -8.3 ps) is a ripple adder chain behind one small
inverter, left to the repair after the clock tree. The clock tree, routing,
hold and IR drop were not run.
