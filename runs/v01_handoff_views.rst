.. ===========================================================================
.. v01_handoff_views.rst    Hand-off views of the routed block and their checks
.. ===========================================================================

========================================
Run V01: Hand-off Views and Their Checks
========================================

The hand-off views were written from the block of sign-off run SO06, which
was built from empty in a clean clone at commit 2ea0fd7 and passed
(SIGNOFF PASS, 74,098 synthesized and 81,892 placed cells, nine memories,
die 229.500 x 153.630 um). The views were then held against that block by
the checks of ``make check-views``, and the Liberty views against SO06's own
timing reports, which the check reads from the run's folder (make variable
VIEW_SIGNOFF, build/signoff/dsic by default). The commands were::

    make signoff SIGNOFF_FLAGS=--record
    make handoff PNR_THREADS=4
    make check-views TIMING_THREADS=2

The first built the block and ran SO06 on it, as the record of SO06 gives
in full (the build from empty came from a first call of the same target
whose sign-off stopped at once). The views were
written from the same routed block once it was built, while SO06's checks
were still running, and the view checks ran after SO06 had finished. SO06
met setup by +31.6 ps (func SS) and hold by +6.0 ps (shift and capture FF).
The view sessions ran with four threads and the timing sessions of the
checks with two. The checks took 4 min 8 s.

1 Views
=======

The views are read from the files of the eco stage, as ``make final`` left
them. Each corner's timing model is written in a session of its own, with
only that corner's Liberty loaded, from a copy of the constraints without
``set_driving_cell``. The table lists how each view is made and the wall
time of its session. The seven sessions took 89 s together.

==================  ========================================================  =======
File                Made by                                                   Time
==================  ========================================================  =======
dsic.gds            copy of the eco stage's GDS, the final GDS                untimed
dsic.lef            abstract of the router, M7 obstruction drawn again        3 s
dsic.v              netlist of the router without physical-only cells         (same)
dsic_ss.lib, .spef  SS session: extraction, SPEF read back, timing model      17 s
dsic_tt.lib, .spef  TT session, as SS                                         19 s
dsic_ff.lib, .spef  FF session, as SS                                         30 s
dsic_func.sdc       func mode file read at SS with the SPEF, tree built       6 s
dsic_shift.sdc      shift mode file, as func                                  6 s
dsic_capture.sdc    capture mode file, as func                                8 s
==================  ========================================================  =======

The abstract's M7 obstruction is one rectangle, over the die height, for
each run of block tracks between the reserved tracks and the supply pins:
1,133 rectangles, which leave all 1,196 reserved tracks open. The M7 pins
are the VDD and VSS straps, 62 of each. The netlist leaves out every master
whose class is CORE SPACER, CORE WELLTAP or ENDCAP, which on this block are
the taps and fillers (no decap cells are placed)::

    views: 4712 TAPCELL_ASAP7_75t_R left out of the netlist
    views: 388993 FILLER_ASAP7_75t_R left out of the netlist
    views: 81338 FILLER_ASAP7_75t_L left out of the netlist
    views: 19336 FILLERxp5_ASAP7_75t_R left out of the netlist
    views: 29234 FILLER_ASAP7_75t_SL left out of the netlist
    views: 1738 FILLERxp5_ASAP7_75t_SL left out of the netlist
    views: 5960 FILLERxp5_ASAP7_75t_L left out of the netlist

The constraints are each mode file with its port drivers, read with
``clock_tree_built`` set, so that the clocks are propagated and each port
budget carries the reference register that the sign-off helper picked, and
written out flat. The written files source nothing. The timer's own figures
in the model sessions are set against SO06's func mode slacks (report
figures setup_slack_func_SS_ns, hold_slack_func_SS_ns and so on)::

    views: ss setup 24.1 ps, hold 24.8 ps      (SO06 SS: +31.6, +24.7)
    views: tt setup 203.1 ps, hold 16.0 ps     (SO06 TT: +222.9, +15.9)
    views: ff setup 256.2 ps, hold 8.4 ps      (SO06 FF: +271.8, +9.1)

Hold agrees within 0.7 ps. Setup is 7.5 ps (SS) to 19.8 ps (TT) below SO06,
on the safe side. The gap lies in the paths and not in the port drivers.
With the port drivers kept, the timing sessions on the views (section 2)
find the worst clk_core setup paths at SS at the same registers as SO06,
u_basis_gen.real_low[21] (+24.4 ps, SO06 +34.2 ps) and
u_reg_file.access_addr[5] (+24.5 ps, SO06 +31.6 ps). The views carry the
router's extraction of the eco stage, while sign-off extracts the final
layout in its own run.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
88,974 nets. Against SS they differ in 254 (TT) and 298 (FF) of 3.85
million lines, values of a few coupled nets.

The table compares the target with the one it replaces.

