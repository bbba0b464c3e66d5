.. ===========================================================================
.. integration.rst    What the top level needs to place dsic
.. ===========================================================================

======================
dsic Integration Notes
======================

1 Block
=======

dsic is placed at the top level as one hard macro. It is a flat ASAP7 block
with nine memories and 81,892 standard cells, a rectangular outline of
229.500 x 153.630 um, and metal up to M7. Every third M7 track across it
belongs to the top, and M8 and M9 are left to the top's power grid. The
block takes VDD and VSS from the top's M8 straps through its own M7 straps,
which are its supply pins. The function is given in *dsic: Receive-Chain
Digital Self-Interference Canceller*, the ports and registers in *dsic
Interface*, and the floorplan and grid in *dsic Physical Design*. Positions
below are in um from the lower left corner of the die, which is the origin
of the abstract.

The figures are those of the released block, built from commit 2ea0fd7 and
signed off in run SO06, the closure run at that commit. The static drop with
the top's straps shifted comes from the drop runs P02 on the same block.
Figures read from the views or the final netlist themselves are marked as
such.

2 Views
=======

The hand-off target of the Makefile writes the views of the routed block,
as it was signed off, to one folder. The table lists them and how each is
made.

===========  ===============================  ================================================
View         File                             Made by
===========  ===============================  ================================================
Layout       dsic.gds                         final DEF merged with the standard cells'
                                              layouts, the memory cells left empty
Abstract     dsic.lef                         abstract of the routed block, with its M7
                                              obstruction drawn again in 1,133 rectangles
                                              that leave every reserved track open
Netlist      dsic.v                           routed netlist without the 4,712 taps and
                                              526,599 fillers
Timing       dsic_ss.lib, dsic_tt.lib,        timing model of func mode at each corner,
             dsic_ff.lib                      written with only that corner's Liberty
                                              loaded, from the corner's own extraction and
                                              the mode file without its port drivers
Parasitics   dsic_ss.spef, dsic_tt.spef,      extraction of the routed wires, written with
             dsic_ff.spef                     the timing model of the same corner
Constraints  dsic_func.sdc, dsic_shift.sdc,   each mode file with its port drivers, read at
             dsic_capture.sdc                 SS with the routed parasitics and the clock
                                              tree built, and written out flat by the
                                              timing tool
===========  ===============================  ================================================

Besides the metal layers, the abstract's obstructions hold the cells'
threshold-voltage implant shapes (LVTN to SLVTP, about 56,000 rectangles),
as the router's abstract writer copies them from the cells' own views.

The memories have abstract views only, so their cells in dsic.gds
(fakeram7_256x32, fakeregfile_32x46 and fakeram_256x128) hold no layout,
and the top's GDS merge must supply it. The timing models leave out the
port drivers, so that the drive of the top's own cells is not counted
twice. The model writer also leaves out path exceptions with ``-to``, so the
models keep the clock-to-output arcs of scan_out, which func mode cuts.
ASAP7 has one set of extraction rules, so the three SPEF files hold the same
88,974 nets and differ in fewer than 300 of their 3.85 million lines.

The constraint files give each port budget with the reference register
from which it counts (section 7). They source nothing, so they read in any
timing tool without the sign-off command's procedure for the mean clock
arrival (at_mean_arrival), which the mode files of the block's constraints
folder call.

3 Pins
======

Sections 3 to 5 give the block of revision 2, whose outline is planned at
207.522 x 139.050 um. Their figures come from the release 1.1 netlist laid
out at that outline (*dsic Physical Design*, section 1) and will be taken
again from revision 2's routed block. The pin edges, their order and the rules for tracks and
straps are those of the released block.

Pins on the west and east edges are on M4 (0.084 x 0.024 um), pins on the
north and south edges on M5 (0.024 x 0.084 um), all at the die edge with
their centres at least 0.192 um apart. Each group is given a stretch of its
edge, within which the pin placer orders the pins, and the abstract gives
each pin exactly. The table gives the stretches and the span of the pin
centres in the routed DEF at the planned outline.

