.. ===========================================================================
.. physical.rst    Floorplan, power grid, clock tree and scan of dsic
.. ===========================================================================

====================
dsic Physical Design
====================

1 Floorplan
===========

The block is one flat ASAP7 level with a rectangular core 3:2 wide east-west.
The real-time path holds the western part of the core, and the training
path the eastern part under four large memories that stand against the
north edge. A strip along the south edge is kept free of memories. The layout scripts in ``flow/``
find every object by its instance or port name and derive each position from
the netlist and the outline, so the figures below follow the netlist that
is placed.

Revision 4 (run SO14, commit 125a9e4) gates its clocks by use and carries
spare cells. It keeps every rule of this document; its outline, its spare
cells and its memory clock gates are given in sections 1.1, 7.1 and 9.4,
and the other figures below remain those of revision 3 where they are not
marked as revision 4's. Release 4.1 (run SO16, commit 739f498) is laid out
by the same scripts from its own netlist in the same outline. Its clock
figures are given in section 9.4, and every spare kind lies within
28.18 um, where sections 1.1 and 7.1 give SO14's figures.

Revision 3 is release 2.0's RTL synthesized for a clk_core period of 833
ps. Its netlist has 53,761 synthesized cells against release 2.0's 52,895,
so its outline is slightly larger. The figures in this document are those
of revision 3's layout in run SO12, the run of record built from commit
96b8e21 in a clean checkout, read from its final DEF and netlist and from
the logs and reports of its layout stages. Release 2.0's figures are those
of run SO10 (commit 7302038) and are given where a comparison helps. Before
release 2.0's netlist existed, the floorplan was laid out with the release
1.1 netlist at a planned outline of 207.522 x 139.050 um (run FP01).
Comparisons of floorplan variants below come from that run and are marked
as such.

1.1 Core size
-------------

The core is sized so that the standard-cell area after the scan flop swap,
the spare cells of section 7.1 and the macro area together are 52% of it.
Each flop counts with the area of its scan twin, because the swap comes
after the floorplan, and the spares count with the area that the floorplan
sets aside for them, because they are placed after global placement. The width follows
from the area and the 3:2 ratio and is rounded to whole sites (0.054 um),
and the height is the unrounded width over 1.5, rounded to whole rows
(0.27 um). The die adds 1.08 um on each side, which is four rows and
twenty sites, so that the rows start on the platform's M2 track pattern and
the pins sit outside the core.

The floorplan stage applies this rule to the netlist that it reads. An
outline given as sites by rows, in the make variable ``CORE_OUTLINE`` or in
``core_outline`` in ``flow/settings.tcl``, replaces the rule's, and the
stage still reports the rule's core. Each revision's outline is set by
the rule from its own netlist and written into ``core_outline``, so that
later netlists of the revision keep it: revision 4's is 3778x504, revision
3's was 3828x510. The spare cells of section 7.1 are placed after global
placement, so the floorplan stage counts their area from the number of
clusters that it derives from the netlist. The table gives the derivation
for revision 4's netlist (SO14) and revision 3's (SO12), which had no
spares.

====================================  ===============================  ====================  ====================
Quantity                              Rule                             Revision 4 (SO14)     Revision 3 (SO12)
====================================  ===============================  ====================  ====================
Synthesized cells                                                      49,668                53,761
Flops                                                                  9,025                 9,025
Standard cells after the scan swap    sum of LEF areas                 7,991.4 um2           8,435.7 um2
Spare cells                           42 clusters of 1.385 um2         58.2 um2              none
Macros (nine)                         sum of LEF areas                 6,377.6 um2           6,377.6 um2
Core area A                           (cells + spares + macros)/0.52   27,744.6 um2          28,487.1 um2
Core width                            sqrt(1.5 A), whole sites         204.012 um            206.712 um
Core height                           width / 1.5, whole rows          136.080 um            137.700 um
Sites and rows                                                         3,778 x 504           3,828 x 510
Die                                   core + 1.08 um a side            206.172 x 138.240 um  208.872 x 139.860 um
Die area                                                               28,501 um2            29,213 um2
====================================  ===============================  ====================  ====================

