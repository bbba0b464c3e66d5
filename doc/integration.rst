.. ===========================================================================
.. integration.rst    What the top level needs to place dsic
.. ===========================================================================

======================
dsic Integration Notes
======================

1 Block
=======

dsic is placed at the top level as one hard macro. In revision 2 it is a
flat ASAP7 block with nine memories and 58,353 standard cells (without its
4,107 taps and 426,456 fillers), a rectangular outline of 207.738 x 139.320
um (28,942 um2, around a core of 205.578 x 137.160 um), and metal up to M7.
Every third M7 track across it belongs to the top, and M8 and M9 are left
to the top's power grid. The block takes VDD and VSS from the top's M8
straps through its own M7 straps, which are its supply pins. The function
is given in *dsic: Receive-Chain Digital Self-Interference Canceller*, the
ports and registers in *dsic Interface*, and the floorplan and grid in
*dsic Physical Design*. Positions below are in um from the lower left
corner of the die, which is the origin of the abstract.

Sections 1, 3 to 5, 6.1, 6.3 and 10 give the block of revision 2, as the
flow built it from commit 7302038 in a clean checkout and as sign-off run
SO10 judged it. The outline, pins, tracks, straps and scan chains are read
from that build's final DEF, final netlist and stage reports. The other
sections give the released block, built from commit 2ea0fd7 and signed off
in run SO06, the closure run at that commit, with release 1.1's changes in
section 9. The static drop of release 1.0 with the top's straps shifted
comes from the drop runs P02. Figures read from the views or the final
netlist themselves are marked as such.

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

Sections 3 to 5 give the block of revision 2 (207.738 x 139.320 um), with
the figures of the final DEF of the build of commit 7302038. The pin edges,
their order and the rules for tracks and straps are those of the released
block.

Pins on the west and east edges are on M4 (0.084 x 0.024 um), pins on the
north and south edges on M5 (0.024 x 0.084 um), all at the die edge with
their centres at least 0.192 um apart. Each group is given a stretch of its
edge, within which the pin placer orders the pins, and the abstract gives
each pin exactly. The table gives the stretches and the span of the pin
centres in revision 2's final DEF.

=====================================  ====  =====  =====  ==================  ==================
Ports                                  Pins  Edge   Layer  Stretch (um)        Pin centres (um)
=====================================  ====  =====  =====  ==================  ==================
rx_valid, rx_data                      29    west   M4     y = 3.24 to 10.20   y = 4.668 to 10.044
tx_valid, tx_train, tx_data            26    west   M4     y = 10.20 to 16.44  y = 11.580 to 16.380
can_valid, can_data                    29    east   M4     y = 3.24 to 10.20   y = 4.668 to 10.044
clk_reg, rst_reg_n, reg_*              77    north  M5     x = 3.24 to 66.96   x = 4.860 to 66.876
scan_en, scan_mode, scan_in, scan_out  18    north  M5     x = 3.24 to 66.96   x = 3.324 to 52.284
clk_core                               1     south  M5     whole edge          x = 60.732
rst_core_n                             1     south  M5     whole edge          x = 62.268
=====================================  ====  =====  =====  ==================  ==================

The west and east pins lie at the die edge with their centres at x = 0.042
and x = 207.696 um, the north pins at y = 139.278 um and the south pins at
y = 0.042 um. The two north groups share one stretch, so their pins
interleave. The north stretch ends at the west edge of the bank column,
whose position depends on the real-time path alone. The west and east
stretches are counted from the south edge and do not move with the
outline. These 181 signal pins and the two supply pins of section 5.1 are
all the pins of the block.

4 Reserved M7 tracks
====================

M7 is vertical with a pitch of 0.064 um. In revision 2's block its 3,246
tracks lie at x = 0.016 + 0.064 i from the die's west edge (i = 0 to
3,245), and track i belongs to the top when i is a multiple of 3 (x = 0.016
+ 0.192 k, 1,082 tracks). On these tracks the block has no shape of any
kind, supply straps included, over the whole die height. The block owns
the other 2,164. The abstract's M7 obstruction covers only the block's own
tracks and leaves the reserved ones open.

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
either side (x = 65.880 to 74.120 um), there is a pair every six tracks.
In revision 2's block one pair of the column falls on a pair of the core
pattern, so each net has 59 straps. The table gives them.

