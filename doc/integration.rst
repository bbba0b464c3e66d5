.. ===========================================================================
.. integration.rst    What the top level needs to place dsic
.. ===========================================================================

======================
dsic Integration Notes
======================

1 Block
=======

dsic is placed at the top level as one hard macro. In revision 3 it is a
flat ASAP7 block with nine memories and 58,102 standard cells (without its
4,119 taps and 432,729 fillers), a rectangular outline of 208.872 x 139.860
um (29,213 um2, around a core of 206.712 x 137.700 um), and metal up to M7.
Every third M7 track across it belongs to the top, and M8 and M9 are left
to the top's power grid. The block takes VDD and VSS from the top's M8
straps through its own M7 straps, which are its supply pins. The function
is given in *dsic: Receive-Chain Digital Self-Interference Canceller*, the
ports and registers in *dsic Interface*, and the floorplan and grid in
*dsic Physical Design*. Positions below are in um from the lower left
corner of the die, which is the origin of the abstract.

Revision 3 is the 1.2 GHz grade of release 2.0's function: the same RTL,
closed at a clk_core period of 833 ps at SS, with the same routed block
also timed at 941 ps for the 1.0625 GHz grade. Sections 1 to 7 and 11 give
the block of revision 3, as the flow built it from commit 96b8e21 in a
clean checkout and as sign-off run SO12 judged it. The outline, pins,
tracks, straps and scan chains are read from that build's final DEF, final
netlist and stage reports, and the timing models are the hand-off views of
run V04, written from the same build. Release 2.0's figures, given for
comparison, are those of sign-off run SO10. The exception endpoints of
section 7.1 are counted on release 1.0's block (run SO06), and the static
drop with the top's straps shifted comes from the drop runs P04 on the
same block. Sections 9 and 10 give what release 1.1 and revision 2 changed
for the top, and section 11 what revision 3 changes against release 2.0.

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
Abstract     dsic.lef                         abstract of the routed block, with
                                              obstructions on M1 to M7 only, its M7
                                              obstruction drawn again in 1,029
                                              rectangles that leave every reserved
                                              track open
Netlist      dsic.v                           routed netlist without the 4,119 taps and
                                              432,729 fillers
Timing       dsic_ss.lib, dsic_tt.lib,        timing model of func mode at each corner,
             dsic_ff.lib                      written with only that corner's Liberty
                                              loaded, from the corner's own extraction and
                                              the mode file without its port drivers
Parasitics   dsic_ss.spef, dsic_tt.spef,      extraction of the routed wires, written with
             dsic_ff.spef                     the timing model of the same corner
Constraints  dsic_func.sdc,                   each mode file with its port drivers, read at
             dsic_func_941.sdc,               SS with the routed parasitics and the clock
             dsic_shift.sdc,                  tree built, and written out flat by the
             dsic_capture.sdc                 timing tool
===========  ===============================  ================================================

The two functional constraint files differ only in the period of
clk_core: dsic_func.sdc gives 833 ps for the 1.2 GHz grade and
dsic_func_941.sdc gives 941 ps for the 1.0625 GHz grade. The top reads the
one of its own grade. The port budgets, the uncertainties and the bound of
833 ps on the crossing paths are the same in both (section 7). The timing
models are written from the 833 ps functional mode.

The memories have abstract views only, so their cells in dsic.gds
(fakeram7_256x32, fakeregfile_32x46 and fakeram_256x128) hold no layout,
and the top's GDS merge must supply it. The timing models leave out the
port drivers, so that the drive of the top's own cells is not counted
twice. The model writer also leaves out path exceptions with ``-to``, so the
models keep the clock-to-output arcs of scan_out, which func mode cuts.
ASAP7 has one set of extraction rules, so the three SPEF files hold the same
64,257 nets and are nearly the same (run V04).

The constraint files give each port budget with the reference register
from which it counts (section 7). They source nothing, so they read in any
timing tool without the sign-off command's procedure for the mean clock
arrival (at_mean_arrival), which the mode files of the block's constraints
folder call.

3 Pins
======

Sections 3 to 5 give the block of revision 3 (208.872 x 139.860 um), with
the figures of SO12's final DEF. The pin edges, their order and the rules
for tracks and straps are those of the released block.

Pins on the west and east edges are on M4 (0.084 x 0.024 um), pins on the
north and south edges on M5 (0.024 x 0.084 um), all at the die edge with
their centres at least 0.192 um apart. Each group is given a stretch of its
edge, within which the pin placer orders the pins, and the abstract gives
each pin exactly. The table gives the stretches and the span of the pin
centres in SO12's final DEF.

=====================================  ====  =====  =====  ==================  ==================
Ports                                  Pins  Edge   Layer  Stretch (um)        Pin centres (um)
=====================================  ====  =====  =====  ==================  ==================
rx_valid, rx_data                      29    west   M4     y = 3.24 to 10.20   y = 4.668 to 10.044
tx_valid, tx_train, tx_data            26    west   M4     y = 10.20 to 16.44  y = 11.580 to 16.380
can_valid, can_data                    29    east   M4     y = 3.24 to 10.20   y = 4.668 to 10.044
clk_reg, rst_reg_n, reg_*              77    north  M5     x = 3.24 to 67.39   x = 4.860 to 67.260
scan_en, scan_mode, scan_in, scan_out  18    north  M5     x = 3.24 to 67.39   x = 3.324 to 52.668
clk_core                               1     south  M5     whole edge          x = 60.156
rst_core_n                             1     south  M5     whole edge          x = 62.460
=====================================  ====  =====  =====  ==================  ==================

