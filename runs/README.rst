.. ===========================================================================
.. README.rst    Table of the dsic runs
.. ===========================================================================

=========
dsic Runs
=========

1 Runs
======

Each run that decided something has a record in this folder. The table gives
the stage each run reached and its main figures. Setup slack is at the slow
corner (SS, 941 ps) in func mode, hold at the fast corner (FF); from SO06
on, hold is the worst over every mode, which lies in shift and capture.
Area is the standard-cell area.

======  ========  ===========  ========  ========  ========  ========  =====  ==========
Run     Commit    Stage        WNS ps    TNS ps    Hold ps   Overflow  DRC    Area um2
======  ========  ===========  ========  ========  ========  ========  =====  ==========
S01     0a93c29   synthesis    n/a       n/a       n/a       n/a       n/a    10,720
PL01    28c0175   placement    -8.3      -8.3      n/a       3% >100%  n/a    12,063
PL02    9464dca   placement    -21.6     -35.2     n/a       n/a       n/a    11,963
RT01    8dd93ea   routed, ECO  +23.0     0.0       +12.0     0         0      11,907
PL03    869878b   placement    -24.3     -67.3     n/a       n/a       n/a    11,907
SO01    21764ce   sign-off     +32.6     0.0       +11.9     0         0      12,335
SO02    869878b   sign-off     +23.3     0.0       +9.6      0         0      12,192
PL04    978b2cf   placement    -85.4     -1,529.7  n/a       n/a       n/a    11,938
SO03    978b2cf   sign-off     +31.7     0.0       +9.4      0         0      12,259
PL05    9bcd82d   placement    -10.5     -41.1     n/a       n/a       n/a    11,926
SO04    92e0765   sign-off     +51.6     0.0       +9.1      0         0      12,359
PL06    c8460ee   placement    +11.1     0.0       n/a       n/a       n/a    11,921
SO05    c8460ee   sign-off     +26.3     0.0       +9.5      0         0      12,225
SO06    2ea0fd7   sign-off     +31.6     0.0       +6.0      0         0      12,203
SO07    8a44135   release      +31.6     0.0       +6.0      0         0      12,203
SO08    36e6728   ECO 1        +29.6     0.0       +6.2      0         0      12,243
SO09    1f8f148   release 1.1  +29.6     0.0       +6.2      0         0      12,243
FP01    0434a87   routed       +26.8     0.0       +6.9      3         0      12,289
SO10    7302038   revision 2   +21.4     0.0       +9.9      0         0      8,787
SO11    efdf76d   release 2.0  +21.4     0.0       +9.9      0         0      8,787
PL07    a885e6a   placement    -68.4     -6,275.2  n/a       n/a       n/a    7,778
RT02    659d02f   sign-off     +17.9     0.0       +9.4      0         0      8,941
SO12    96b8e21   revision 3   +20.9     0.0       +9.7      0         0      8,870
T01     a140f64   timing 941   +128.9    0.0       +9.7      n/a       n/a    8,870
SO13    a140f64   release 3.0  +20.9     0.0       +9.7      0         0      8,870
SO14    125a9e4   revision 4   +19.9     0.0       +9.2      0         0      8,577
T02     3463845   timing 941   +127.9    0.0       +9.2      n/a       n/a    8,577
SO15    3463845   release 4.0  +19.9     0.0       +9.2      0         0      8,577
SO16    739f498   release 4.1  +21.7     0.0       +10.0     0         0      8,569
T03     739f498   timing 941   +129.7    0.0       +10.0     n/a       n/a    8,569
SO17    dda8450   release 4.1  +21.7     0.0       +10.0     0         0      8,569
======  ========  ===========  ========  ========  ========  ========  =====  ==========