===================  =======================================================
Quantity             Value
===================  =======================================================
Straps               59 VDD and 59 VSS
Width                0.032 um
Extent               y = 1.071 to 138.249 um
Core pattern         39 pairs, 5.376 um (84 tracks) apart
Core VDD centres     x = 1.232 + 5.376 j, j = 0 to 38, on track 84 j + 19
Core VSS centres     x = 1.296 + 5.376 j, j = 0 to 38, on track 84 j + 20
Column pattern       21 pairs, 0.384 um (6 tracks) apart
Column VDD centres   x = 66.128 + 0.384 m, m = 0 to 20, on track 6 m + 1033
Column VSS centres   x = 66.192 + 0.384 m, m = 0 to 20, on track 6 m + 1034
Pairs in both        one, j = 13 and m = 13 (VDD x = 71.120, VSS x = 71.184)
===================  =======================================================

The M7 stripes of the VDD and VSS special nets in the final DEF lie on
exactly these 118 positions. The column pattern starts at the first block
track inside the widened column, so it moves with the bank column, and
whether it meets the core pattern depends on that position.

Under the M7 straps the block has M6 straps 0.288 um wide on a 5.4 um pitch
for each net, with the VDD centres at y = 1.977 + 5.4 k and the VSS centres
at y = 1.593 + 5.4 k (k = 0 to 25, 26 a net in the final DEF), and every
M7 strap has vias to each M6 strap of its net.

5.2 Top-level M8 straps
-----------------------

The block needs horizontal M8 straps of each net at a pitch of 10.8 um or
less, each crossing every M7 supply strap of its net. The table gives the
recommended straps for revision 2's block.

===================  ==================================================
Quantity             Value
===================  ==================================================
Direction            horizontal
Width                1.6 um
Pitch                10.8 um for each net, VDD and VSS alternating
VDD centres          y = 1.977 + 10.8 k in block coordinates, k = 0 to 12
VSS centres          y = 6.993 + 10.8 k in block coordinates, k = 0 to 12
Feed points          every crossing with an M7 strap of the same net,
                     13 straps and 767 points for each net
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
less on both rails at each of the offsets in section 5.3. Revision 2 keeps
the pitches, the bank column and its straps. At the recommended positions
sign-off run SO10 finds a worst drop of 1.49% on VDD and 1.46% on VSS, both
at a coefficient bank (section 5.3), and with the straps moved north by
1.35, 2.7, 4.05 and 5.4 um (run P03) at most 1.82%. The top may therefore
place the block without regard to its M8 positions, as long as the pitch
is kept.

A 1.6 um strap stays below the width of 1.805 um from which the technology
asks for two cuts in a via to it, and at the recommended positions the
straps of the two nets stand at least 3.4 um apart. A denser grid is
allowed, and a sparser one needs a new analysis.

5.3 Power and static drop
-------------------------

The power of revision 2 on the workload of the testbench (70.1 us, all
251,542 pins annotated), at the typical corner (0.7 V, 25 C), is given in
the table from sign-off run SO10, with release 1.0's figures of run SO06.
The memories are counted with their Liberty power and, on top of it, the
estimates set for the drop analysis (4 mW for a 256x128 memory, 1.5 mW for
the 256x32 and 1 mW for a coefficient bank, 21.5 mW together). The supply
current is the total power over 0.7 V.

========================  ===================  ===================
Quantity                  Revision 2 (SO10)    Release 1.0 (SO06)
========================  ===================  ===================
Total power               79.6 mW              82.4 mW
Memories                  56.1 mW              55.8 mW
Sequential                11.1 mW              13.7 mW
Combinational             7.9 mW               7.9 mW
Clock tree                4.6 mW               5.0 mW
Leakage (in the above)    1.3 mW               1.3 mW
Supply current            114 mA               118 mA
========================  ===================  ===================

The static drop is given in the table for the recommended M8 positions and
with the straps shifted north by the given offset. The limit is 3% of the
supply on each rail.

