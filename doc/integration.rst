.. ===========================================================================
.. integration.rst    What the top level needs to place dsic
.. ===========================================================================

======================
dsic Integration Notes
======================

1 Block
=======

dsic is placed at the top level as one hard macro. It is a flat ASAP7 block
with nine memories, a rectangular outline of about 230 x 154 um, and metal
up to M7. Every third M7 track across it belongs to the top, and M8 and M9
are left to the top's power grid. The block takes VDD and VSS from the top's
M8 straps through its own M7 straps, which are its supply pins. The function
is given in *dsic: Receive-Chain Digital Self-Interference Canceller*, the
ports and registers in *dsic Interface*, and the floorplan and grid in *dsic
Physical Design*. Positions below are in um from the lower left corner of
the die, which is the origin of the abstract.

2 Views
=======

The hand-off target of the Makefile writes the views of the routed block to
one folder. The table lists them.

==============  ===============================  ==========================================
View            File                             Content
==============  ===============================  ==========================================
Layout          dsic.gds                         routed block with cell layouts merged
Abstract        dsic.lef                         outline, pins, obstructions by layer
Timing          dsic_ss.lib, dsic_tt.lib,        timing model at each corner, each
                dsic_ff.lib                      written with only its corner loaded
Netlist         dsic.v                           routed netlist, taps and fillers removed
Parasitics      dsic_ss.spef, dsic_tt.spef,      extracted wires of the routed block
                dsic_ff.spef
Constraints     dsic.sdc                         func mode, as the block was timed
==============  ===============================  ==========================================

The test modes are constrained by the mode files shift.sdc and capture.sdc
of the block's constraints folder. The timing models are written from the
constraints without their port drivers, so that the drive of the top's own
cells is not counted twice.

3 Pins
======

Pins on the west and east edges are on M4, pins on the north and south edges
on M5. Each group is given a stretch of its edge, within which the pin
placer orders the pins, and the abstract gives each pin exactly. The table
gives the stretches.

=======================================  =====  =====  =========================
Ports                                    Edge   Layer  Stretch (um)
=======================================  =====  =====  =========================
rx_valid, rx_data                        west   M4     y = 3.24 to 10.20
tx_valid, tx_train, tx_data              west   M4     y = 10.20 to 16.44
can_valid, can_data                      east   M4     y = 3.24 to 10.20
clk_reg, rst_reg_n, reg_*                north  M5     x = 3.24 to 66.20
scan_en, scan_mode, scan_in, scan_out    north  M5     x = 3.24 to 66.20
clk_core, rst_core_n                     south  M5     anywhere on the edge
=======================================  =====  =====  =========================

4 Reserved M7 tracks
====================

M7 is vertical with a pitch of 0.064 um. Its tracks lie at
x = 0.016 + 0.064 i from the die's west edge, as many as fit in the die
width, and track i belongs to the top when i is a multiple of 3
(x = 0.016 + 0.192 k). On these tracks the block has no shape of any kind,
supply straps included, over the whole die height. The abstract's M7
obstruction covers only the block's own tracks and leaves the reserved ones
open. The top must place the block with its origin on a multiple of
0.064 um from the top's own M7 track origin, so that the two track grids
coincide.

5 Power
=======

5.1 Supply pins
---------------

The supply pins are minimum-width M7 straps that run the full core height,
one VDD and one VSS strap in each group of 84 M7 tracks. The table gives
them.

===================  ==========================================
Quantity             Value
===================  ==========================================
Straps               43 VDD and 43 VSS
Width                0.032 um
Pitch                5.376 um (84 tracks) for each net
VDD centres          x = 1.232 + 5.376 j, j = 0 to 42
VSS centres          x = 1.296 + 5.376 j, j = 0 to 42
Extent               y = 1.071 to the top of the core
Tracks               VDD on i = 84 j + 19, VSS on i = 84 j + 20
===================  ==========================================

Under the M7 straps the block has M6 straps 0.288 um wide on a 5.4 um pitch
for each net, with the VDD centres at y = 1.977 + 5.4 k and the VSS centres
at y = 1.593 + 5.4 k, and every M7 strap has vias to each M6 strap of its
net.

5.2 Assumed top-level M8 straps
-------------------------------

The block's static drop was analysed with the top's M8 straps given in the
table, and the block meets its limit only with a grid at least as dense and
placed as stated.