The west and east pins lie at the die edge with their centres at x = 0.042
and x = 208.830 um, the north pins at y = 139.818 um and the south pins at
y = 0.042 um. The two north groups share one stretch, so their pins
interleave. The north stretch ends at the west edge of the bank column,
whose position depends on the real-time path alone. The west and east
stretches are counted from the south edge and do not move with the
outline. These 181 signal pins and the two supply pins of section 5.1 are
all the pins of the block.

4 Reserved M7 tracks
====================

M7 is vertical with a pitch of 0.064 um. In revision 3's block its 3,264
tracks lie at x = 0.016 + 0.064 i from the die's west edge (i = 0 to
3,263), and track i belongs to the top when i is a multiple of 3 (x = 0.016
+ 0.192 k, 1,088 tracks). On these tracks the block has no shape of any
kind, supply straps included, over the whole die height. The block owns
the other 2,176. The abstract's M7 obstruction covers only the block's own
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
either side (x = 66.312 to 74.552 um), there is a pair every six tracks.
In revision 3's block one pair of the column falls on a pair of the core
pattern, so each net has 59 straps. The table gives them as SO12's final
DEF holds them.

===================  =======================================================
Quantity             Value
===================  =======================================================
Straps               59 VDD and 59 VSS
Width                0.032 um
Extent               y = 1.071 to 138.789 um
Core pattern         39 pairs, 5.376 um (84 tracks) apart
Core VDD centres     x = 1.232 + 5.376 j, j = 0 to 38, on track 84 j + 19
Core VSS centres     x = 1.296 + 5.376 j, j = 0 to 38, on track 84 j + 20
Column pattern       21 pairs, 0.384 um (6 tracks) apart
Column VDD centres   x = 66.512 + 0.384 m, m = 0 to 20, on track 6 m + 1039
Column VSS centres   x = 66.576 + 0.384 m, m = 0 to 20, on track 6 m + 1040
Pairs in both        one, j = 13 and m = 12 (VDD x = 71.120, VSS x = 71.184)
===================  =======================================================

The M7 stripes of the VDD and VSS special nets in the final DEF lie on
exactly these 118 positions. The column pattern starts at the first whole
group of three tracks inside the widened column, so it moves with the bank
column, and whether it meets the core pattern depends on that position.

Under the M7 straps the block has M6 straps 0.288 um wide on a 5.4 um pitch
for each net, with the VDD centres at y = 1.977 + 5.4 k and the VSS centres
at y = 1.593 + 5.4 k (k = 0 to 25, 26 a net in the final DEF), and every
M7 strap has vias to each M6 strap of its net.

5.2 Top-level M8 straps
-----------------------

The block needs horizontal M8 straps of each net at a pitch of 10.8 um or
less, each crossing every M7 supply strap of its net. The table gives the
recommended straps for revision 3's block.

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
less on both rails at each of the offsets of run P02. Revisions 2 and 3
keep the pitches, the bank column and its straps. At the recommended
positions sign-off run SO12 finds a worst drop of 1.66% on VDD and 1.64%
on VSS, both at a coefficient bank (section 5.3). With the straps moved
north by 1.35, 2.7, 4.05 and 5.4 um, revision 3's block stays at 2.04% or
less (run P04), and release 2.0's stayed at 1.82% or less (run P03).
The top may place the block without regard to its M8 positions, as long as
the pitch is kept.

A 1.6 um strap stays below the width of 1.805 um from which the technology
asks for two cuts in a via to it, and at the recommended positions the
straps of the two nets stand at least 3.4 um apart. A denser grid is
allowed, and a sparser one needs a new analysis.

5.3 Power and static drop
-------------------------

The power of revision 3 on the workload of the testbench (62.1 us with
clk_core at 833 ps, all 250,963 pins annotated), at the typical corner
(0.7 V, 25 C), is given in the table from sign-off run SO12, with release
2.0's figures of run SO10 at 941 ps. The memories are counted with their
Liberty power and, on top of it, the estimates set for the drop analysis
(4 mW for a 256x128 memory, 1.5 mW for the 256x32 and 1 mW for a
coefficient bank, 21.5 mW together). The supply current is the total power
over 0.7 V.

========================  ===================  ===================
Quantity                  Revision 3 (SO12)    Release 2.0 (SO10)
========================  ===================  ===================
clk_core                  833 ps               941 ps
Total power               87.5 mW              79.6 mW
Memories                  60.4 mW              56.1 mW
Sequential                12.8 mW              11.1 mW
Combinational             9.2 mW               7.9 mW
Clock tree                5.1 mW               4.6 mW
Leakage (in the above)    1.4 mW               1.3 mW
Supply current            125 mA               114 mA
Workload energy           5,433 nJ             5,585 nJ
========================  ===================  ===================

The total stays below the 89.9 mW set for revision 3 at 1.2 GHz. The
static drop is given in the table for the recommended M8 positions and
with the straps shifted north by the given offset. The limit is 3% of the supply on each rail.

==============  ================  ================  ===========  ====
M8 offset (um)  VDD               VSS               Block        Run
==============  ================  ================  ===========  ====
0               1.66% (11.6 mV)   1.64% (11.4 mV)   revision 3   SO12
1.35            1.97% (13.8 mV)   1.92% (13.4 mV)   revision 3   P04
2.7             2.04% (14.2 mV)   2.04% (14.3 mV)   revision 3   P04
4.05            1.92% (13.4 mV)   2.00% (14.0 mV)   revision 3   P04
5.4             1.62% (11.4 mV)   1.71% (12.0 mV)   revision 3   P04
0               1.49% (10.5 mV)   1.46% (10.2 mV)   release 2.0  SO10
1.35            1.77% (12.4 mV)   1.71% (12.0 mV)   release 2.0  P03
2.7             1.80% (12.6 mV)   1.82% (12.7 mV)   release 2.0  P03
4.05            1.73% (12.1 mV)   1.78% (12.5 mV)   release 2.0  P03
5.4             1.46% (10.2 mV)   1.53% (10.7 mV)   release 2.0  P03
==============  ================  ================  ===========  ====