==============  ================  ================  ===========  ====
M8 offset (um)  VDD               VSS               Block        Run
==============  ================  ================  ===========  ====
0               1.49% (10.5 mV)   1.46% (10.2 mV)   revision 2   SO10
1.35            1.77% (12.4 mV)   1.71% (12.0 mV)   revision 2   P03
2.7             1.80% (12.6 mV)   1.82% (12.7 mV)   revision 2   P03
4.05            1.73% (12.1 mV)   1.78% (12.5 mV)   revision 2   P03
5.4             1.46% (10.2 mV)   1.53% (10.7 mV)   revision 2   P03
0               1.52% (10.7 mV)   1.25% (8.75 mV)   release 1.0  SO06
1.35            1.81% (12.7 mV)   1.54% (10.8 mV)   release 1.0  P02
2.7             1.83% (12.8 mV)   1.66% (11.6 mV)   release 1.0  P02
4.05            1.69% (11.8 mV)   1.61% (11.3 mV)   release 1.0  P02
5.4             1.30% (9.11 mV)   1.33% (9.28 mV)   release 1.0  P02
==============  ================  ================  ===========  ====

In revision 2 the worst drop at the recommended positions is at the
coefficient bank of lane 0 on VDD (70.0, 15.024) and at the bank of lane 2
on VSS (70.0, 104.976), and with the straps moved at the banks of lanes 2
and 3. In release 1.0 it is at a coefficient bank at every
offset, at the recommended positions the bank of lane 3 (69.244, 79.824 on
VDD and 69.244, 79.056 on VSS), and the power is 82.4 mW in every run. The
drop is measured from the feed points down, so it does not include the
drop of the top's own grid above M7.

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

Each clock has its own tree in the block. The table gives the insertion
delay from revision 2's timing models (run V03), as their minimum and
maximum clock tree paths for a rising edge at zero transition on the pin,
the mean arrival at the registers in the sign-off timing of SO10, and
release 1.0's mean arrival of SO06. The models' figures grow with the
transition at the pin. Sign-off's mean counts from a BUFx4_ASAP7_75t_R on
the pin, which the mode files put on every input, clock pins included.

========  ======  ==============  ==============  ==============  ==============
Clock     Corner  Model min (ps)  Model max (ps)  SO10 mean (ps)  SO06 mean (ps)
========  ======  ==============  ==============  ==============  ==============
clk_core  SS      183.91          223.66          225.3           248.0
clk_core  TT      137.91          170.82          164.8           184.7
clk_core  FF      112.31          140.46          131.3           149.3
clk_reg   SS      75.53           84.85           97.4            72.4
clk_reg   TT      56.01           64.87           70.5            52.7
clk_reg   FF      45.12           53.35           55.7            41.8
========  ======  ==============  ==============  ==============  ==============

At SS revision 2's mean clk_core arrival is 22.7 ps earlier than release
1.0's and its mean clk_reg arrival 25.0 ps later. In SO10 the mean arrival
is the same in func, shift and capture.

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
an inverted output, so each chain inverts once for each flop and once for
each inverter that timing repair put on its links. The table gives the
chains of revision 2 as traced from the ports in the final netlist of the
build of commit 7302038. The inversions count every flop and every
inverting cell on the links.

=====  ========  ======  ==========  ==================
Chain  Clock     Flops   Inversions  Bit at scan_out
=====  ========  ======  ==========  ==================
0      clk_core  1,277   1,301       inverted
1      clk_core  1,277   1,287       inverted
2      clk_core  1,277   1,333       inverted
3      clk_core  1,278   1,334       not inverted
4      clk_core  1,277   1,307       inverted
5      clk_core  1,277   1,337       inverted
6      clk_core  1,278   1,362       not inverted
7      clk_reg   84      94          not inverted
=====  ========  ======  ==========  ==================