=====================================  ====  =====  =====  ==================  ==================
Ports                                  Pins  Edge   Layer  Stretch (um)        Pin centres (um)
=====================================  ====  =====  =====  ==================  ==================
rx_valid, rx_data                      29    west   M4     y = 3.24 to 10.20   y = 4.668 to 10.044
tx_valid, tx_train, tx_data            26    west   M4     y = 10.20 to 16.44  y = 11.580 to 16.380
can_valid, can_data                    29    east   M4     y = 3.24 to 10.20   y = 3.324 to 10.044
clk_reg, rst_reg_n, reg_*              77    north  M5     x = 3.24 to 67.28   x = 4.860 to 67.068
scan_en, scan_mode, scan_in, scan_out  18    north  M5     x = 3.24 to 67.28   x = 3.324 to 67.260
clk_core                               1     south  M5     whole edge          x = 48.444
rst_core_n                             1     south  M5     whole edge          x = 57.852
=====================================  ====  =====  =====  ==================  ==================

The two north groups share one stretch, so their pins interleave. The north
stretch ends at the bank column, whose position depends on the real-time
path alone, so it is expected to stay. The west and east stretches are
counted from the south edge and do not move with the outline. These 181
signal pins and the two supply pins of section 5.1 are all the pins of the
abstract.

4 Reserved M7 tracks
====================

M7 is vertical with a pitch of 0.064 um. At the planned outline its 3,243
tracks lie at x = 0.016 + 0.064 i from the die's west edge, and track i
belongs to the top when i is a multiple of 3 (x = 0.016 + 0.192 k, 1,081
tracks). On these tracks the block has no shape of any kind, supply straps
included, over the whole die height. The abstract's M7 obstruction covers
only the block's own tracks and leaves the reserved ones open.

The top must place the block so that the two track grids coincide, that is
with every block track x = 0.016 + 0.064 i on one of the top's M7 tracks.
With the platform's track origin, 0.016 um from the die edge, at the top as
well, the block's origin lies on a multiple of 0.064 um.

5 Power
=======

5.1 Supply pins
---------------

The supply pins are minimum-width M7 straps that run the full core height.
Across the core there is one VDD and one VSS strap in each group of 84 M7
tracks. Over the coefficient bank column, widened by the macro keep-out on
either side (x = 66.204 to 74.444 um), there is a pair every six tracks.
At the planned outline no pair of the column falls on a pair of the core
pattern, so each net has 60 straps. The table gives them.

===================  =======================================================
Quantity             Value
===================  =======================================================
Straps               60 VDD and 60 VSS
Width                0.032 um
Extent               y = 1.071 to 137.979 um
Core pattern         39 pairs, 5.376 um (84 tracks) apart
Core VDD centres     x = 1.232 + 5.376 j, j = 0 to 38, on track 84 j + 19
Core VSS centres     x = 1.296 + 5.376 j, j = 0 to 38, on track 84 j + 20
Column pattern       21 pairs, 0.384 um (6 tracks) apart
Column VDD centres   x = 66.320 + 0.384 m, m = 0 to 20, on track 6 m + 1036
Column VSS centres   x = 66.384 + 0.384 m, m = 0 to 20, on track 6 m + 1037
Pairs in both        none
===================  =======================================================

The M7 stripes of the VDD and VSS special nets in the routed DEF lie on
exactly these 120 positions. The column pattern starts at the first block
track inside the widened column, so it moves with the bank column, and
whether it meets the core pattern depends on that position.

Under the M7 straps the block has M6 straps 0.288 um wide on a 5.4 um pitch
for each net, with the VDD centres at y = 1.977 + 5.4 k and the VSS centres
at y = 1.593 + 5.4 k (k = 0 to 25), and every M7 strap has vias to each M6
strap of its net.

5.2 Top-level M8 straps
-----------------------

The block needs horizontal M8 straps of each net at a pitch of 10.8 um or
less, each crossing every M7 supply strap of its net. The table gives the
recommended straps at the planned outline.

===================  ==================================================
Quantity             Value
===================  ==================================================
Direction            horizontal
Width                1.6 um
Pitch                10.8 um for each net, VDD and VSS alternating
VDD centres          y = 1.977 + 10.8 k in block coordinates, k = 0 to 12
VSS centres          y = 6.993 + 10.8 k in block coordinates, k = 0 to 12
Feed points          every crossing with an M7 strap of the same net,
                     13 straps and 780 points for each net
===================  ==================================================