In revision 3 the worst drop at the recommended positions is at the
coefficient bank of lane 3 on VDD (70.432, 75.504) and at the bank of lane
2 on VSS (70.432, 104.976), and with the straps moved at the banks of
lanes 2 and 3. In release 2.0 it was at the banks of lanes 0 and 2, and
with the straps moved at the banks of lanes 2 and 3. The drop is
measured from the feed points down, so it does not include the drop of the
top's own grid above M7.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

clk_core (833 ps at the 1.2 GHz grade, 941 ps at the 1.0625 GHz grade) and
clk_reg (4.0 ns) are asynchronous in func mode, and the top needs no phase
relation between them there. In shift and capture the tester drives both
at 10 ns in one phase, and the crossing paths of the register bridge are
timed for hold between them (section 7.1). The test constraints create
both clocks at their pins with the same waveform, so those hold checks
take both edges to reach the pins together, within the hold uncertainty.

Each clock has its own tree in the block. clk_reg's tree starts with seven
LVT buffer stages that bring its insertion to about clk_core's, so that the
crossing paths need few hold buffers in shift and capture (*dsic Physical
Design*, section 9.2). The top must balance clk_reg to this insertion, not
to release 2.0's. The table gives the insertion delay from revision 3's
timing models (run V04), as their minimum and maximum clock tree paths for
a rising edge at zero transition on the pin, the mean arrival at the
registers in the sign-off timing of SO12, and release 2.0's mean arrival
of SO10. The models'
figures grow with the transition at the pin. Sign-off's mean counts from a
BUFx4_ASAP7_75t_R on the pin, which the mode files put on every input,
clock pins included.

========  ======  ==============  ==============  ==============  ==============
Clock     Corner  Model min (ps)  Model max (ps)  SO12 mean (ps)  SO10 mean (ps)
========  ======  ==============  ==============  ==============  ==============
clk_core  SS      159.87          226.10          230.4           225.3
clk_core  TT      120.30          169.82          168.6           164.8
clk_core  FF      97.66           138.24          134.3           131.3
clk_reg   SS      207.99          222.20          233.6           97.4
clk_reg   TT      153.55          165.31          170.3           70.5
clk_reg   FF      121.65          132.23          134.3           55.7
========  ======  ==============  ==============  ==============  ==============

At SS revision 3's mean clk_reg arrival is 3.2 ps later than its mean
clk_core arrival, where release 2.0's was 128.0 ps earlier, and its mean
clk_core arrival is 5.1 ps later than release 2.0's. In SO12 the mean
arrival is the same in func, shift and capture. The registers on port
paths lie within 5.9 ps (clk_core) and 4.3 ps (clk_reg) of the mean at
every corner. At SS the models' minimum lies 66 ps below their maximum for
clk_core and 14 ps for clk_reg, against 40 ps and 9 ps in release 2.0's
models (run V03).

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
chains of revision 3 as traced from the ports in SO12's final netlist. The
inversions count every flop and every inverting cell on the links.

=====  ========  ======  ==========  ==================
Chain  Clock     Flops   Inversions  Bit at scan_out
=====  ========  ======  ==========  ==================
0      clk_core  1,277   1,289       inverted
1      clk_core  1,277   1,279       inverted
2      clk_core  1,277   1,327       inverted
3      clk_core  1,278   1,292       not inverted
4      clk_core  1,277   1,295       inverted
5      clk_core  1,277   1,299       inverted
6      clk_core  1,278   1,368       not inverted
7      clk_reg   84      86          not inverted
=====  ========  ======  ==========  ==================

The eight chains hold all 9,025 flops of revision 3. Once the clock tree is
built, each chain is ordered again by clock leaf within its clock gate
groups, keeping its flops, its length and its last flop (*dsic Physical
Design*, section 8.1). The chain record that the layout writes after
legalization has the same lengths and the same polarity at every scan_out,
but other inverter counts, because the clock tree and routing stages
repair timing after it is written. The project's scan shift check, run on
the final netlist in SO12, shifted a pattern through every chain with
those lengths and polarities and found no wrong bit in 3,255 bits compared.
Sign-off itself compares the netlists only with scan_en at 0.

The table gives the levels of the test inputs in each mode, which the top
must drive.

=========  ==========  ==========  =======  =========
Mode       clk_core    clk_reg     scan_en  scan_mode
=========  ==========  ==========  =======  =========
func       833 ps      4.0 ns      0        0
shift      10 ns       10 ns       1        1
capture    10 ns       10 ns       0        1
=========  ==========  ==========  =======  =========

At the 1.0625 GHz grade clk_core runs at 941 ps in func mode. In
shift and capture scan_mode bypasses the reset synchronizers, so the
tester drives the resets directly (section 6.2).

7 Port timing budgets
=====================

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers, and the block meets its paths in the
rest of the period. They are the same at both grades, so at 833 ps the
block's own share of each path is smaller. Every input is assumed to be
driven by a BUFx4_ASAP7_75t_R and every output to drive 5 fF. The table
gives the budgets of the top.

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

The table gives the share of each functional path that is left to the
block, the period less the budget, at both grades.

======================================  ============  ============  ============
Ports                                   Budget        Block, 833    Block, 941
======================================  ============  ============  ============
tx_valid, tx_train, tx_data             380 ps in     453 ps        561 ps
rx_valid, rx_data                       420 ps in     413 ps        521 ps
can_valid, can_data                     470 ps out    363 ps        471 ps
reg_* ports                             1.8 ns        2.2 ns        2.2 ns
======================================  ============  ============  ============