The eight chains hold all 9,025 flops of revision 2. The chain record that
the layout writes after legalization (*dsic Physical Design*, section 8)
has the same lengths and the same polarity at every scan_out, but other
inverter counts, because the clock tree and routing stages repair timing
after it is written. The project's scan shift check, run on the final
netlist in SO10, shifted a pattern through every chain with those lengths
and polarities and found no wrong bit. Sign-off itself compares the
netlists only with scan_en at 0.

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
release 1.0's routed block. Where sections 1 to 8 give the released block,
they give release 1.0's figures, and this section gives what changes for
the top. The figures are those of sign-off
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
links after the chains were recorded, so the inversion counts recorded for
release 1.0 gave the flops only. The pairs left its polarities unchanged.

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

10 Revision 2
=============

Revision 2 rebuilds the training path and is laid out again from its own
netlist. This section lists what changes for the top against release 1.1
(section 9). The layout figures are those of the final DEF, final netlist
and stage reports of the build of commit 7302038, and the timing and power
figures those of sign-off run SO10 on that build.

10.1 Outline
------------

The block keeps its nine memories, their types and orientations, its metal
up to M7 and its origin at the lower left corner of the die. The table
compares the outline.

==============================  ========================  ========================
Figure                          Release 1.1               Revision 2
==============================  ========================  ========================
Die                             229.500 x 153.630 um      207.738 x 139.320 um
Die area                        35,258 um2                28,942 um2
Core                            227.340 x 151.470 um      205.578 x 137.160 um
Standard cells                  82,212                    58,353
==============================  ========================  ========================

10.2 Pins
---------

Every port keeps its edge, its layer and its place in the order along the
edge, and the pins keep their size and least spacing. The west and east
stretches are counted from the south edge and do not move. The east pins
stay at the die edge, so their x follows the die width (x = 207.696 um),
and the north pins follow the die height (y = 139.278 um). The north
stretch ends at the west edge of the bank column, which stands 0.76 um
further east than in release 1.1. The table compares the stretches and the
span of the pin centres.

=====================================  ==================  ====================  ====================  ====================
Ports                                  Stretch, 1.1 (um)   Centres, 1.1 (um)     Stretch, rev. 2 (um)  Centres, rev. 2 (um)
=====================================  ==================  ====================  ====================  ====================
rx_valid, rx_data                      y = 3.24 to 10.20   y = 4.668 to 10.044   y = 3.24 to 10.20     y = 4.668 to 10.044
tx_valid, tx_train, tx_data            y = 10.20 to 16.44  y = 11.580 to 16.380  y = 10.20 to 16.44    y = 11.580 to 16.380
can_valid, can_data                    y = 3.24 to 10.20   y = 4.668 to 10.044   y = 3.24 to 10.20     y = 4.668 to 10.044
clk_reg, rst_reg_n, reg_*              x = 3.24 to 66.20   x = 4.860 to 66.108   x = 3.24 to 66.96     x = 4.860 to 66.876
scan_en, scan_mode, scan_in, scan_out  x = 3.24 to 66.20   x = 3.324 to 51.516   x = 3.24 to 66.96     x = 3.324 to 52.284
clk_core                               south edge          x = 54.012            south edge            x = 60.732
rst_core_n                             south edge          x = 60.924            south edge            x = 62.268
=====================================  ==================  ====================  ====================  ====================

The pin placer orders the pins within their stretch, so a pin's own
position is not fixed by these rules. The top should read every pin from
the abstract of revision 2's hand-off views, which gives each pin exactly.
The centres above are read from the PINS section of the final DEF of run
SO10, and the abstract of run V03 was checked to give the same pins
(view_lef).

10.3 Reserved M7 tracks
-----------------------

The rule is that of section 4: every M7 track x = 0.016 + 0.064 i with i a
multiple of 3 belongs to the top, and the block's origin lies on a multiple
of 0.064 um. With the narrower die the block spans 3,246 tracks, of which
1,082 are the top's, against 3,586 and 1,196 in release 1.1.

10.4 Supply straps and feed points
----------------------------------

The strap rules, widths and pitches are those of release 1.1, and the
counts and positions follow the outline and the bank column (section 5).
The table compares them.

=========================  =======================  =======================
Figure                     Release 1.1              Revision 2
=========================  =======================  =======================
M7 supply straps           62 VDD and 62 VSS        59 VDD and 59 VSS
M7 extent                  y = 1.071 to 152.559 um  y = 1.071 to 138.249 um
Core pattern               43 pairs, VDD at         39 pairs, VDD at
                           x = 1.232 + 5.376 j      x = 1.232 + 5.376 j