The positions in the table are recommended, not required. Their pitch is
twice the 5.4 um pitch of the block's M6 straps, so every M8 strap lies
over an M6 strap of its own net, each feed point sits over a via stack from
M7 to M6, and the current needs no run along the thin M7 straps. That gives
the lowest drop. The coefficient banks draw about thirty times the block's
mean current density. On the released block, with the core pattern alone,
straps moved 2.7 um north, midway between two M6 straps of their net, took
the drop at the banks to 4.09% on VDD and 3.51% on VSS. The M7 straps over
the bank column give an M8 strap about twenty short M7 runs into each bank
wherever it falls, and on the released block the drop stayed at 1.83% or
less on both rails at each of the offsets in section 5.3. The planned
outline keeps the pitches, the bank column and its straps, but sign-off has
not judged its drop yet, and an estimate on equal terms (*dsic Physical
Design*, section 5) put the planned outline's worst drop about a third above
that of the release 1.1 outline, in the training logic rather than at the
banks. The freedom to place the block without regard to its M8 positions
therefore rests on the released block's analysis until revision 2's block
is analysed.

A 1.6 um strap stays below the width of 1.805 um from which the technology
asks for two cuts in a via to it, and at the recommended positions the
straps of the two nets stand at least 3.4 um apart. A denser grid is
allowed, and a sparser one needs a new analysis.

5.3 Power and static drop
-------------------------

The figures of this section are those of the released block (229.500 x
153.630 um, section 1). The block's power on the workload of the testbench (70.1 us, all 350,149
pins annotated), at the typical corner (0.7 V, 25 C), is given in the
table. The memories are counted with their Liberty power (34.3 mW) and, on
top of it, the estimates set for the drop analysis (4 mW for a 256x128
memory, 1.5 mW for the 256x32 and 1 mW for a coefficient bank, 21.5 mW
together). The supply current is the total power over 0.7 V.

========================  ==========
Quantity                  Value
========================  ==========
Total power               82.4 mW
Memories                  55.8 mW
Sequential                13.7 mW
Combinational             7.9 mW
Clock tree                5.0 mW
Leakage (in the above)    1.3 mW
Supply current            118 mA
========================  ==========

The static drop is given in the table for the recommended M8 positions and
with the straps shifted north by the given offset. The limit is 3% of the
supply on each rail.

==============  ================  ================  ====
M8 offset (um)  VDD               VSS               Run
==============  ================  ================  ====
0               1.52% (10.7 mV)   1.25% (8.75 mV)   SO06
1.35            1.81% (12.7 mV)   1.54% (10.8 mV)   P02
2.7             1.83% (12.8 mV)   1.66% (11.6 mV)   P02
4.05            1.69% (11.8 mV)   1.61% (11.3 mV)   P02
5.4             1.30% (9.11 mV)   1.33% (9.28 mV)   P02
==============  ================  ================  ====

At every offset the worst drop is at a coefficient bank, at the
recommended positions the bank of lane 3 (69.244, 79.824 on VDD and 69.244,
79.056 on VSS). The power is 82.4 mW in every run. The drop is measured from
the feed points down, so it does not include the drop of the top's own grid
above M7.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

clk_core (941 ps) and clk_reg (4.0 ns) are asynchronous in func mode, and
the top needs no phase relation between them there. In shift and capture
the tester drives both at 10 ns in one phase, and the crossing paths of the
register bridge are timed for hold between them (section 7.1). The test
constraints create both clocks at their pins with the same waveform, so
those hold checks take both edges to reach the pins together, within the
hold uncertainty.

Each clock has its own tree in the block. The table gives its insertion
delay from the timing models, as their minimum and maximum clock tree paths
for a rising edge at zero transition on the pin, and the mean arrival at
the registers in the sign-off timing of SO06. The models' figures grow with
the transition at the pin. Sign-off's mean counts from a BUFx4_ASAP7_75t_R
on the pin, which the mode files put on every input, clock pins included.

========  ======  ==============  ==============  ==================
Clock     Corner  Model min (ps)  Model max (ps)  SO06 mean (ps)
========  ======  ==============  ==============  ==================
clk_core  SS      225.80          266.59          248.0
clk_core  TT      167.80          201.83          184.7
clk_core  FF      134.71          165.93          149.3
clk_reg   SS      56.46           61.24           72.4
clk_reg   TT      42.45           46.32           52.7
clk_reg   FF      34.48           37.85           41.8
========  ======  ==============  ==============  ==================