Every output comes straight from a register. The inputs are registered in
their first stage, but tx_valid and rx_valid also reach register enables
behind that stage through the acceptance logic, so the input shares hold
that logic as well.

In SO12 the block meets every mode at every corner with clk_core at 833
ps. The least setup slack is +20.9 ps (func, SS) and the least hold slack
+9.7 ps (func, shift and capture, FF). SO12 times func mode at 833 ps only,
so the 1.0625 GHz grade was not signed off at 941 ps in that run. Every
functional path of the 941 ps file has the same budget and 108 ps more of
period, except the crossing paths, whose bound stays 833 ps.

7.1 Timing exceptions
---------------------

The block is timed with sixteen exceptions, case analysis included, in the
mode files and the crossings file of its constraints folder. The table gives
each one with its source line, its modes, the endpoints it covers and its
written reason. The exceptions are those of release 1.0 with the crossing
bound cut from 941 to 833 ps, one clk_core period of the faster grade, in
every mode and at both grades. The endpoint counts are those of release
1.0's block and were not counted again for revision 3: the endpoints of a
path exception are those that SO06 reports it to cover at SS, 8,888
excepted endpoints out of 81,131 timed endpoints summed over the three
modes, and for case analysis the table gives the pins that the constant
holds, or the endpoints whose paths it selects, on the final netlist of
SO06.

==========================================  ========  ================  ==========================================
Exception (source line)                     Modes     Endpoints         Reason
==========================================  ========  ================  ==========================================
set_case_analysis 0 scan_en                 func      13,081 held       every scan flop takes its data input
(func.sdc:22)
set_case_analysis 0 scan_mode               func      2,102 selected    the reset synchronizers are not bypassed
(func.sdc:24)
set_case_analysis 1 scan_en                 shift     13,081 held       every scan flop takes its scan input
(shift.sdc:17)
set_case_analysis 1 scan_mode               shift     2,102 selected    scan_mode bypasses the reset
(shift.sdc:19)                                                          synchronizers
set_case_analysis 0 scan_en                 capture   13,081 held       every scan flop takes its data input
(capture.sdc:17)
set_case_analysis 1 scan_mode               capture   2,102 selected    scan_mode bypasses the reset
(capture.sdc:19)                                                        synchronizers
set_max_delay 833 -ignore_clock_latency     all       41 each mode      request level through two-flop
-from clk_reg -to clk_core                                              synchronizers, address and data held
(crossings.tcl:15)                                                      while it is high, no phase relation in
                                                                        functional operation
set_max_delay 833 -ignore_clock_latency     all       33 each mode      acknowledge level and held read data
-from clk_core -to clk_reg                                              back to the bridge, bounded alike
(crossings.tcl:17)
set_false_path -hold -from clk_reg          func      41                no phase relation between the clocks in
-to clk_core (func.sdc:68)                                              functional operation, so no hold
                                                                        relation, request direction
set_false_path -hold -from clk_core         func      33                the same, acknowledge direction
-to clk_reg (func.sdc:69)
set_max_delay 833 -ignore_clock_latency     all       4 func,           asynchronous, enters through the reset
-from rst_core_n (crossings.tcl:26)                   2,102 shift,      synchronizers of the core and of the
                                                      2,102 capture     bridge, so only its delay is bounded.
                                                                        In shift and capture taken past them
                                                                        and held still by the tester
set_false_path -hold -from rst_core_n       all       as above          asynchronous input, no hold relation
(crossings.tcl:28)                                                      to either clock
set_max_delay 833 -ignore_clock_latency     all       2 func,           asynchronous, enters through the
-from rst_reg_n (crossings.tcl:32)                    39 shift,         bridge's own reset synchronizer, so only
                                                      39 capture        its delay is bounded. In shift and
                                                                        capture taken past it and held still
set_false_path -hold -from rst_reg_n        all       as above          asynchronous input, no hold relation to
(crossings.tcl:34)                                                      clk_reg
set_false_path -from scan_in[*]             func      8                 with scan_en at 0 no scan flop takes
(func.sdc:73)                                                           scan_in
set_false_path -to scan_out[*]              func      8                 scan_out carries no data in functional
(func.sdc:75)                                                           operation
==========================================  ========  ================  ==========================================

The scan enable pins held are those of the 13,079 scan flops and of the two
clock gates. The selected endpoints of scan_mode are the data inputs of the
2,100 registers that the resets reach and the enables of the two clock
gates. They take the synchronized resets in func mode and the reset pins
directly in shift and capture, so the reset exceptions cover more endpoints
in the test modes. The eight endpoints of the scan_in exception are the scan
inputs of the first flop of each chain, and those of the scan_out exception
are the eight ports.

In shift and capture the crossing paths keep their bound of 833 ps, well
inside the 10 ns test period, and are also timed for hold, because the
tester drives both clocks in one phase. In SO12 these paths meet hold at
every corner, with clk_reg's insertion brought to about clk_core's
(section 6.1).

8 Limits of the analysis
========================

Some figures above rest on views or checks that are weaker than the rest of
the sign-off. The table lists them with the figures of SO12.

=====================  ==============================================================
Item                   Limit
=====================  ==============================================================
Memory timing          The memories have typical Liberty views only, read at every
                       corner with twice the standard cells' derate (0.90 and 1.10
                       against 0.95 and 1.05). Slack into and out of the memories is
                       an estimate.
Memory power and drop  The memories' power is their Liberty power plus the stated
                       estimates (21.5 of 60.4 mW), so the power, the supply current
                       and the static drop are estimates.
Memory layout          The memories are empty cells in dsic.gds. DRC and LVS took
                       them as black boxes with their LEF pins.