=====================================  ==============================  ==============================
Item                                   Before                          After
=====================================  ==============================  ==============================
Files written, of them targets         10, 4                           12, 12
Constraints                            dsic.sdc, func only             one SDC for each mode
Abstract, netlist, SDC                 in the SS model session         sessions of their own
Cells left out of the netlist          taps and fillers by name        every physical-only master
Prerequisite of the views              15_eco.odb                      15_eco.def and 15_eco.gds
A change of flow/views.tcl             routes the block again          writes the views again
=====================================  ==============================  ==============================

The old target depended on the eco stage's database, whose prerequisites
reach the layout stamp. That stamp covered every flow script, the view
script included, so a change of the views rebuilt the block from the
floorplan and handed off a block that was not the one signed off. The views
now depend on the eco stage's DEF and GDS, which ``make final`` brings up to
date, and the layout stamp leaves out the view script, so a change of it
writes only the views again.

2 Checks
========

The five checks of ``checks/checks.mk`` read the views, the final DEF and
netlist and the folder of SO06. The table gives their figures on this
block.

==============  ====================================================================  ======  =======
Check           Result                                                                Figure  Limit
==============  ====================================================================  ======  =======
view_lef        outline 229.500 x 153.630 um, 183 pins (M4 84, M5 97, M7 124 shapes)  0       0
m7_abstract     0 rectangles on 1,196 reserved tracks, 0 of 18,597 M7 shapes bare     0       0
view_netlist    81,901 instances, 348,464 connections, 21 ports (181 bits)            0       0
view_liberty    largest port difference 31.6 ps (SS, tx inputs, setup)                0       0
view_sdc        every constraint of the three mode files, 0 messages, 0 helper reads  0       0
==============  ====================================================================  ======  =======

The netlist's 81,901 instances are SO06's 81,892 standard cells and the nine
memories. The check counted the cells that only the DEF holds: 4,712
TAPCELL_ASAP7_75t_R and 526,599 fillers in six masters. The final netlist
already lacks them, so nothing was left out of it.

In each mode the hand-off SDC, read afresh with only the netlist and the SS
Liberty, gave exactly the mode file's entries: 8 for the clocks, 700 port
delays (175 ports, min and max, rise and fall), 2 case analyses, 191
environment entries (10 derates, 111 port drivers, 70 output loads), and 44
exception entries (one for each start, end and check) in func and 10 in
shift and capture::

    view_sdc: func: view/mode file: clocks 8/8, port delays 700/700, case analysis 2/2, exceptions 44/44, environment 191/191; fresh read: 0 warnings and errors, 0 helper procedures, 0 refused reads
    view_sdc: shift: view/mode file: clocks 8/8, port delays 700/700, case analysis 2/2, exceptions 10/10, environment 191/191; fresh read: 0 warnings and errors, 0 helper procedures, 0 refused reads
    view_sdc: capture: view/mode file: clocks 8/8, port delays 700/700, case analysis 2/2, exceptions 10/10, environment 191/191; fresh read: 0 warnings and errors, 0 helper procedures, 0 refused reads

Since commit 5dd6b85 the hold false paths between clk_reg and clk_core
apply in func mode only (commit 2ea0fd7). In shift and capture the tester
drives both clocks in one phase, so the crossing paths of the register
bridge keep their hold checks there, and the shift and capture files hold
two exception entries fewer than at commit 5dd6b85 (10 against 12). The
func file keeps its 44.

The reference registers of the hand-off SDC (u_gram_engine.term1_im[15] for
clk_core, u_reg_bridge.read_data[31] for clk_reg) differ from those that
SO06 picked, but lie at most 0.93 ps from them at SS and 0.61 ps at FF in
SO06's own arrival table.

The table compares the port slack that the Liberty implies, from the port
budgets of the func mode file, with SO06's slack of the same ports, each the
worst of its group. The Liberty is read at transition 0, and the latency
from which the budgets count is the midpoint of its clock tree path range
(clk_core 246.2 ps at SS and 150.3 ps at FF, clk_reg 58.9 ps and 36.2 ps).

=============  ======  ===========  ===========  ===========  ===========
Group          Check   Implied SS   SO06 SS      Implied FF   SO06 FF
=============  ======  ===========  ===========  ===========  ===========
tx inputs      setup   +164.2       +132.6       +315.0       +300.6
tx inputs      hold    +61.4        +54.6        +33.0        +19.5
rx inputs      setup   +174.4       +162.1       +333.7       +317.5
rx inputs      hold    +67.8        +48.9        +28.8        +15.0
reg inputs     setup   +1792.4      +1786.3      +1987.6      +1984.0
reg inputs     hold    +40.5        +39.6        +10.8        +9.8
can outputs    setup   +154.3       +134.1       +284.4       +271.8
can outputs    hold    +191.9       +203.2       +92.8        +96.8
reg outputs    setup   +1939.8      +1935.2      +2066.0      +2063.7
reg outputs    hold    +139.5       +131.0       +61.0        +57.2
=============  ======  ===========  ===========  ===========  ===========