The block is timed with a clock uncertainty of 28 ps for setup and 8 ps for
hold, which must cover the jitter of the clocks that the top delivers.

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
sample and serves no register access. In shift and capture scan_mode takes
both resets past the synchronizers to the flops, and the tester must hold
them still while the clocks run.

A register-port master should drop reg_req while rst_reg_n is low and keep
it low over at least one rising edge of clk_reg, as *dsic Interface*
sections 2 and 4 state. A master that keeps it high gets one acknowledge
for the request, and a write of RETRAIN.ARM or a W1C write to STATUS can
then act twice. The bridge abandons a request whose reg_req falls before
its acknowledge, and after its reset it raises no request until it has seen
the core's acknowledge low in four clk_reg cycles in a row, so the late
acknowledge of a request cut by the reset never completes the next one. A
request held across a core reset is served once the initialization is
over.

6.3 Scan
--------

The block has eight scan chains, seven on clk_core and one on clk_reg, and
chain n runs from scan_in[n] to scan_out[n]. The ASAP7 scan flop has only
an inverted output, so each chain inverts once for each flop. The table
gives the chains as the layout traced them, which the shift simulation of
the final netlist matched with no wrong bit.

=====  ========  ======  ==========
Chain  Clock     Flops   Inversions
=====  ========  ======  ==========
0      clk_core  1,856   1,856
1      clk_core  1,856   1,856
2      clk_core  1,857   1,857
3      clk_core  1,856   1,856
4      clk_core  1,857   1,857
5      clk_core  1,856   1,856
6      clk_core  1,857   1,857
7      clk_reg   84      84
=====  ========  ======  ==========

The eight chains hold all 13,079 flops of the block. A bit shifted through
chain 2, 4 or 6 comes out inverted, and through the other chains unchanged.
The table gives the levels of the test inputs in each mode, which the top
must drive.

=========  ==========  ==========  =======  =========
Mode       clk_core    clk_reg     scan_en  scan_mode
=========  ==========  ==========  =======  =========
func       941 ps      4.0 ns      0        0
shift      10 ns       10 ns       1        1
capture    10 ns       10 ns       0        1
=========  ==========  ==========  =======  =========

In shift and capture scan_mode bypasses the reset synchronizers, so the
tester drives the resets directly (section 6.2).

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
tx_*, rx_* and can_* ports,             clk_core  shift, capture  0 to 4.5 ns   0 to 4.5 ns
scan_in[0:6], scan_out[0:6]
reg_* ports, scan_in[7], scan_out[7]    clk_reg   shift, capture  0 to 4.5 ns   0 to 4.5 ns
======================================  ========  ==============  ============  ============

For an input, the top's path from its register to the pin takes between
the two figures after the clock edge at the block's registers. For an
output, the top's path from the pin to its register may take up to the
upper figure before the next edge, and the lower figure is its hold side.
In func mode scan_in and scan_out carry a nominal delay of 0 on the clock
of their chain and their paths are cut (section 7.1). scan_en and scan_mode
are held by case analysis in every mode and have no budget. The resets have
no budget either, and only their delay from the pin inside the block is
bounded (section 7.1).

In SO06 the block meets every mode at every corner. The least setup slack
is +31.6 ps (func, SS) and the least hold slack +6.0 ps (shift and capture,
FF).

7.1 Timing exceptions
---------------------

The block is timed with sixteen exceptions, case analysis included, in the
mode files and the crossings file of its constraints folder. The table gives
each one with its source line, its modes, the endpoints it covers and its
written reason. The endpoints of a path exception are those that SO06
reports it to cover at SS. Summed over the three modes they are the 8,888
excepted endpoints that SO06 reports out of 81,131 timed endpoints. For case
analysis the table gives the pins that the constant holds, or the endpoints
whose paths it selects, counted on the final netlist of SO06.