LVS                    ASAP7 has no LVS deck. Sign-off traced the GDS metal and vias
                       to the cells' pins (no open of 64,422 nets, no short) and
                       extracted no device.
DRC                    The deck ran on 59 of the die's 294 windows, with no
                       violation. The 25,286 markers in 12 rules that stock blocks
                       break too were not judged.
Antennas               ASAP7 has no antenna rules, so the router's antenna repair
                       has never had anything to repair and the block's nets were
                       never checked for antennas.
Static drop            Typical corner only, with activity from a run without cell
                       delays (no glitches). Current density was not judged.
1.0625 GHz grade       Sign-off timed func mode at 833 ps only. The 941 ps
                       constraint file was not signed off on revision 3's block.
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

11 Revision 3
=============

Revision 3 is the 1.2 GHz grade of release 2.0's function. Its RTL is
release 2.0's, synthesized for a clk_core period of 833 ps and laid out
again in an outline of its own. This section lists what changes for the top
against release 2.0 (section 10). The layout figures are those of SO12's
final DEF, final netlist and stage reports, the timing and power figures
those of sign-off run SO12, and the timing models those of run V04.

11.1 Clocks
-----------

The block is closed with clk_core at 833 ps (1.2 GHz) at SS, and the same
routed block serves the 1.0625 GHz grade at 941 ps. The hand-off carries
the functional constraints at both periods, dsic_func.sdc at 833 ps and
dsic_func_941.sdc at 941 ps, and the top reads the file of its own grade
(section 2). clk_reg keeps its 4.0 ns period. The crossing paths of the
register bridge are bounded by 833 ps in every mode and at both grades.

clk_reg's tree now starts with seven LVT buffer stages between the clk_reg
pin and its root buffer, added until clk_reg's mean arrival at its
registers matched clk_core's at FF (*dsic Physical Design*, section 9.2).
At SS clk_reg's mean arrival moves from 97.4 to 233.6 ps, 3.2 ps after
clk_core's. The top must balance clk_reg to this insertion, as the timing
models give it (section 6.1), and in shift and capture it must still
deliver both clocks to the pins in one phase. The table compares the
figures.

=============================  ==================  ==================
Figure                         Release 2.0 (SO10)  Revision 3 (SO12)
=============================  ==================  ==================
clk_core period, func          941 ps              833 ps
clk_core mean arrival, SS      225.3 ps            230.4 ps
clk_reg mean arrival, SS       97.4 ps             233.6 ps
clk_core mean arrival, FF      131.3 ps            134.3 ps
clk_reg mean arrival, FF       55.7 ps             134.3 ps
Setup slack, func, SS          +21.4 ps            +20.9 ps
Hold slack, shift/capture, FF  +9.9 ps             +9.7 ps
Hold slack, func, FF           +9.9 ps             +9.7 ps
=============================  ==================  ==================

11.2 Port timing
----------------

Every port keeps its function, its budget and the register from which the
budget counts. The budgets stay in picoseconds, so at 833 ps the block's
own share of each functional path is 453 ps for tx_*, 413 ps for rx_* and
363 ps for can_*, against 561, 521 and 471 ps at 941 ps (section 7). The
register port's budgets are unchanged, but they count from clk_reg's mean
arrival, which moves (section 11.1), so the top must time its paths to the
register port with revision 3's arrivals, as the timing models of run V04
give them. In SO12 every port path meets its budget at every corner with
clk_core at 833 ps, and the registers on port paths lie within 5.9 ps of
the mean arrival of clk_core and 4.3 ps of clk_reg's, against 41.6 ps.

11.3 Power and supply current
-----------------------------

Revision 3 draws 87.5 mW on the workload of the testbench at the typical
corner in SO12, with clk_core at 833 ps, against release 2.0's 79.6 mW at
941 ps (SO10) and the 89.9 mW set for revision 3. The workload runs in
62.1 us instead of 70.1 us, so its energy falls from 5,585 to 5,433 nJ. The
supply current rises to 125 mA. The static drop at the recommended M8
positions stays within the 3% limit on both rails. The table compares the
figures.

========================  ======================  ======================
Figure                    Release 2.0 (SO10)      Revision 3 (SO12)
========================  ======================  ======================
clk_core on the workload  941 ps                  833 ps
Power, workload at TT     79.6 mW                 87.5 mW
Supply current            114 mA                  125 mA
Static drop, VDD and VSS  1.49%, 1.46%            1.66%, 1.64%
Worst drop at             banks of lanes 0 and 2  banks of lanes 3 and 2
========================  ======================  ======================

11.4 Outline
------------

The block keeps its nine memories, their types and orientations, its metal
up to M7 and its origin at the lower left corner of the die. The outline
follows the netlist synthesized for 833 ps, which is larger, so the die
grows by 1.134 um east-west and by 0.540 um north-south. The table
compares the outline.

==============================  ========================  ========================
Figure                          Release 2.0               Revision 3
==============================  ========================  ========================
Die                             207.738 x 139.320 um      208.872 x 139.860 um
Die area                        28,942 um2                29,213 um2
Core                            205.578 x 137.160 um      206.712 x 137.700 um
Standard cells                  58,353                    58,102
==============================  ========================  ========================

11.5 Pins
---------

Every port keeps its edge, its layer and its place in the order along the
edge, and the pins keep their size and least spacing. The west pins do not
move. The east pins follow the die width (x = 208.830 um) and the north
pins the die height (y = 139.818 um). The north stretch ends at the west
edge of the bank column, which stands 0.432 um further east than in
release 2.0, and the pin placer has moved clk_core and rst_core_n along the
south edge. The table compares the stretches and the span of the pin
centres in the final DEFs of SO10 and SO12.