The unrounded width of revision 4 is 204.002 um (3,777.8 sites) and the
unrounded height 136.001 um (503.7 rows). The die stays below the 29,500
um2 set for revision 4 (release 3.0's die and 1% for the spares), and the
floorplan stage of SO14 reports a starting utilization of 51.97%.

1.2 Regions
-----------

The core is divided by the data flow. The table lists the regions with
their extent in revision 3's layout in SO12 (coordinates in um, origin at
the die's lower left corner).

====================  ==================  ==================  ==========================================
Region                x                   y                   Holds
====================  ==================  ==================  ==========================================
South strip           1.08 to 207.79      1.08 to 5.40        no macro, cells as the placer puts them
West part             1.08 to 73.48       6.48 to 138.78      delay memory, basis generator, tap line,
                                                              four lanes, LMS, register file
Lane bands            19.39 to 73.47      6.48 to 127.44      slice columns and the four
                                                              coefficient banks
North zone            1.08 to 73.48       130.14 to 138.78    register bridge, north pins
West channel          73.48 to 86.13      54.77 to 138.78     window capture
Middle channel        119.57 to 165.73    54.77 to 138.78     Gram engine and solver
East channel          199.17 to 207.79    54.77 to 138.78     Gram memory 2 read register
Under the memories    73.48 to 207.79     5.40 to 54.77       rest of the training path
====================  ==================  ==================  ==========================================

The south strip keeps the banks and the delay memory off the south edge.
Its height is the area of the receive path at the placement density spread
over the core width, rounded up to 2.16 um, with 4.32 um as its least
height. Here 480 um2 / (206.7 um x 0.6) gives 3.9 um, which rounds up to
4.32 um. The receive path itself is placed freely and lies among the
lanes, beside the lane sum that feeds it. Fenced into the strip (all of it
but the lane sum), it left the global route with 13 tracks of overflow
instead of 3 and 1.9% of the die above capacity instead of 1.2% in run
FP01, because the cancelled pins stay on the east edge and the sample and
error words that the receive path sends back to the window capture and the
LMS grew longer. The north zone is 8.64 um, enough for the register bridge
and the 95 north pins above it.

The west part ends with the bank column, and its width is the larger of
two figures. By area it must hold the real-time units other than the
receive path at the placement density, with the delay memory and the
banks, over the height from the foot of the bank column to the north edge,
which takes 66.21 um. By geometry it must hold, side by side, a zone for
the delay memory and the basis generator, the register columns of one
band (46.93 um, section 6), the keep-outs on either side of them (2 x 1.08
um) and the bank (6.08 um). The zone takes the basis generator's 1,040 um2
at the placement density plus the delay memory's 351 um2 over the four
bands (120.96 um), which is 17.23 um, so the geometry takes 72.40 um and
governs. The delay memory and the basis generator share the zone because
the memory covers only a third of its height. Both figures depend on the
real-time path alone. Synthesized for 833 ps, the basis generator is
larger than release 2.0's (1,040 against 1,011 um2) and the register
columns are 0.06 um wider, so the west part is 0.45 um wider than release
2.0's 71.95 um. The bank column moves east with it by 0.432 um, on the
0.048 um grid of the memory origins, and with the column the north pin
stretch and the bank's M7 straps.

2 Memories
==========

The pins of all three memory types lie on the west edge of their LEF views,
on M4. Every memory is therefore placed R0, pins facing west, or MY, pins
facing east, never rotated, with its pins towards the logic that uses them.
Origins lie on the M4 track grid (0.048 um), and the banks' origins also on
rows, on a 2.16 um grid. The table lists the placement in SO12's final
DEF.

=========================================  ==================  ======  =================  =========
Instance                                   Macro               Orient  Origin (um)        Pins face
=========================================  ==================  ======  =================  =========
u_ref_align.u_delay_ram.u_macro            fakeram7_256x32     MY      1.080, 17.520      east
u_lane[0].u_coef_bank.u_macro              fakeregfile_32x46   R0      67.392, 6.480      west
u_lane[1].u_coef_bank.u_macro              fakeregfile_32x46   R0      67.392, 36.720     west
u_lane[3].u_coef_bank.u_macro              fakeregfile_32x46   R0      67.392, 66.960     west
u_lane[2].u_coef_bank.u_macro              fakeregfile_32x46   R0      67.392, 97.200     west
u_train_capture.u_capture_ram.u_macro      fakeram_256x128     R0      86.130, 54.768     west
u_gram_engine.u_gram_ram[0].u_macro        fakeram_256x128     MY      102.850, 54.768    east
u_gram_engine.u_gram_ram[1].u_macro        fakeram_256x128     R0      165.726, 54.768    west
u_gram_engine.u_gram_ram[2].u_macro        fakeram_256x128     MY      182.446, 54.768    east
=========================================  ==================  ======  =================  =========

The delay memory stands at the west edge with its pins east towards the
basis generator, as low as the received and transmit pins of the west edge
allow (their stretches end at 16.44 um), which puts it level with the two
lowest bands. The heads of the three tap lines are all in the band of
lane 0.

The four coefficient banks stand in a column at the east end of the west
part, pins west towards their lanes. The column runs from the south strip
towards the north zone, so the bank pitch is the quarter of that height
rounded down to 2.16 um: (138.78 - 8.64 - 6.48) / 4 = 30.92 um gives
30.24 um. Each lane's band is the bank pitch tall and level with its bank,
so the four bands end at 127.44 um, 2.70 um below the north zone. Tap word
k is read by lane k mod 4 and shifts each sample into the band of lane (k +
1) mod 4. With the lanes in the order 0, 1, 3, 2 from the south every shift
crosses at most two bands and every band boundary is crossed by exactly
two shifts, the least that a cycle of four bands allows.

The four 256x128 memories stand flush with the north edge (within one M4
track) in two back-to-back pairs, each an R0 memory beside an MY memory,
pins outward. The capture memory faces the west channel, where the window
capture writes it from the real-time path. Gram memories 0 and 1 face the
middle channel, which holds the Gram engine and the solver. Gram memory 2
faces the east channel, which holds its read register. Only two memories
can face one channel, and of the four only the capture memory has logic of
its own beside the Gram engine, so this order keeps two of the three Gram
memories and the engine together. The west pair starts in the eastern two
thirds of the core. Each channel is given at least 8.64 um, and the west
and middle channels share the rest in proportion to the area of the units
they hold (227 and 2,929 um2 in revision 3's netlist, against 230 and
2,832 um2 in release 2.0's). In SO12 the west channel is 11.55 um wide, as
the macro stage reports it, and the middle channel 46.16 um between the
memories, against 11.62 and 45.40 um in release 2.0. The east pair is
rounded to the nearest site, which leaves the east channel 8.626 um wide.

The memories are 84 um tall, so 49.37 um of the core height remains under
them, above the south strip, against 48.84 um in release 2.0. Their
read-data pins lie on the lowest 36.6 um of the pin edge, next to the logic
under them.

The three Gram memories share their address and write data, which are
driven from the middle channel, so the inputs of Gram memory 2 and its
registered read data cross the east pair (33.4 um) on M6, the one
horizontal layer above the memories' obstructions (M1 to M4). In run FP01
M6 over the east pair was 66% used at global route, against 48% over the
west pair.

The read register of each memory's wrapper is fenced into a strip 2.16 um
wide along the memory's pin edge, just beyond its keep-out, during global
placement. Without it the placer pulled the 128 read registers of Gram
memory 2 across the memory towards the logic they drive, which left the
east channel nearly empty and the memory's pins facing away from its logic.
In SO12 the strips start at x = 82.89, 120.65, 162.49 and 200.25 um
(capture memory and Gram memories 0, 1 and 2), as the placement stage
reports them.

Rows are cut 1.08 um around every memory (four rows, twenty sites). The
keep-out leaves the M4 pins room for their M5 escapes and keeps the hold
buffers of the memory inputs close to the pins.

3 Pins
======

Pins on the west and east edges are on M4, pins on the north and south
edges on M5, at least 0.192 um apart. A group of n pins is given a stretch of
1.25 x n x 0.192 um of its edge, and the pin placer orders the pins within
it. The edges and the order along them are those of release 1.1. The table
gives the stretches of revision 3's layout in SO12.

==================================  =====  ===================  =======================================
Ports                               Edge   Stretch (um)         Reason
==================================  =====  ===================  =======================================
rx_valid, rx_data (29)              west   3.24 to 10.20        receive path in the south strip
tx_valid, tx_data, tx_train (26)    west   10.20 to 16.44       reference alignment, below the memory
can_valid, can_data (29)            east   3.24 to 10.20        end of the south strip
reg_* (75), clk_reg, rst_reg_n      north  3.24 to 67.39        register bridge in the north zone
scan_en, scan_mode, scan_in,        north  3.24 to 67.39        beside the register port
scan_out (18)
clk_core, rst_core_n                south  whole edge           placed by the pin placer (x 60.2, 62.5)
==================================  =====  ===================  =======================================

The north stretch ends at the west edge of the bank column, so it follows
the width of the west part and not the outline.

4 Routing layers and the reserved M7 tracks
===========================================

Signals are routed on M2 to M7, clocks on M4 to M7. The top owns every third
M7 track across the block for the sample buses of the other receive chains.
M7 is vertical with a 0.064 um pitch, its tracks at x = 0.016 + 0.064 i from
the die's west edge, as many as fit with half a wire width to spare at the
east edge. The tracks with i = 0 mod 3 are the top's, at x = 0.016 + 0.192 k,
so the block's origin must lie on a multiple of 0.064 um at the top. The
table gives the counts in revision 3's layout, which the track stage of
SO12 reports and its final DEF holds (3,264 M7 tracks from x = 0.016 um).

=========================================  ==============================  ========
Quantity                                   Rule                            Value
=========================================  ==============================  ========
M7 tracks across the die                   (208.872 - 0.032) / 0.064 + 1   3,264
Reserved for the top                       i = 0 mod 3                     1,088
Owned by the block                                                         2,176
Block supply straps                        two tracks a pair, 59 pairs     118
Block tracks left for signals                                              2,058
=========================================  ==============================  ========

Each reserved track carries an obstruction of one wire width (0.032 um) over
the whole die height, so that neither the router nor the grid puts a shape
on it. A wire on the neighbouring block track then keeps the minimum spacing
of 0.032 um from it. Between two reserved tracks only minimum-width wires
fit: the free space is 0.160 um, and a wider M7 wire needs 0.072 um of
spacing on both sides.

5 Power grid
============

VDD and VSS are carried by M1 and M2 rails, M5 and M6 straps, M5 straps over
the memories, and M7 straps that are the block's supply pins. The top's M8
straps feed the M7 straps where they cross. The table lists the layers. The
pitches are those of release 1.1, and the counts follow from the outline.

=====  ==========  ===========  ==========  ====================================
Layer  Width (um)  Spacing      Pitch (um)  Use
=====  ==========  ===========  ==========  ====================================
M1     0.018       rails        0.54        standard-cell rails
M2     0.018       rails        0.54        rails, joined to M5 by via stacks
M5     0.12        0.072        5.4         straps over the core
M5     0.12        0.072        2.16        straps over the memories, on their
                                            M4 supply pins
M6     0.288       0.096        5.4         straps over core and memories
M7     0.032       0.032        5.376       block supply pins, VDD and VSS pairs
M7     0.032       0.032        0.384       added pins over the bank column
=====  ==========  ===========  ==========  ====================================

Of each group of three M7 tracks the first is the top's, so the VDD strap
takes the second track and the VSS strap the third, both at the minimum
width. A pair repeats every 28 groups (84 tracks, 5.376 um), the whole
number of groups nearest the 5.4 um pitch of the M5 and M6 straps, so that
every M7 strap meets the M6 straps of its net as often as the M5 straps do.
That gives 39 pairs across the core in revision 3's layout, as in release
2.0's. Because the M7
straps are thin, the static drop is met by their number and by the M5 and
M6 straps under them. The drop itself is judged at sign-off from the M7
pins down, with the memories at the powers given in the requirements.

Each coefficient bank draws about 10 mA from 6.08 x 16.8 um, about thirty
times the block's mean current density. With one M7 pair across a bank,
nearly all of that current came down one via stack under one feed point,
and where the top's M8 strap fell between two M6 straps of its net the
feed point reached the grid only through 2.7 um of thin M7 each way: the
banks then missed the 3% limit (4.09% on VDD, run P02). The bank column,
widened by the macro halo on each side (x = 66.312 to 74.552 um in
revision 3's layout), therefore has an M7 pair every two groups (0.384 um),
21 pairs on the same track phases as above, from the first whole group
inside the column (VDD at x = 66.512 um, track 1,039). One of them, at x =
71.120 um (VDD, track 1,111) and 71.184 um (VSS), falls on pair 13 of the
core pattern, so each net has 59 straps and the supply pins take 118 of
the 2,176 block-owned M7 tracks (5.4%). A top M8 strap that crosses a bank then
feeds it through about twenty short M7 runs in parallel wherever it falls.

Release 2.0's die was 17.9% smaller than release 1.0's (28,942 against
35,258 um2), while the memories and the real-time path kept their power.
Run FP01 compared the two outlines on equal terms with the router's own
drop analysis, on the release 1.1 netlist with its default activity (0.22 W
at the slow corner, about 2.7 times sign-off's workload power) and fed at
the recommended M8 crossings. The table gives its result, which is no
sign-off figure.

==============================  ===================  ===================
Worst drop (run FP01)           Rule outline         Planned outline
                                (229.824 x 153.900)  (207.522 x 139.050)
==============================  ===================  ===================
VDD, anywhere                   3.04%                4.09%
VSS, anywhere                   3.36%                4.46%
VDD, at a coefficient bank      3.04%                3.05%
==============================  ===================  ===================

The banks kept their drop, since their column and its M7 pairs did not
change. At the planned outline the worst point lay in the training logic
under Gram memory 2 (198.6, 28.4), where the release 1.1 netlist is
densest, with every cell at the same activity. Release 2.0's training path
has about half of those cells and is clock-gated outside training.
Sign-off judges the drop on the routed block, fed at the points of
``signoff/dsic.toml``, which ``flow/feed_points.py`` wrote again from a
routed block of revision 3's outline. There are 767 a net, where the 13
recommended M8 straps of each net cross its 59 M7 straps, and they lie on
exactly the M7 straps of SO12's final DEF. In SO12, at a workload power of
87.5 mW at 1.2 GHz, the worst static drop is 1.66% on VDD (11.6 mV, at the
coefficient bank of lane 3) and 1.64% on VSS (11.4 mV, at the bank of lane
2), against 1.49% and 1.46% for release 2.0 at 79.6 mW (run SO10). The
worst points are at the banks, not in the training logic.

The vias between M6 and M7 are given a cut pitch of 0.08 um both ways. The
grid generator's own arrays stand 34 nm apart, below the 45 nm that the
deck asks for between these cuts. The grid generator keeps more than the
rules' spacing from an obstruction and would drop every M7 strap between
two reserved tracks, so the reserved-track obstructions are lifted while it
runs and put back after it. The grid stage then checks that every M7
supply shape lies on a block-owned track, and that each supply net is
connected.

6 Slices
========

The lane registers, the accumulators and the tap words are placed as
bit-ordered slices before global placement. Row r of a band, counted from
the bank's lower edge, holds bit r of the bank word {I[22:0], Q[22:0]} in
the order of the bank's read-data pins (rdata_out[0] lowest), so a band has
46 slice rows (12.42 um). A register of another width spreads over its half
of the rows by significance: bit b of an n-bit part goes to row
floor((b + 0.5) x 23 / n) of the Q half (rows 0 to 22) or 23 plus that of
the I half. Bits that land on one row take further columns.

The register groups stand in columns from the bank's pins westward, each
followed by space for the logic that it feeds. The table lists them for
lane 0.

===============  ======================================  =======  ========  =========
Group            Registers                               Bits     Columns   Gap (um)
===============  ======================================  =======  ========  =========
coefficient      coef_bank read_word                     46       1         1.08
lane_coef        mac coef_i, coef_q                      28       1         0
basis_coef       mac basis_coef                          24       1         6.48
partial_low      mac real_low, imag_low                  44       1         0
partial_high     mac real_high, imag_high                42       1         1.08
term             mac term_i, term_q                      54       2         1.08
accumulator      mac acc_i, acc_q                        64       2         3.24
tap words        tap_line phi5, phi3, phi1 words         240      10        0.81 each
===============  ======================================  =======  ========  =========

The gap after basis_coef holds the four partial multipliers, the one after
the accumulator the tap word multiplexer. Tap word k (0 to N - 1) goes to
the band of lane k mod 4, in the column of its slot k div 4, slot 9 next
to the accumulators and slot 0 at the west end beside the basis generator.
The linear words are coefficients 0 to T - 1, the third-order words T to T +
7 and the fifth-order words T + 8 to T + 15. Extension and shadow words are
left to the placer.

The tap columns stand 0.81 um apart. At every band boundary the words of
two lanes shift across each column, 48 wires, which take 37% of the
vertical tracks (M3, M5 and the block's M7) of a 2.16 um column pitch. At
0.27 um apart they took half, and M5 over the tap columns was the most
crowded in the block (run FP01).

The 2,168 slice registers are fixed during global placement, so that the
lanes and the tap line form around them. They are released for electrical
repair, so that the sizer may strengthen them, and those left at their
size are held again while the legalizer runs, so that only new and resized
cells move. They leave placement released, because holding them fixed to
the end would keep the accumulators, whose adder must finish in one cycle,
at the smallest flop. The stages after placement must hold them in the
same way around each legalization. The slice check holds every register within
two rows of its position after routing. The positions are written to ``slices.tsv``
in the layout's build folder (instance, lane, group, index, row, x and y in
um), which that check reads.

7 Placement
===========

Global placement is timing driven and routability driven, with a target
density of 0.60 and one site of padding on either side of each cell. The
standard cells fill about 45% of the free core area, so a target density
of 0.60 lets the placer keep each unit close to its memory and pins
instead of spreading it evenly over the core. Taps are placed every 25 um in
each row, with a tap at both ends of every row piece, as the platform
places them.

7.1 Spare cells
---------------

Spare cells allow a functional change in the metal layers alone. They are
created after global placement, so that the placer never moves logic for
them, and the legalizer then fits them in among the placed cells. Each
cluster holds one NAND2, one NOR2, two inverters, one buffer, one AO21, one
AO22, one OA21, one OA22, one XOR2 and one scan flop, with a TIELO cell that
holds every input of the cluster low. The library has no multiplexer, so
the AO22 and one inverter stand in for one. All are RVT cells of the sizes
that the block uses most (x1, and x2 where the library has no x1), and the
flop is SDFHx1, the scan twin of the netlist's DFFHQNx1. Outputs are left
open. Every name starts with ``spare_`` followed by the kind and an index
(``spare_nand2_0012``, ``spare_flop_0003``, ``spare_tie_0003``).

The number of clusters is the share of the synthesized cells in
``spare_share`` (1%) divided by the twelve cells of a cluster and rounded
up. The floorplan stage derives it from the netlist, counts its area in the
core size (section 1.1) and keeps it in the database, and the spare stage
places exactly that many. The clusters stand on a grid of nearly square
cells over the core. A grid cell holds a cluster where at least 5% of it
lies 1 um clear of the macros, their keep-outs, the read register fences
and the core edge, at its free point nearest to the cell centre. Of the
grids that leave at least one cluster for the control units, the one with
the most clusters is taken. The clusters left over stand at the median of
the register bridge's cells in the north zone, where register map changes
land. A cluster at the median of the register file's cells stood at the
foot of the capture memory's pin edge, among the hold buffers of its
inputs, and was dropped.

The table gives the spares of revision 4 (run SO14), and those that the
same stage placed for the release 3.0 netlist in a trial run, from the
spare stage's log and ``make check-spares`` on the routed block.

==================================  ==========================  ====================  ====================
Quantity                            Rule                        Revision 4 (SO14)     Release 3.0 netlist
==================================  ==========================  ====================  ====================
Synthesized cells                                               49,668                53,761
Clusters                            ceil(0.01 x cells / 12)     42                    45
Spare cells and tie cells           12 a cluster                504                   540
Area                                1.385 um2 a cluster         58.2 um2              62.3 um2
Grid                                                            9 x 5 cells of        10 x 5 cells of
                                                                22.67 x 27.22 um      20.67 x 27.54 um
Grid clusters                       cells free enough           39                    44
Register bridge clusters            the rest                    3                     1
Largest distance to a spare         at most 30 um               27.64 um (OA22)       25.96 um (flop)
==================================  ==========================  ====================  ====================

The distance is the wire distance (the sum of the distances in x and in y) from any point of the core
outside the macros and their keep-outs to the centre of the nearest spare
of a kind. Within one grid cell it is at most half the cell's perimeter,
24.9 um for revision 4's grid, and clusters that macros, fences and
legalization move off their cell centres take it to 27.64 um. The limit of 30 um is held by
``checks/spare_spacing.py``, which also requires every input of a spare to
be on a net driven by a tie cell and every output to be open. A change that
takes a spare therefore renames it, so that the check no longer counts it.

Gates, tie cells and tie nets are kept from repair and removal (dont_touch)
as soon as they are created. A held flop stops the tree builder, so the
spare flops are held only once the clock trees are built. The spare flops
are on no scan chain: their inputs are tied, and scan stitching, the scan
enable tree and both scan checks leave out exactly the cells named
``spare_``.

8 Scan
======

After the floorplan every flop is replaced by its scan twin: DFFHQNx1 to x3
by SDFHx1 to x3, DFFHQx4 by SDFHx4 with an inverter behind QN, and the
negative-edge flops by their SDFL twins. The twin keeps the flop's name and
nets. A flop with no twin, or one with an asynchronous reset, stops the
stage.

The chains are stitched by location after the first global placement.
Spare flops (section 7.1) are left out. The
clk_core flops are grouped by the clock gate that clocks them (none, the
training gate or the solver gate), the groups are ordered west to east by
their mean x, and the flops, in that order and by x within a group, are cut
into seven stripes of equal count, one a chain. Each chain runs south down
the west half of its stripe and back north up the east half, in a
serpentine of 2.7 um bins, so that both ends lie near the scan pins on the
north edge. Where a stripe holds two groups, each group's part is ordered
so on its own, and the chain changes group once. A link between flops under
different gates sees the skew between two branches of the clock tree, and
with stripes by x alone most such links needed hold buffers: with the
release 1.1 netlist in run FP01, grouping took the hold buffers on scan
links from 820 to 229. The clk_reg flops form chain 7. The clock
of each flop is traced back through clock gates and buffers to its port,
so no chain mixes clocks. A synchronizer's first stage (a flop of a
synchronizer instance with no flop of the same instance in the fan-in of
its D input) is moved from the end of a chain to its middle. A link longer
than 10 um gets a buffer beside its source flop, so that the long scan wire
does not load the functional net.

Grouping lengthens some links, since the flops of one group lie among
those of another: in run FP01, 158 links were buffered instead of 70. In
SO12 the 8,941 clk_core flops form three groups (6,421 under no gate, 986
under the training gate and 1,534 under the solver gate), and 147 links are
buffered at stitching.

Every SDFH passes its stored value to the next scan input through QN, so
each flop inverts once, and the bit at scan_out is the bit at scan_in
inverted as often as the chain has flops and inverters. scan_en drives its
loads through a buffer tree: the loads are cut across
the wider side until each group holds at most 24, a buffer at each group's
centre drives it, and the buffers are grouped again, level by level, up to
the port. Each cut gives either side a whole share of the groups that its
loads need, so the groups hold nearly 24 loads. Revision 3's tree has two
levels and 393 buffers, as release 2.0's. In run FP01 the release 1.1
netlist took two levels and 570 buffers, against three levels and 1,092
buffers when the loads were cut in halves. The chains are traced again
after repair, which may buffer a scan link, and each chain's length and
inversion count are written to ``scan_chains.tsv`` and the order of its
flops to ``scan_order.tsv`` in the layout's build folder. The scan check
reads this record.

8.1 Order by clock leaf
-----------------------

The order of section 8 is made before the clock tree exists, so most links
join flops on different leaf buffers and see the skew between two branches
of the tree. Once the trees are built, the clock tree stage orders every
chain again. Each chain keeps its flops, its clock gate groups, its length
and its last flop. Within each group it starts from the end of the chain so
far, takes the nearest leaf buffer, visits every flop of that leaf nearest
first, and goes on to the nearest leaf left. The old link buffers, and
repeaters that drove only scan inputs, are removed, and a link longer than
10 um again gets a buffer beside its source flop. The new chains are traced
and their lengths, inversions and order are written to ``scan_by_leaf/``
in the layout's build folder, so the order in ``scan_order.tsv`` of
legalization is no longer the final one. The stage stops unless each chain
has the length and the inversion parity of the record written after
legalization, so the polarity at every scan_out stays the recorded one.

In SO12 the links that change leaf fell from 1,813 to 348, 62 repeaters
were removed and 114 links were buffered. The table gives the chains with
their inversions as recorded after legalization, after the leaf order, and
as traced from the ports in SO12's final netlist.

=====  ========  ======  ==================  ==================  ==================
Chain  Clock     Length  Inversions, placed  Inversions, leaf    Inversions, final
=====  ========  ======  ==================  ==================  ==================
0      clk_core  1,277   1,301               1,277               1,289
1      clk_core  1,277   1,277               1,277               1,279
2      clk_core  1,277   1,299               1,277               1,327
3      clk_core  1,278   1,290               1,278               1,292
4      clk_core  1,277   1,305               1,279               1,295
5      clk_core  1,277   1,319               1,277               1,299
6      clk_core  1,278   1,362               1,280               1,368
7      clk_reg   84      92                  84                  86
=====  ========  ======  ==================  ==================  ==================

The clock tree and routing stages repair timing after the chains are
ordered and add or remove inverters on some scan links, so the counts of
the records are not those of the final netlist. The parity of each chain,
and with it the polarity at scan_out, is the same in all three. In SO12 every chain also
keeps its first flop.

9 Clock tree
============

Each clock has a tree of its own, built by the tree builder from BUFx12 LVT
buffers (BUFx12_ASAP7_75t_L) with a skew target of 25 ps and the clock
wires priced on M5. The clock tree stage first gives every switching input
and output a BUFx4 of its own, and takes the memories' clock pins off their
nets, because the tree builder would put the memories on a tree of their
own and clock them well ahead of the registers. The capture and Gram
memories and the training path's registers lie behind the training clock
gate, and the solver's behind the solver gate. In SO12 the tree builder
placed 318 buffers for 9,025 sinks.

9.1 Memory clocks
-----------------

After the trees are built, each memory is fed from the tree of its own
clock. The stage finds the leaf buffer nearest to the memory's clock pins
and taps the input of that leaf's driver, one tree level above the
registers around the memory, through a BUFx12 of its own beside the pins,
so that the memory's pin load stays off the registers' nets. A memory is
therefore clocked about one buffer stage ahead of the registers that write
it. Its read paths gain that time and its write paths lose it, and the 50
ps hold of its inputs needs fewer hold buffers. Release 2.0 tapped the
input of the nearest leaf itself, and its memories were clocked 17 to 28 ps
after their writers (run SO10). Where the nearest leaf is further than 20
um from the pins and the tree has one more level, the memory is tapped one
more level up, with a second buffer halfway. The table gives the feeds in
SO12, as the clock tree stage reports them.

=========================================  ===============  =========================  ==============  =======
Memory                                     Tree             Nearest leaf               Distance (um)   Buffers
=========================================  ===============  =========================  ==============  =======
u_gram_engine.u_gram_ram[0].u_macro        training gate    clkbuf_leaf_24__009755_    15.4            1
u_gram_engine.u_gram_ram[1].u_macro        training gate    clkbuf_leaf_28__009755_    37.3            1
u_gram_engine.u_gram_ram[2].u_macro        training gate    clkbuf_leaf_33__009755_    6.4             1
u_lane[0].u_coef_bank.u_macro              clk_core         clkbuf_leaf_125_clk_core   6.5             1
u_lane[1].u_coef_bank.u_macro              clk_core         clkbuf_leaf_73_clk_core    8.1             1
u_lane[2].u_coef_bank.u_macro              clk_core         clkbuf_leaf_22_clk_core    5.1             1
u_lane[3].u_coef_bank.u_macro              clk_core         clkbuf_leaf_88_clk_core    6.7             1
u_ref_align.u_delay_ram.u_macro            clk_core         clkbuf_leaf_115_clk_core   4.7             1
u_train_capture.u_capture_ram.u_macro      training gate    clkbuf_leaf_8__009755_     48.3            1
=========================================  ===============  =========================  ==============  =======

The training gate's tree is that of its output net (_009755_ in SO12's
netlist). The capture memory and Gram memory 1 are 48.3 and 37.3 um from
their nearest leaves, but in SO12 the tap one level up is the gate's own
output, which has no buffer above it, so each still has one buffer.

9.2 Delay at the clk_reg root
-----------------------------

clk_reg clocks only the 84 flops of the register bridge and its reset
synchronizer, so its tree is far shorter than clk_core's. In shift and
capture the tester drives both clocks in one phase, and the bridge's
crossing paths are timed for hold between them, so the difference of the
two insertions would take hold buffers on those paths. After the memory
feeds, the stage therefore adds BUFx2 LVT buffers (BUFx2_ASAP7_75t_L) one at
a time between the clk_reg pin and the root buffer of its tree, until
clk_reg's mean arrival at its registers at FF is within half a stage of
clk_core's, with at most 16 stages. The stages are LVT like the tree, so
that the two arrivals also match at SS. The table gives the steps in SO12,
as the clock tree stage reports them at FF with placement parasitics.

======  ======================================
Stages  clk_reg ahead of clk_core at FF (ps)
======  ======================================
0       71.3
1       61.6
2       51.1
3       40.7
4       30.3
5       19.8
6       9.4
7       -1.0
======  ======================================

The table gives the mean clock arrival at the registers in sign-off's own
timing of SO12 and of release 2.0 (SO10), the same in func, shift and
capture. Sign-off's mean counts from a BUFx4_ASAP7_75t_R on the clock pin.

======  ======================  ======================  ======================  ======================
Corner  clk_core, SO12 (ps)     clk_reg, SO12 (ps)      clk_core, SO10 (ps)     clk_reg, SO10 (ps)
======  ======================  ======================  ======================  ======================
SS      230.4                   233.6                   225.3                   97.4
TT      168.6                   170.3                   164.8                   70.5
FF      134.3                   134.3                   131.3                   55.7
======  ======================  ======================  ======================  ======================

With seven stages clk_reg's mean arrival in SO12 is 3.2 ps later than
clk_core's at SS, 1.7 ps later at TT and the same within 0.1 ps at FF,
where release 2.0's was 128.0 ps earlier at SS. The top must balance
clk_reg to this insertion (*dsic Integration Notes*, section 6.1).

9.3 Repair behind the tree
--------------------------

Once the tree is built, the mode file is read again, so that the port
budgets count from the mean arrival, and setup and hold are repaired at SS
and FF with 10 ps of hold margin at the registers and 10 ps more at the
memory clock pins. Slice registers that repair moved further than one row
are put back. The routing stage repairs again on the global routes, and
the ECO stage repairs the extracted block where setup fails or hold is
below 5 ps. The table gives the flow's own worst slack after each step in
SO12, setup at SS and hold at FF and SS, as the stage logs report it. The
figures before extraction use placement or global route parasitics.

==============================  ==========  ==========  ==========
Step (SO12)                     Setup, SS   Hold, FF    Hold, SS
==============================  ==========  ==========  ==========
Trees built, before repair      -76.0 ps    -18.9 ps    +2.7 ps
Clock tree stage, repaired      +13.6 ps    +10.0 ps    +26.1 ps
Global route                    +6.3 ps     +2.0 ps     +26.3 ps
Global route, repaired          +11.1 ps    +10.1 ps    +27.1 ps
Detailed route                  +16.4 ps    +9.9 ps     +26.1 ps
Extracted, before the ECO       +16.4 ps    +9.9 ps     +26.1 ps
==============================  ==========  ==========  ==========

The ECO stage found nothing to repair in SO12 and changed no cell.

In SO12 the registers on port paths lie within 5.9 ps (clk_core) and 4.3
ps (clk_reg) of the mean arrival of their clock in func mode at every
corner, against a limit of 5% of the period (41.6 ps for clk_core). The table gives the cells that the layout adds in SO12's
final netlist, counted by ``flow/unit_cells.py``, with release 2.0's
(SO10).

===================================  ==============  ==============
Cells added by the layout            SO12            SO10
===================================  ==============  ==============
Clock tree buffers                   334             327
Port buffers                         176             176
Repair buffers                       3,202           3,500
Hold buffers                         491             1,156
Scan enable and link buffers         424             381
Standard cells in all                58,102          58,353
===================================  ==============  ==============

9.4 Memory clock gates
----------------------

From revision 4 each memory clock pin has a clock gate of its own in front
of it: two for each coefficient bank (read and write clock), one for the
delay memory and one for each Gram memory, and one for the capture memory
behind the training gate. The clock tree stage finds each gate as the
clock gate whose output drives one memory clock pin and nothing else. It
moves the gate beside the pin, just outside the keep-out on the pin edge,
so that the gated net is a direct wire of a few microns, and swaps it for
ICGx8DC_ASAP7_75t_L. The wrapper's ICGx1 drives the memory's 25 fF pin with
about 250 ps of slew at SS, and with it the memories were clocked 100 to
170 ps after their writers and took 2,651 hold buffers on their inputs.
The strong LVT gate gives about 33 ps of slew at SS and 16 ps at FF.

The gates' clock inputs then take the memory pins' place in section 9.1:
they are taken off the tree before it is built and fed after it through a
BUFx12 beside them, and a memory's two bank gates share that buffer. To
keep the memory about one stage ahead of its writers after the gate's own
delay, a gated memory is fed one tree level higher than an ungated one
(``memory_gate_lift`` 2). Fed at the ungated level the banks were clocked
with their writers (within 7 ps at SS), and setup at SS ended at +17.6 ps
against +20.5 ps, with the same count of hold buffers in all, in trial
runs at release 3.0's outline. After the feeds are made, each memory's
clock arrival at SS is compared
with the mean arrival of the registers that write it, and a memory clocked
less than 20 ps (``memory_clock_lead``) ahead of them is fed one level
higher at a time. The capture and Gram memories stay on the training gate's
tree, whose output is the highest point that their gates can be fed from:
with revision 4's netlist at its own outline their gates are fed from that
output. In run SO16 (release 4.1) the capture and Gram memories are clocked
27 to 33 ps ahead of the mean of their writers at SS, and their inputs take
367 hold buffers (capture 225, Gram 52, 46 and 44). On release 4.0's
netlist in run SO14 the same tree clocked them 15 to 20 ps after their
writers, and they took 655. The banks and the delay memory are clocked 48
to 58 ps ahead of their writers in SO16 and take no hold buffer.

The register groups' gates in the tap line, the basis generator, the LMS
update, the receive path, the register file and the reference alignment
sit in the register tree like the training gates, and the tree builder
builds the tree below each. It leaves a gate of up to about 36 registers
without buffers, and those gates drive their registers directly with at
most 42 ps of slew at SS, within sign-off's 60 ps at TT. Every enable is
timed as a gating check, with no exception or disabled arc, and ``make
clock_report`` lists the setup and hold slack of each: in SO16 the worst
is +34.5 ps of setup at SS, at a receive queue gate, and +70.2 ps of hold
at FF.

10 Flow stages
==============

Each stage reads the database of the one before and writes its own. The
make targets are in ``flow/stages.mk`` and ``flow/backend.mk``, and
``tools/`` names the tools that run them. The table lists the stages.

=============  ==================  ========================  ====================================
Target         Script              Database                  Work
=============  ==================  ========================  ====================================
floorplan      floorplan.tcl       1_floorplan.odb           core by rule or pinned, tracks
macros         macros.tcl          2_macros.odb              memories, rows cut, taps
pins           pins.tcl            3_pins.odb                pin stretches, pin placement
tracks         tracks.tcl          4_tracks.odb              reserved M7 tracks blocked
pdn            pdn.tcl             5_pdn.odb                 power grid, grid checks
scan_swap      scan_swap.tcl       6_scan_swap.odb, .def     scan twins
slices         slices.tcl          7_slices.odb              slice registers fixed
place          place.tcl           8_place.odb               global placement
spares         spares.tcl          8_1_spares.odb            spare cell clusters
scan_stitch    scan_stitch.tcl     9_scan_stitch.odb         chains, scan enable tree
legalize       legalize.tcl        10_placed.odb, .def, .v   repair, legal placement, timing
cts            cts.tcl             11_cts.odb                port buffers, memory clock gates,
                                                             trees, memory clocks, chains by
                                                             leaf, clk_reg root delay, repair
route          route.tcl           12_route.odb, .def        global route, repair, detailed route
fill           fill.tcl            13_fill.odb               fillers
finish         finish.tcl          14_final.odb, .def, .v    extraction, reports, GDS
eco            eco.tcl             15_eco.odb, .def, .v      timing ECO on the extracted block, GDS
picture        picture.tcl         dsic_placed.png           picture of the placed block
=============  ==================  ========================  ====================================

The final DEF, netlist and GDS are copies of the ECO stage's, and the
hand-off views are written from them by ``flow/views.tcl``. ``make
clock_report`` reads the ECO stage's block with its parasitics, one corner
a session, and writes ``15_eco_clocks_ss.txt`` and ``15_eco_clocks_ff.txt``:
each memory clock pin's arrival against the mean, least and most arrival
of the registers that write and read the memory, the hold buffers in front
of its inputs and their worst hold slack, the enable setup and hold slack
of every clock gate with its sinks, tree buffers and worst sink slew, and
the registers on port paths against the mean arrival of their clock.

``checks/floorplan_check.py`` (``make floorplan_check``) holds the placed
block and ``flow/settings.tcl`` to this document: outline and starting
utilization, keep-outs, pin edges, memory orientation and the side on which
each memory's own logic lies, the memory regions, routing layers, the
blockage on every reserved M7 track and the absence of supply or signal
shapes there, and the chains traced from scan_in to scan_out with their
clocks, ends and recorded lengths. ``make floorplan_check_bad`` plants four
faults in a copy of the placed DEF (a bank turned R180, a cancelled output
on the west edge, a reserved track without its blockage, a chain cut at its
first flop) and requires the check to fail on each.

11 ECO 1 on the routed block
============================

Release 1.1 adds the order dropping of the specification's section 11 to
release 1.0's routed block, which stays the base. The script
``eco/eco1.tcl`` of commit 36e6728 (make target ``eco1-final`` there) reads
release 1.0's last database and its chain
record and writes the changed block under the same stage name,
``15_eco``, in ``build/eco1/pnr``, so that the view rules of release 1.0
read it unchanged.

The change is built in the netlist by hand, from the patched RTL's
function, because no tool computes a functional patch. New logic reads
register outputs (QN of the scan flops), and where a register's next state
changes, its old next state is taken through one new gate at the
register's D pin. The script finds every object by query: registers by
name, the synchronized core reset as the one cell that the reset
synchronizer's second stage drives besides the chain, with the tree of
repeaters behind it (each new cell takes the nearest net of the polarity
that it needs), and the window-complete enable of DLOAD from the AO32 that
drives bit 0 of its register, whose data and state pins are told apart by
the registers that they reach. The netlist of the result is proved equal
to the synthesis of the patched RTL and to the patched RTL itself by
sign-off's equiv and rtl checks.

Each new cell starts at the centre of the placed cells on its nets, and a
gate in front of a D pin starts at its register. The placer then legalizes
the new cells with every old cell locked, so no old cell moves or changes
size. A new flop takes the clock leaf and scan enable of the nearest old
flop on the same clock whose leaf has fewer than four new flops, and is
stitched into the chain just ahead of that flop, away from the chain ends.
The chain record is traced again from the ports. Every net on a pin of a
new cell, and every scan link that was cut, loses its wires and is routed
again by incremental global and detailed routing, with the reserved M7
tracks still blocked. Fill is placed again in the gaps.