===================  ==========================================
Quantity             Value
===================  ==========================================
Direction            horizontal
Width                1.6 um
Pitch                10.8 um for each net, VDD and VSS alternating
VDD centres          y = 1.977 + 10.8 k in block coordinates
VSS centres          y = 6.993 + 10.8 k in block coordinates
Feed points          every crossing with an M7 strap of the same net
===================  ==========================================

The pitch is twice the 5.4 um pitch of the block's M6 straps, so that every
M8 strap lies over an M6 strap of its own net. Each feed point then sits
over a via stack from M7 to M6, and the current needs no run along the M7
strap, which at 0.032 um has about 12.5 ohm per um. A 1.6 um strap stays
below the width of 1.805 um from which the technology asks for two cuts in
a via to it, and the straps of the two nets stand at least 3.4 um apart. On
the current block there are 14 M8 lines of each net and 602 feed points of
each.

The positions are a requirement, because the coefficient banks draw about
thirty times the block's mean current density from under a single feed
point of each net. With the same straps moved 2.7 um north, midway between
two M6 straps of their net, the drop at the banks rose to 4.06% on VDD and
3.50% on VSS. The top must therefore place the block with its origin so
that its own M8 straps fall on the positions in the table. A denser M8 grid
that keeps these lines is allowed, and any other grid needs a new analysis.

5.3 Supply current and static drop
----------------------------------

The block's power on the workload of the testbench, at the typical corner
(0.7 V, 25 C), is given in the table. The memories are counted with their
Liberty power and, on top of it, the estimate set for the drop analysis
(4 mW for a 256x128 memory, 1.5 mW for the 256x32 and 1 mW for a
coefficient bank).

===================  ==========
Quantity             Value
===================  ==========
Total power          82.8 mW
Memories             55.8 mW
Supply current       118 mA
Static drop, VDD     2.65%
Static drop, VSS     2.02%
Limit                3% a rail
===================  ==========

The drop is measured from the feed points down, so it does not include the
drop of the top's own grid above M7.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

clk_core (941 ps) and clk_reg (4.0 ns) are asynchronous, and the top needs
no phase relation between them. Each has its own clock tree in the block,
and the timing models carry its insertion delay. The block is timed with a
clock uncertainty of 28 ps for setup and 8 ps for hold, which must cover
the jitter of the clocks that the top delivers.

6.2 Resets
----------

rst_core_n and rst_reg_n are active low and asynchronous to both clocks.
Each is taken as a level by two-flop synchronizers, one in every clock
domain that it resets, and reaches the flops as a synchronous reset. The
top needs no synchronizer of its own, and may apply either reset alone or
both together. Because the flops reset synchronously, the clocks must run
while a reset is held, and a reset must stay low across at least two rising
edges of each clock that samples it: clk_core and clk_reg for rst_core_n,
clk_reg for rst_reg_n. Assertion and release both act two cycles after the
synchronizer samples them. After rst_core_n is released the block
initializes its memories for 256 clk_core cycles, during which it takes no
sample and serves no register access. A register-port master should drop
reg_req while rst_reg_n is low and keep it low over at least one rising edge
of clk_reg, as *dsic Interface* sections 2 and 4 state. One that keeps it
high gets one acknowledge for the request, and a write may act twice. The bridge abandons
a request whose reg_req falls before its acknowledge, so the late
acknowledge of a request cut by the reset never completes the next one.

6.3 Scan
--------

The block has eight scan chains, seven on clk_core and one on clk_reg, with
the ports scan_in and scan_out. The ASAP7 scan flop has only an inverted
output, so each chain inverts once for each flop. The table gives the
levels of the test inputs in each mode, which the top must drive.

=========  ==========  ==========  =======  =========
Mode       clk_core    clk_reg     scan_en  scan_mode
=========  ==========  ==========  =======  =========
func       941 ps      4.0 ns      0        0
shift      10 ns       10 ns       1        1
capture    10 ns       10 ns       0        1
=========  ==========  ==========  =======  =========

In test modes scan_mode bypasses the reset synchronizers, so the tester
drives the resets directly. The chain lengths of the current netlist are
given in section 8 of *dsic Physical Design*.

7 Port timing budgets
=====================

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers, and the block meets its paths in the
rest of the period. Every input is assumed to be driven by a
BUFx4_ASAP7_75t_R and every output to drive 5 fF. The table gives the
budgets of the top.