=====================================  ====================  ====================  ====================  ====================
Ports                                  Stretch, 2.0 (um)     Centres, 2.0 (um)     Stretch, rev. 3 (um)  Centres, rev. 3 (um)
=====================================  ====================  ====================  ====================  ====================
rx_valid, rx_data                      y = 3.24 to 10.20     y = 4.668 to 10.044   y = 3.24 to 10.20     y = 4.668 to 10.044
tx_valid, tx_train, tx_data            y = 10.20 to 16.44    y = 11.580 to 16.380  y = 10.20 to 16.44    y = 11.580 to 16.380
can_valid, can_data                    y = 3.24 to 10.20     y = 4.668 to 10.044   y = 3.24 to 10.20     y = 4.668 to 10.044
clk_reg, rst_reg_n, reg_*              x = 3.24 to 66.96     x = 4.860 to 66.876   x = 3.24 to 67.39     x = 4.860 to 67.260
scan_en, scan_mode, scan_in, scan_out  x = 3.24 to 66.96     x = 3.324 to 52.284   x = 3.24 to 67.39     x = 3.324 to 52.668
clk_core                               south edge            x = 60.732            south edge            x = 60.156
rst_core_n                             south edge            x = 62.268            south edge            x = 62.460
=====================================  ====================  ====================  ====================  ====================

The top should read every pin from the abstract of revision 3's hand-off
views, which gives each pin exactly.

11.6 Reserved M7 tracks and supply straps
-----------------------------------------

The track rule of section 4 and the strap rules of section 5 are those of
release 2.0. With the wider die the block spans 3,264 M7 tracks, of which
1,088 are the top's, against 3,246 and 1,082. The bank column's M7 pairs
move east with the column. The table compares the straps.

=========================  =======================  =======================
Figure                     Release 2.0              Revision 3
=========================  =======================  =======================
M7 supply straps           59 VDD and 59 VSS        59 VDD and 59 VSS
M7 extent                  y = 1.071 to 138.249 um  y = 1.071 to 138.789 um
Core pattern               39 pairs, VDD at         39 pairs, VDD at
                           x = 1.232 + 5.376 j      x = 1.232 + 5.376 j
Bank column with keep-out  x = 65.880 to 74.120 um  x = 66.312 to 74.552 um
Column pattern             21 pairs, VDD at         21 pairs, VDD at
                           x = 66.128 + 0.384 m     x = 66.512 + 0.384 m
Pair in both patterns      j = 13, m = 13           j = 13, m = 12
M6 straps                  26 a net                 26 a net
Recommended M8 straps      13 a net                 13 a net
Feed points                767 a net                767 a net
=========================  =======================  =======================

The M6 and recommended M8 centres keep their formulas (section 5.2). The
feed points of ``signoff/dsic.toml`` were written again for revision 3's
outline and lie on exactly the M7 straps of SO12's final DEF.

11.7 Scan chains
----------------

The chains are stitched again from revision 3's placement and then ordered
by clock leaf once the clock tree is built, so their flops, first and last
flops and inversion counts change. Their lengths and the polarity at every
scan_out are those of release 2.0, and the ports, clocks and test levels of
section 6.3 stay. The table compares the chains as traced from the ports
in the final netlists of SO10 and SO12.

=====  ========  ======  ==================  ==================  ==================
Chain  Clock     Flops   Inversions, 2.0     Inversions, rev. 3  Bit at scan_out
=====  ========  ======  ==================  ==================  ==================
0      clk_core  1,277   1,301               1,289               inverted, as in 2.0
1      clk_core  1,277   1,287               1,279               inverted, as in 2.0
2      clk_core  1,277   1,333               1,327               inverted, as in 2.0
3      clk_core  1,278   1,334               1,292               not inverted, as in 2.0
4      clk_core  1,277   1,307               1,295               inverted, as in 2.0
5      clk_core  1,277   1,337               1,299               inverted, as in 2.0
6      clk_core  1,278   1,362               1,368               not inverted, as in 2.0
7      clk_reg   84      94                  86                  not inverted, as in 2.0
=====  ========  ======  ==================  ==================  ==================

A tester program of release 2.0 keeps its chain lengths and the expected
polarity at each scan_out, but the flop order within each chain is new and
must be traced from revision 3's hand-off netlist.

12 Revision 4
=============

Revision 4 is release 3.0's function at 833 ps with its clocks gated by use
and with spare cells for metal-only changes (*dsic Specification*, section
14). Ports, registers, modes, budgets and the clock periods are those of
release 3.0. This section lists what changes for the top against release
3.0 (section 11). The layout figures are those of SO14's final DEF and
netlist, the timing and power figures those of sign-off run SO14, and the
timing models those of run V05.

12.1 Clock gates
----------------

Every memory clock pin now has a clock gate of its own, enabled on exactly
the edges that access the memory, and 40 register groups load through
gates enabled by their load enable or the core reset. All 55 gates are
inside the block, their test enables are driven by scan_en, and every gate
enable is timed by sign-off as a gating check at SS and FF in every mode.
Nothing changes at the ports: the top drives clk_core and clk_reg as
before, and in shift mode scan_en opens every gate. The table compares the
clocks.

=============================  ==================  ==================
Figure                         Release 3.0 (SO12)  Revision 4 (SO14)
=============================  ==================  ==================
Clock gates                    2                   55
clk_core mean arrival, SS      230.4 ps            232.4 ps
clk_reg mean arrival, SS       233.6 ps            232.8 ps
clk_core mean arrival, FF      134.3 ps            135.9 ps
clk_reg mean arrival, FF       134.3 ps            131.7 ps
Port registers from the mean   6.4 ps              9.5 ps (limit 41.6)
Clock-pin slew at TT           26.6 ps             31.2 ps
Setup slack, func, SS          +20.9 ps            +19.9 ps
Hold slack, every mode, FF     +9.7 ps             +9.2 ps
=============================  ==================  ==================

