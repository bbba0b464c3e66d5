.. ===========================================================================
.. b01_first_route.rst    First clock tree, route and GDS of the block
.. ===========================================================================

===========================================
Run B01: First Route and Sign-off Timing
===========================================

A placed block from the first full netlist at T = 32 (80,980 placed cells,
setup WNS -138.9 ps at placement) was taken through the back-end stages
(cts, route, fill, finish, eco, handoff of ``flow/backend.mk``) with eight
threads. The flow repairs SS and FF together, and sign-off timed the routed
DEF in its own sessions with slack and electrical checks, later also with
clocks, routing, antenna, placement, macros and grid.

The first sign-off found three faults, which were mended in the scripts
before the figures in the last column were taken. Hold from scan_in to the
first flop of six chains failed by up to 50 ps in the shift and capture
modes, because the functional mode file cuts every path from scan_in and
the flow's repair never saw them. The flow now takes the hold side of that
exception back for its own repairs. Ninety-one ports met logic without a
buffer, so every port that switches now gets one before the tree, those
under case analysis one by one. Repair had also moved 114 slice registers
more than two rows (16 at worst) from their slice positions, so those moved
further than a row are now put back before each legalization.

The memories are taken off the clock before the tree is built and fed
afterwards from a buffer beside the leaf buffer nearest to their pins.
Gram memories 1 and 2 lie 63 um from the nearest leaf of the training
clock's tree, and there a single buffer at the leaf left a clock slew of
114 ps at their pins at FF, so a second buffer beside the pins now drives them.
Their arrival at SS then lies at 295 to 307 ps, inside the registers' range
of 262 to 330 ps, and hold TNS after the tree fell from 3.9 ns to 1.9 ns.

The table gives the figures of sign-off on the routed block.

=================================  ==============  ==============
Figure                             first run       after fixes
=================================  ==============  ==============
Setup slack, func SS (ps)          +30.8           +29.2
Hold slack, func FF (ps)           +12.0           +5.3
Hold slack, shift FF (ps)          -33.8           +1.2
Ports without a buffer             91              0
Slice registers over two rows      114             0
Router violations                  0               0
Clock slew at TT (ps)              n/a             28.3
Port register skew, SS (ps)        n/a             6.4
=================================  ==============  ==============

Global routing ended with nine gcell edges one track over their adjusted
capacity, all on vertical layers in the tap columns of lane 1. Lowering the
adjustment of M3 from 0.20 to 0.15 left two on M5, and of M5 from 0.15 to
0.10 none. Detailed routing took 16 s and left no violation. The kit has no
antenna rules and no diode cell, so the antenna check found nothing to
repair. On the first run the extracted hold at FF was -1.0 ps, and the ECO stage
added 759 hold buffers, which gave +12.1 ps. On the final layout it found
nothing to repair. DRC, LVS, IR
drop and power were not run.