Notes on the columns: PL01's overflow is the routability estimate of the
placer (share of the die above 100%), RT01's DRC count is the router's own
check after detailed routing, and RT01's figures are the flow's own timing
after the ECO stage, with the router's extracted parasitics. SO01's to SO10's
figures are sign-off's, with its own extraction, and its overflow and DRC columns
are sign-off's router check and DRC deck. SO07 is the release run on the
build of SO06. SO08 rebuilt release 1.0 from a clean checkout with SO06's
figures, then made ECO 1 on it; its row gives the ECO's configuration,
dsic_eco1. SO09 is release 1.1's release run on the build of SO08. FP01
is the release 1.1 netlist laid out at revision 2's planned outline, with
the flow's own figures after detailed routing and the global router's
overflow in tracks. SO10 is revision 2's run of record from a clean
checkout, with sign-off's figures, and SO11 release 2.0's release run on
its build. From PL07 on, setup slack is at 833 ps. PL07 is release 2.0's
RTL synthesized for 833 ps at global placement before timing repair, with
the flow's own figures and the synthesized cell area. RT02 is revision 3's
netlist and outline with release 2.0's clock tree, through a whole
sign-off that failed only the record comparison, and SO12 revision 3's run
of record from a clean checkout. T01 is SO12's block timed at 941 ps by
sign-off's slack and clocks checks alone, and SO13 release 3.0's release
run on SO12's build. SO14 is revision 4's run of record from a clean
checkout, T02 SO14's block timed at 941 ps by sign-off's slack and clocks
checks alone, and SO15 release 4.0's release run on SO14's build.
SO16 is release 4.1's run of record from a clean checkout, T03 its block
timed at 941 ps, and SO17 release 4.1's release run on SO16's build.
runs/signoff.csv holds the figures of SO16 (dsic), which replaced those of
SO14, SO12, SO10 and SO06 before them, and of SO08 (dsic_eco1), written by sign-off's
--record.

2 Records
=========

The records are listed below.

======  ================================  ==============================================
Run     Record                            Decided
======  ================================  ==============================================
S01     s01_linear_taps.rst               LINEAR_TAPS = 24
PL01    pl01_first_placement.rst          scan link buffers, fixed slice registers
PL02    pl02_crossing_path.rst            register access taken into the core domain
B01     b01_first_route.rst               scan input hold, port buffers, slice put-back
F01     f01_rtl_freeze.rst                RTL freeze at 05b3772, die 229.500 x 153.630 um
P01     p01_ir_drop.rst                   feed points of the assumed top M8 straps
SO01    so01_whole_signoff.rst            pending list emptied, slice registers held
SO02    so02_signoff_pass.rst             SIGNOFF PASS on the rebuilt block
SO03    so03_second_review.rst            SIGNOFF PASS after the second review's fixes
SO04    so04_placement_repair.rst         setup repair at legalization, SIGNOFF PASS
SO05    so05_read_register_strips.rst     read registers fenced at the pins, SIGNOFF PASS
P02     p02_ir_offsets.rst                bank column M7 pairs, drop at moved M8 straps
SO06    so06_closure.rst                  closure from a clean checkout, SIGNOFF PASS
V01     v01_handoff_views.rst             hand-off views and their checks
SO07    release_1_0.rst                   release 1.0, SIGNOFF PASS with --release
SO08    so08_release_1_1.rst              ECO 1 on release 1.0, both SIGNOFF PASS
V02     v02_handoff_views_1_1.rst         hand-off views of release 1.1, checks pass
SO09    release_1_1.rst                   release 1.1, SIGNOFF PASS with --release
FP01    fp01_planned_outline.rst          floorplan and scan chains at revision 2's outline
SO10    so10_revision_2.rst               revision 2 from a clean checkout, SIGNOFF PASS
V03     v03_handoff_views_2_0.rst         hand-off views of release 2.0, checks pass
P03     p03_ir_offsets_2_0.rst            revision 2's drop at moved M8 straps, at most 1.82%
SO11    release_2_0.rst                   release 2.0, SIGNOFF PASS with --release
PL07    pl07_grade_833.rst                release 2.0's RTL closes at 833 ps, no stage
SO12    so12_revision_3.rst               revision 3 at 833 ps, SIGNOFF PASS (RT02 within)
V04     v04_handoff_views_3_0.rst         hand-off views of release 3.0, checks pass
T01     t01_timing_941.rst                release 3.0's block meets 941 ps, +128.9 ps
SO13    release_3_0.rst                   release 3.0, SIGNOFF PASS with --release
P04     p04_ir_offsets_3_0.rst            revision 3's drop at moved M8 straps, at most 2.04%
SO14    so14_revision_4.rst               revision 4 with gated clocks, SIGNOFF PASS, 58.7 mW
V05     v05_handoff_views_4_0.rst         hand-off views of release 4.0, Liberty check fails
T02     t02_timing_941.rst                release 4.0's block meets 941 ps, +127.9 ps
SO15    release_4_0.rst                   release 4.0, SIGNOFF PASS with --release
P05     p05_ir_offsets_4_0.rst            revision 4's drop at moved M8 straps, at most 1.17%
SO16    so16_release_4_1.rst              release 4.1, three port faults mended, SIGNOFF PASS
V06     v06_handoff_views_4_1.rst         hand-off views of release 4.1, Liberty check fails
T03     t03_timing_941.rst                release 4.1's block meets 941 ps, +129.7 ps
SO17    release_4_1.rst                   release 4.1, SIGNOFF PASS with --release
======  ================================  ==============================================