The top balances clk_core and clk_reg to the insertion that the timing
models of run V05 give, as for release 3.0 (section 6.1).

12.2 Power and supply current
-----------------------------

Revision 4 draws 58.7 mW on the workload of the testbench at the typical
corner in SO14, with clk_core at 833 ps, against release 3.0's 87.5 mW.
The workload's energy falls from 5,433 to 3,641 nJ. The memories' stated
21.5 mW is added unscaled by sign-off, and the leakage of 1.35 mW is
unchanged. Gating makes the current depend on what the block does, so the
table gives it by mode of operation. Only the workload is a run; the other
rows are derived from its figures and from release 3.0's.

==================================  ===========  =============  ======================
Mode of operation                   Power        Current        Source
==================================  ===========  =============  ======================
Workload of the testbench           58.7 mW      84 mA          run SO14
(training two thirds of the time)
Continuous tracking, LMS on         about 55 mW  about 79 mA    derived, specification
                                                                section 14.6
Every gate open (release 3.0's      at most      at most        release 3.0's workload
clocking)                           about 88 mW  about 126 mA   (SO12) and the gates
==================================  ===========  =============  ======================

The current changes in steps. A core reset opens the five memory gates of
the zero fill at once for the reset and 256 cycles after it, about 16 mW
(23 mA) more than a quiet block. An LMS update runs one bank's write clock
on S = 10 consecutive cycles of each 40, 3.2 mW (4.6 mA) in a square wave
of 30 MHz at 1.2 GHz, and the four blocks of a four-stream chip run in
step. The static drop is judged at the workload's power: 0.96% on VDD and
0.93% on VSS at the recommended M8 positions (SO14), and at most 1.17%
with the straps moved north by 1.35 to 5.4 um (run P05). With every
gate open the block clocks as release 3.0 did, whose drop was 1.66% at the
recommended positions and at most 2.04% with the straps moved (run P04),
so the static drop of any mode stays below the 3% limit. The top's own
decoupling must take the steps above; their dynamic drop was not analysed.

12.3 Outline
------------

The block keeps its nine memories, their types and orientations, its metal
up to M7 and its origin at the lower left corner of the die. The outline
follows revision 4's netlist, which is smaller, with the spare cells
counted, so the die shrinks by 2.700 um east-west and by 1.620 um
north-south. The table compares the outline.

==============================  ========================  ========================
Figure                          Release 3.0               Revision 4
==============================  ========================  ========================
Die                             208.872 x 139.860 um      206.172 x 138.240 um
Die area                        29,213 um2                28,501 um2
Core                            206.712 x 137.700 um      204.012 x 136.080 um
Standard cells                  58,102                    55,100
==============================  ========================  ========================

12.4 Pins, M7 tracks and straps
-------------------------------

Every port keeps its edge, its layer and its place in the order along the
edge. The west pins do not move. The east pins follow the die width (x =
206.130 um) and the north pins the die height (y = 138.198 um). The north
stretch ends at the west edge of the bank column, which stands 0.972 um
further west than in release 3.0, so the register port's pins end at x =
66.300 um (67.260 um) and the scan pins at 51.708 um (52.668 um); the pin
placer has moved clk_core to x = 61.308 um and rst_core_n to 61.884 um
along the south edge. The top should read every pin from the abstract of
revision 4's hand-off views.

The track rule of section 4 and the strap rules of section 5 stay. The
block spans 3,221 M7 tracks, of which 1,074 are the top's. The table
compares the straps.

=========================  =======================  =======================
Figure                     Release 3.0              Revision 4
=========================  =======================  =======================
M7 supply straps           59 VDD and 59 VSS        59 VDD and 59 VSS
M7 extent                  y = 1.071 to 138.789 um  y = 1.071 to 137.169 um
Core pattern               39 pairs, VDD at         38 pairs, VDD at
                           x = 1.232 + 5.376 j      x = 1.232 + 5.376 j
Column pattern             21 pairs, VDD at         21 pairs, VDD at
                           x = 66.512 + 0.384 m     x = 65.552 + 0.384 m
Recommended M8 straps      13 a net                 13 a net
Feed points                767 a net                767 a net
=========================  =======================  =======================

The recommended M8 centres keep their formulas (section 5.2), and the feed
points of ``signoff/dsic.toml`` were written again for revision 4's
outline. The abstract's M7 obstruction now also blocks a block track above
and below the supply strap that covers it, where the block routes past the
strap's end (run V05).

12.5 Spare cells and metal-only changes
---------------------------------------

The block carries 42 clusters of spare cells, each with a two-input NAND
and NOR, two inverters, a buffer, an AO21, an AO22, an OA21, an OA22, an
exclusive-OR and a scan flop (SDFHx1), all with their inputs tied low by
the cluster's TIELO cell and their outputs open. An AO22 and an inverter
stand in for a multiplexer. Every point of the core outside the memories
lies within 27.64 um (wire distance) of a spare of each kind. The names
begin with ``spare_``, and ``make check-spares`` writes the list of every
spare with its kind, cell and place (build/dsic/checks/spares.tsv), which
goes with the hand-off.

A metal-only change keeps every layer up to V0, the cells and their
places, frozen and changes wires and vias from M1 to M7 only. The reserved
M7 tracks stay the top's, and the supply straps and the block's pins stay
where they are, so the abstract and the top's M8 grid do not change. A
change that uses a spare cuts its inputs from the tie net and wires them,
and renames the instance so that the spare list no longer counts it. A
spare flop has no scan connection: a change that uses one stitches it
into the chain of its clock leaf in metal, between two neighbouring flops
of that chain, and gives the tester the new chain length. Its clock pin is
wired to the nearest leaf net of its clock, and the change is then timed
and checked for hold like any other.