The paths behind the largest gaps were read in timing sessions on the views
themselves, run as ``$(TIMING_RUN)`` with two threads. The commands were the
following, the reports split over three sessions that each read the views
first. The Liberty files are the SS files of the flow settings, in
their order, and dsic_func.sdc keeps the port drivers::

    read_liberty <each SS Liberty file>
    read_verilog build/dsic/handoff/dsic.v
    link_design dsic
    read_spef build/dsic/handoff/dsic_ss.spef
    read_sdc build/dsic/handoff/dsic_func.sdc
    report_checks -path_delay max -from [get_ports tx_valid] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 4
    report_checks -path_delay max -to [get_ports {can_data[14]}] -format full_clock_expanded \
        -fields {slew cap} -digits 4
    report_checks -path_delay min -to [get_ports {can_data[9]}] -format full_clock_expanded \
        -fields {slew cap} -digits 4
    report_checks -path_delay max -format end -group_path_count 3

They give the path from tx_valid to u_ref_align.sample_x[0] +131.2 ps,
against SO06's +132.6 ps.

The Liberty is optimistic for input setup at SS by 31.6 ps (tx) and by up
to 28.1 ps at a single rx port. Sign-off launches the input data from the
late arrival of its reference register, and the model leaves out the
driving cell. In the tx_valid path the reference register is reached at
265.5 ps, 19.3 ps after the Liberty's midpoint, and the BUFx4 that the mode
file puts on the port adds 16.0 ps before the port buffer::

                39.9296    2.7763  265.5325 ^ u_gram_engine.term1_im[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         380.0000  645.5325 v input external delay
       6.8651   32.7866   15.9851  661.5176 v tx_valid (in)

Both terms shrink at FF (14.5 ps). For hold the reference register's early
arrival lies below the midpoint (228.7 ps at SS, 17.5 ps below) and the
driver partly offsets it, so no input hold gap exceeds 24.0 ps at any port.

The outputs of clk_core are optimistic for setup at SS by 20.2 ps
(can_data[14]) and by up to 28.2 ps at a single port. The Liberty's
clock-to-output arc of can_data[14] is 534.9 ps at 5 fF, 40.3 ps shorter
than the arrival that the session reports at the port (575.2 ps), and the
later capture at the reference register returns 19.3 ps of it. For hold
the Liberty is 11.4 ps short of SO06 at can_data[9], on the safe side,
because the reference register's early arrival lies 17.5 ps below the
midpoint while the early arc (446.0 ps) is 7.8 ps longer than the session's
arrival (438.2 ps). The register port agrees within 14.0 ps at any port.

A top that times the inputs with the Liberty should therefore count the
block's input budgets from the late end of its clock tree path range
(266.6 ps at SS), and keep the driving cell of its own ports in its own
timing.

Each check is seen to fail on a bad input in the self-test
(``make check-selftest``): ``check_views_lef/moved.lef`` (view_lef 1),
``covered.lef`` and ``opened.lef`` (m7_abstract 1 and 3),
``check_views_netlist/missing.v`` (view_netlist 1), and on spoiled copies of
the block's views a pin moved by 0.048 um (view_lef 1), an M7 obstruction
widened over a reserved track (m7_abstract 1), an instance left out
(view_netlist 1), the Liberty pin tx_data[3] left out at SS (view_liberty 1),
and a func SDC without its scan_en case analysis (view_sdc 1) or with the
sign-off helper sourced first (view_sdc 949). The self-test ran again in
the clean clone on the views of SO06 (``make check-selftest``), with all 41
entries as expected::

    selftest: 41 passed, 0 failed

3 Not checked
=============

The GDS view is the
final GDS itself, and only sign-off's DRC and LVS judge it. The SPEF files
were not compared with sign-off's own extraction, and the abstract's
obstructions below M7 were not checked beyond the pins. No router or timer
at a top has read the views.

The setup gap between the model sessions and SO06 was traced at SS only,
and the reason why the clock-to-output arc of can_data[14] runs shorter
than the session's path was not found. The TT model and the models of the
shift and capture modes were not compared with sign-off, since the models
are written in func mode only. The model writer leaves out exceptions with
``-through`` or ``-to``, so the models keep clock-to-output arcs on
scan_out, which func mode cuts.

The Liberty comparison covers only the ports at which SO06's endpoint table
has a worst path. These are every output but only some inputs: for setup at
SS 2 of 26 tx, 15 of 29 rx and 1 of 42 register inputs, for hold 25, 10 and
41. reg_wdata[31], which nothing reads, has neither a Liberty arc nor a
sign-off path. The SDC check compares the constraints as the timer takes
them, not the timing that results.