==========================================  ========  ================  ==========================================
Exception (source line)                     Modes     Endpoints         Reason
==========================================  ========  ================  ==========================================
set_case_analysis 0 scan_en                 func      13,081 held       every scan flop takes its data input
(func.sdc:17)
set_case_analysis 0 scan_mode               func      2,102 selected    the reset synchronizers are not bypassed
(func.sdc:19)
set_case_analysis 1 scan_en                 shift     13,081 held       every scan flop takes its scan input
(shift.sdc:17)
set_case_analysis 1 scan_mode               shift     2,102 selected    scan_mode bypasses the reset
(shift.sdc:19)                                                          synchronizers
set_case_analysis 0 scan_en                 capture   13,081 held       every scan flop takes its data input
(capture.sdc:17)
set_case_analysis 1 scan_mode               capture   2,102 selected    scan_mode bypasses the reset
(capture.sdc:19)                                                        synchronizers
set_max_delay 941 -ignore_clock_latency     all       41 each mode      request level through two-flop
-from clk_reg -to clk_core                                              synchronizers, address and data held
(crossings.tcl:14)                                                      while it is high, no phase relation in
                                                                        functional operation
set_max_delay 941 -ignore_clock_latency     all       33 each mode      acknowledge level and held read data
-from clk_core -to clk_reg                                              back to the bridge, bounded alike
(crossings.tcl:16)
set_false_path -hold -from clk_reg          func      41                no phase relation between the clocks in
-to clk_core (func.sdc:63)                                              functional operation, so no hold
                                                                        relation, request direction
set_false_path -hold -from clk_core         func      33                the same, acknowledge direction
-to clk_reg (func.sdc:64)
set_max_delay 941 -ignore_clock_latency     all       4 func,           asynchronous, enters through the reset
-from rst_core_n (crossings.tcl:25)                   2,102 shift,      synchronizers of the core and of the
                                                      2,102 capture     bridge, so only its delay is bounded.
                                                                        In shift and capture taken past them
                                                                        and held still by the tester
set_false_path -hold -from rst_core_n       all       as above          asynchronous input, no hold relation
(crossings.tcl:27)                                                      to either clock
set_max_delay 941 -ignore_clock_latency     all       2 func,           asynchronous, enters through the
-from rst_reg_n (crossings.tcl:31)                    39 shift,         bridge's own reset synchronizer, so only
                                                      39 capture        its delay is bounded. In shift and
                                                                        capture taken past it and held still
set_false_path -hold -from rst_reg_n        all       as above          asynchronous input, no hold relation to
(crossings.tcl:33)                                                      clk_reg
set_false_path -from scan_in[*]             func      8                 with scan_en at 0 no scan flop takes
(func.sdc:68)                                                           scan_in
set_false_path -to scan_out[*]              func      8                 scan_out carries no data in functional
(func.sdc:70)                                                           operation
==========================================  ========  ================  ==========================================

The scan enable pins held are those of the 13,079 scan flops and of the two
clock gates. The selected endpoints of scan_mode are the data inputs of the
2,100 registers that the resets reach and the enables of the two clock
gates. They take the synchronized resets in func mode and the reset pins
directly in shift and capture, so the reset exceptions cover more endpoints
in the test modes. The eight endpoints of the scan_in exception are the scan
inputs of the first flop of each chain, and those of the scan_out exception
are the eight ports.

In shift and capture the crossing paths keep their bound of 941 ps, well
inside the 10 ns test period, and are also timed for hold, because the
tester drives both clocks in one phase. In SO06 these paths meet hold at
every corner.

8 Limits of the analysis
========================

Some figures above rest on views or checks that are weaker than the rest of
the sign-off. The table lists them.

=====================  ==============================================================
Item                   Limit
=====================  ==============================================================
Memory timing          The memories have typical Liberty views only, read at every
                       corner with twice the standard cells' derate (0.90 and 1.10
                       against 0.95 and 1.05). Slack into and out of the memories is
                       an estimate.
Memory power and drop  The memories' power is their Liberty power plus the stated
                       estimates (21.5 of 55.8 mW), so the power, the supply current
                       and the static drop are estimates.
Memory layout          The memories are empty cells in dsic.gds. DRC and LVS took
                       them as black boxes with their LEF pins.
LVS                    ASAP7 has no LVS deck. Sign-off traced the GDS metal and vias
                       to the cells' pins (no open of 89,240 nets, no short) and
                       extracted no device.