12.6 Timing models
------------------

The views of run V05 differ from sign-off at the ports by more than in
release 3.0. The models carry the 5% derates on their input constraints
but not on their clock-to-output arcs, so a top that times the block by its
models must apply its own late derate to the can_* outputs' arcs, or keep
37 ps of margin on them at SS. The input hold constraints of tx_* and rx_*
read up to 41 ps more optimistic than sign-off at SS with sign-off's mean
clock arrival as the reference (42 ps for release 3.0's views); its cause
was not separated, so the top must keep 45 ps of hold margin at those
inputs at SS, and 37 ps at FF, over what the models give. The project's
Liberty check fails on this at 44.9 ps against its tolerance of 41.65 ps.

12.7 Scan chains
----------------

The chains are stitched again from revision 4's placement and ordered by
clock leaf once the tree is built. Their lengths and the polarity at every
scan_out are those of release 3.0, and the ports, clocks and test levels
of section 6.3 stay. The 42 spare flops are on no chain. The flop order
within each chain is new and must be traced from revision 4's hand-off
netlist.

13 Release 4.1
==============

Release 4.1 is revision 4 with three faults mended that showed at the
ports, laid out anew by the same flow, floorplan and constraints. The
layout figures are those of sign-off run SO16's final DEF and netlist, and
the timing models those of run V06. Outline, supply pins, M7 track rule,
straps, clock periods, modes and budgets are those of release 4.0
(section 12).

13.1 Behaviour at the ports
---------------------------

The three changes are seen only in the cases below. Everything else at the
ports is release 4.0's, cycle for cycle, on the locked testbench.

==================================  ================================================
Case                                Release 4.1
==================================  ================================================
A mark of an abandoned retrain      Ignored. Only the mark read by estimate e0 =
left in the delay memory            m0 + D starts the capture, so the retrain commits
                                    at ec of its own m0 (*dsic Specification*,
                                    section 4.1)
STATUS or RETRAIN read in the       BUSY still reads 1. BUSY, ARMED and FAIL_CAUSE
cycle after the commit or failure   change at the edge that sets DONE or FAIL, one
edge                                clk_core cycle after they change inside the
                                    retrain controller (*dsic Interface*, section
                                    3.1). At a retrain start they too reach STATUS
                                    one cycle later than in release 4.0
ENABLE set again within about 30    The LMS update pipeline is cleared with the tap
cycles of a disable at T = 33 to    line, so its alignment assertion holds; the data
36                                  were the same before
==================================  ================================================

A driver that polls STATUS until BUSY is 0 finds DONE or FAIL set in that
same word, unless it abandoned the retrain by clearing CTRL.ENABLE.

13.2 Pins and scan chains
-------------------------

Every port keeps its edge, its layer and its stretch along the edge
(section 12.4), but the pin placer orders the pins within each stretch
from the netlist, so 106 of the 181 signal pins lie elsewhere along their
stretch than in release 4.0: 86 on the north edge (register port and scan),
11 on the west edge (rx_data), 7 on the east edge (can_data), and clk_core
and rst_core_n on the south edge, whose centres are now at x = 60.540 um
and 62.652 um. The positions were compared with the pin stage of release
4.0 rebuilt from commit 2252600. The top must read every pin from release
4.1's abstract.

The chains are stitched again from release 4.1's placement. The register
file's four new flops join the clk_core chains, so four chains grow by one
flop and their polarity at scan_out changes. The table gives the chains as
the scan check traced them in SO16's final netlist.

=====  ========  ======  ===========  ==================
Chain  Clock     Flops   Inversions   Bit at scan_out
=====  ========  ======  ===========  ==================
0      clk_core  1,277   1,291        inverted
1      clk_core  1,278   1,306        not inverted
2      clk_core  1,278   1,298        not inverted
3      clk_core  1,278   1,336        not inverted
4      clk_core  1,278   1,320        not inverted
5      clk_core  1,278   1,314        not inverted
6      clk_core  1,278   1,366        not inverted
7      clk_reg   84      86           not inverted
=====  ========  ======  ===========  ==================

A tester program of release 4.0 must take the new lengths and polarities,
and the flop order from release 4.1's hand-off netlist.

13.3 Clocks and timing models
-----------------------------

The clock trees are built anew. The table gives sign-off's mean arrival
at the registers, to which the top balances clk_core and clk_reg.

=============================  ==================  ==================
Figure                         Release 4.0 (SO14)  Release 4.1 (SO16)
=============================  ==================  ==================
clk_core mean arrival, SS      232.4 ps            233.6 ps
clk_reg mean arrival, SS       232.8 ps            239.8 ps
clk_core mean arrival, FF      135.9 ps            135.6 ps
clk_reg mean arrival, FF       131.7 ps            135.1 ps
Port registers from the mean   9.5 ps              8.6 ps (clk_core 6.4 ps,
                                                   limit 41.6)
Clock skew                     37.8 ps             50.4 ps
Setup slack, func, SS          +19.9 ps            +21.7 ps
Hold slack, every mode, FF     +9.2 ps             +10.0 ps
=============================  ==================  ==================

The views of run V06 differ from sign-off at the ports by up to 56.3 ps
(rx_data hold at SS), against 44.9 ps in V05, with the Liberty's longest
clock tree path as the reference, which lies 14.5 ps after sign-off's mean
at SS and at FF. A top that times the block by its models must keep, over
what they give, 57 ps of hold margin at the tx_* and rx_* inputs at SS and
35 ps at FF, and apply its own late derate to the can_* outputs' arcs or
keep 51 ps of margin on them at SS and 31 ps at FF. The project's Liberty
check fails on this at 56.3 ps against its tolerance of 41.65 ps.