Bank column with keep-out  x = 65.124 to 73.364 um  x = 65.880 to 74.120 um
Column pattern             21 pairs, VDD at         21 pairs, VDD at
                           x = 65.360 + 0.384 m     x = 66.128 + 0.384 m
Pairs in both patterns     two                      one
M6 straps                  28 a net, k = 0 to 27    26 a net, k = 0 to 25
Recommended M8 straps      14 a net                 13 a net, k = 0 to 12
Feed points                868 a net                767 a net
=========================  =======================  =======================

The VSS straps stand one track (0.064 um) east of the VDD straps of their
pair. The M6 and recommended M8 centres keep their formulas (VDD at y =
1.977 + 5.4 k and 1.977 + 10.8 k, VSS at y = 1.593 + 5.4 k and 6.993 + 10.8
k), so only their number changes. The feed points are those of
``signoff/dsic.toml``, which lie on exactly the M7 straps of revision 2's
final DEF.

10.5 Timing
-----------

The constraints folder is the same as at release 1.1 (commit 36e6728), so
the clocks, the uncertainties, the exceptions and every port budget of
section 7 stay as they are. In SO10 the block meets every mode at every
corner. The least setup slack is +21.4 ps (func, SS) and the least hold
slack +9.9 ps (func, shift and capture, FF). The budgets count from the
mean clock arrival at the block's registers, which moves (section 6.1), so
the top must time its paths to the block with revision 2's arrivals, as the
timing models of run V03 give them; those models differ from sign-off's
port timing by up to 36.8 ps. The table compares the figures.

=============================  ==================  =================
Figure                         Release 1.1 (SO08)  Revision 2 (SO10)
=============================  ==================  =================
Setup slack, func, SS          +29.6 ps            +21.4 ps
Hold slack, shift/capture, FF  +6.2 ps             +9.9 ps
Hold slack, func, FF           +9.1 ps             +9.9 ps
clk_core mean arrival, SS      248.3 ps            225.3 ps
clk_reg mean arrival, SS       72.5 ps             97.4 ps
=============================  ==================  =================

10.6 Power
----------

Revision 2 draws 79.6 mW on the workload of the testbench at the typical
corner in SO10, 2.9 mW less than release 1.1's 82.5 mW. The memories draw
about what they drew before (56.1 mW), and the logic draws less, mostly in
its flops (section 5.3 compares the parts with release 1.0). The static drop at the recommended M8 positions stays within
the 3% limit on both rails. The table compares the figures.

========================  ==================  ======================
Figure                    Release 1.1 (SO08)  Revision 2 (SO10)
========================  ==================  ======================
Power, workload at TT     82.5 mW             79.6 mW
Supply current            118 mA              114 mA
Static drop, VDD and VSS  1.52%, 1.25%        1.49%, 1.46%
Worst drop at             bank of lane 3      banks of lanes 0 and 2
========================  ==================  ======================

10.7 Scan chains
----------------

The chains are stitched again from revision 2's placement, so their lengths
and polarities change. The ports, clocks and test levels of section 6.3
stay. The table compares the chains of release 1.1's final netlist (section
9.4) with those of revision 2 (section 6.3).

=====  ========  ==========  =============  ============================
Chain  Clock     Flops, 1.1  Flops, rev. 2  Bit at scan_out, rev. 2
=====  ========  ==========  =============  ============================
0      clk_core  1,856       1,277          inverted (1.1: not inverted)
1      clk_core  1,856       1,277          inverted (1.1: not inverted)
2      clk_core  1,857       1,277          inverted, as in 1.1
3      clk_core  1,889       1,278          not inverted (1.1: inverted)
4      clk_core  1,860       1,277          inverted (1.1: not inverted)
5      clk_core  1,857       1,277          inverted, as in 1.1
6      clk_core  1,858       1,278          not inverted, as in 1.1
7      clk_reg   84          84             not inverted, as in 1.1
=====  ========  ==========  =============  ============================

The eight chains hold 9,025 flops against 13,117 in release 1.1.