DRC                    The deck ran on 74 of the die's 368 windows, with no
                       violation. The 30,234 markers in 11 rules that stock blocks
                       break too were not judged.
Antennas               ASAP7 has no antenna rules, so the router's antenna repair
                       has never had anything to repair and the block's nets were
                       never checked for antennas.
Static drop            Typical corner only, with activity from a run without cell
                       delays (no glitches). Current density was not judged.
Extraction             One set of RC rules serves every corner, so the three SPEF
                       files are nearly the same.
=====================  ==============================================================

A top with its own antenna rules or LVS deck must therefore check the block
with them, and the memories' own layouts and views must be merged and
checked at the top.

9 Release 1.1
=============

Release 1.1 is ECO 1 (order dropping, specification section 11) made on
release 1.0's routed block. Sections 1 to 8 give release 1.0's figures; this
section gives what changes for the top. The figures are those of sign-off
run SO08, the whole run of both releases from a clean checkout, and of the
view checks V02 on its views.

9.1 What stays
--------------

The outline, the pins and their order, the supply straps, the reserved M7
tracks and the clock trees are those of release 1.0: sign-off's frozen check
found no change of pins, pin order, outline, placement or clock tree cells,
and the ECO moved or resized no cell of release 1.0. Every port keeps its
function and budget. With ORDER_CTRL.DROP_EN at 0 since the last core reset
the block acts as release 1.0 at its ports, and release 1.0's twelve bench
runs pass on the patched RTL.

9.2 Registers
-------------

Two registers are added: ORDERS at 0x0E (read only, reset 0) and ORDER_CTRL
at 0x0F (DROP_EN in bit 0, reset 0). *dsic Interface*, section 5, gives
their fields, timing and behaviour across each reset. Software that never
writes ORDER_CTRL sees release 1.0's behaviour.

9.3 Views
---------

Every view of section 2 is written again from the ECO's block by the same
rules. The abstract keeps obstructions on the routing layers M1 to M7 only
(18,779 rectangles, of which 1,133 on M7 leave all 1,196 reserved tracks
open), where release 1.0's also held about 56,000 implant rectangles. Its
pins and size are unchanged. The netlist has 82,221 instances against
81,901. The table compares the figures that the top reads.

==============================  ==================  ==================
Figure                          Release 1.0 (SO06)  Release 1.1 (SO08)
==============================  ==================  ==================
Setup slack, func, SS           +31.6 ps            +29.6 ps
Hold slack, shift/capture, FF   +6.0 ps             +6.2 ps
Hold slack, func, FF            +9.1 ps             +9.1 ps
clk_core mean arrival, SS       248.0 ps            248.3 ps
clk_reg mean arrival, SS        72.4 ps             72.5 ps
Largest Liberty port offset     31.6 ps             32.0 ps
Power, workload at TT           82.4 mW             82.5 mW
Static drop, VDD and VSS        1.52%, 1.25%        1.52%, 1.25%
Standard cells                  81,892              82,212
==============================  ==================  ==================

9.4 Scan chains
---------------

The 38 new flops are stitched into chains 3 to 6, so their lengths change,
and with them the polarity at scan_out of those four chains. The table
gives the chains of the ECO's final netlist as traced from the ports. The
inversions count every flop and every inverting cell on the links. In
release 1.0's final netlist, timing repair had put inverter pairs on some
links after the chains were recorded, so its counts of section 6.3 give the
flops only; its polarities are as stated there.

=====  ========  ======  ==========  =====================================
Chain  Clock     Flops   Inversions  Bit at scan_out against release 1.0
=====  ========  ======  ==========  =====================================
0      clk_core  1,856   1,880       unchanged, not inverted
1      clk_core  1,856   1,858       unchanged, not inverted
2      clk_core  1,857   1,881       unchanged, inverted
3      clk_core  1,889   1,899       now inverted (33 flops added)
4      clk_core  1,860   1,896       now not inverted (3 flops added)
5      clk_core  1,857   1,873       now inverted (1 flop added)
6      clk_core  1,858   1,864       now not inverted (1 flop added)
7      clk_reg   84      84          unchanged, not inverted
=====  ========  ======  ==========  =====================================

The eight chains hold all 13,117 flops of release 1.1.