======================================  ========  ==============  ============  ============
Ports                                   Clock     Mode            Input delay   Output delay
======================================  ========  ==============  ============  ============
tx_valid, tx_train, tx_data             clk_core  func            0 to 380 ps
rx_valid, rx_data                       clk_core  func            0 to 420 ps
can_valid, can_data                     clk_core  func                          0 to 470 ps
reg_req, reg_we, reg_addr, reg_wdata    clk_reg   func            0 to 1.8 ns
reg_ack, reg_rdata                      clk_reg   func                          0 to 1.8 ns
every port                              either    shift, capture  0 to 4.5 ns   0 to 4.5 ns
======================================  ========  ==============  ============  ============

For an input, the top's path from its register to the pin takes between
the two figures after the clock edge at the block's registers. For an
output, the top's path from the pin to its register may take up to the
upper figure before the next edge, and the lower figure is its hold side. scan_en and scan_mode are static in func mode, and
scan_in and scan_out carry no data there.

7.1 Timing exceptions
---------------------

The block is timed with sixteen exceptions, case analysis included, in the
mode files and the crossings file of its constraints folder. The table gives
each one with its source line, its modes, the endpoints it covers and its
written reason. The endpoints of a path exception are those of the paths
that it matches, at SS, in the sign-off timing run on the block of commit
5dd6b85. Summed over the three modes they are the 8,912 excepted endpoints
that the run reports out of 80,945 timed endpoints. For case analysis the
table gives the pins that the constant holds, or the endpoints whose paths
it selects, from an OpenSTA run of the same layout at SS with the same mode
files.

==========================================  ========  ================  ==========================================
Exception (source line)                     Modes     Endpoints         Reason
==========================================  ========  ================  ==========================================
set_case_analysis 0 scan_en                 func      13,050 held       every scan flop takes its data input
(func.sdc:17)
set_case_analysis 0 scan_mode               func      2,071 selected    the reset synchronizers are not bypassed
(func.sdc:19)
set_case_analysis 1 scan_en                 shift     13,050 held       every scan flop takes its scan input
(shift.sdc:17)
set_case_analysis 1 scan_mode               shift     2,071 selected    scan_mode bypasses the reset
(shift.sdc:19)                                                          synchronizers
set_case_analysis 0 scan_en                 capture   13,050 held       every scan flop takes its data input
(capture.sdc:17)
set_case_analysis 1 scan_mode               capture   2,071 selected    scan_mode bypasses the reset
(capture.sdc:19)                                                        synchronizers
set_max_delay 941 -ignore_clock_latency     all       41 each mode      request level through two-flop
-from clk_reg -to clk_core                                              synchronizers, address and data held
(crossings.tcl:13)                                                      while it is high, no phase relation
set_max_delay 941 -ignore_clock_latency     all       33 each mode      acknowledge level and held read data
-from clk_core -to clk_reg                                              back to the bridge, bounded alike
(crossings.tcl:15)
set_false_path -hold -from clk_reg          all       41 each mode      no hold relation between asynchronous
-to clk_core (crossings.tcl:17)                                         clocks, request direction
set_false_path -hold -from clk_core         all       33 each mode      no hold relation between asynchronous
-to clk_reg (crossings.tcl:19)                                          clocks, acknowledge direction
set_max_delay 941 -ignore_clock_latency     all       4 func,           asynchronous, enters through the reset
-from rst_core_n (crossings.tcl:26)                   2,071 shift,      synchronizers of the core and of the
                                                      2,071 capture     bridge, so only its delay is bounded
set_false_path -hold -from rst_core_n       all       as above          asynchronous input, no hold relation
(crossings.tcl:28)                                                      to either clock
set_max_delay 941 -ignore_clock_latency     all       2 func,           asynchronous, enters through the
-from rst_reg_n (crossings.tcl:31)                    39 shift,         bridge's own reset synchronizer, so only
                                                      39 capture        its delay is bounded
set_false_path -hold -from rst_reg_n        all       as above          asynchronous input, no hold relation to
(crossings.tcl:33)                                                      clk_reg
set_false_path -from scan_in[*]             func      8                 with scan_en at 0 no scan flop takes
(func.sdc:63)                                                           scan_in
set_false_path -to scan_out[*]              func      8                 scan_out carries no data in functional
(func.sdc:65)                                                           operation
==========================================  ========  ================  ==========================================

The scan enable pins held are those of the 13,048 scan flops and of the two
clock gates. The selected endpoints of scan_mode are the data inputs of the
synchronously reset registers and the enables of the two clock gates, which
take the synchronized resets in func mode and the reset pins directly in
shift and capture. The reset exceptions therefore cover more endpoints in
the test modes. The eight endpoints of the scan_in exception are the scan
inputs of the first flop of each chain, and those of the scan_out exception
are the eight ports.
