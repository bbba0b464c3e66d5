# dsic: receive-chain digital self-interference canceller

dsic removes, for one receive chain of a four-stream full-duplex Wi-Fi access point, the transmit leakage that the analog canceller leaves behind. It forms a nonlinear estimate of the leakage from the transmit samples (a parallel Hammerstein filter over x, |x|^2 x and |x|^4 x, decorrelated across orders) and subtracts it from every received sample. Coefficients are solved from a 256-sample training window by a fixed-point Cholesky solver and then tracked by delayed LMS. The block is one flat ASAP7 level with nine SRAM macros and a 250 MHz register port. It is closed at 1.2 GHz (833 ps) at SS, 0.63 V, 100 C, and the same layout serves chips whose core clock runs at 1.0625 GHz (941 ps). From release 4.0 every memory clock and 40 register groups are gated by use, and the block carries spare cells for metal-only changes. Release 4.1 mends three faults of release 4.0 that showed at the ports. LINEAR_TAPS is 24 (40 coefficients, one sample every 10 cycles, 120 MS/s at 1.2 GHz).

![Routed block of release 4.1, run SO16](doc/dsic_layout.png)

The picture is the routed block of release 4.1, drawn by `make backend_picture` (flow/picture.tcl) in the build of run SO16 and scaled by `magick dsic_routed.png -resize 640x -colors 64`.

The specification is [doc/specification.rst](doc/specification.rst) (section 13 for the 1.2 GHz grade, section 14 for the gated clocks and spare cells of revision 4), the ports and registers are in [doc/interface.rst](doc/interface.rst), the floorplan, grid, clock tree, spares and scan in [doc/physical.rst](doc/physical.rst), the top-level owner's notes in [doc/integration.rst](doc/integration.rst) (section 12 for what changed in release 4.0, section 13 for release 4.1) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | Content | Built from | Sign-off |
|---|---|---|---|
| 4.1 | release 4.0 with three faults at the ports mended (a stale training mark that started the capture, STATUS reading BUSY 0 with neither DONE nor FAIL for one cycle, the LMS alignment assertion at T = 33 to 36 after a quick re-enable), laid out anew by release 4.0's flow in the same die | commit 739f498 (SO16); release run at dda8450, which adds documents, test cases and SO16's figures and no input of the layout or of sign-off | SO16 (whole run from a clean checkout, --record), SO17 (--release), views V06, 941 ps timing T03 |
| 4.0 | revision 4: release 3.0's function at 833 ps with every memory clock gated by its accesses and 40 register groups by their load enables, spare cells for metal-only changes, in a die of 206.172 x 138.240 um (28,501 um2) by the 52% rule on the revision's netlist with its spares | commit 125a9e4 (SO14); release run at 3463845, which adds SO14's figures and the abstract view's fix, and no input of the layout | SO14 (whole run from a clean checkout, --record), SO15 (--release), views V05, 941 ps timing T02, moved-strap drop P05 |
| 3.0 | revision 3: release 2.0's function and RTL closed at 1.2 GHz (833 ps), in a die of 208.872 x 139.860 um (29,213 um2) by the 52% rule on the netlist synthesized for 833 ps, with the clock trees planned anew; also timed at 941 ps | commit 96b8e21 (SO12); release run at a140f64, which adds only SO12's figures to the build's inputs | SO12 (whole run from a clean checkout, --record), SO13 (--release), views V04, 941 ps timing T01, moved-strap drop P04 |
| 2.0 | revision 2: the training path rebuilt to its planned size (20,439 of 52,895 synthesized cells, from 40,874 of 74,246) with the function of release 1.1, in a die of 207.738 x 139.320 um (28,942 um2, from 35,258), closed at 941 ps | commit 7302038 (SO10); release run at efdf76d, which adds only SO10's figures | SO10 (whole run from a clean checkout, --record), SO11 (--release), views V03, moved-strap drop P03 |
| 1.1 | ECO 1 on release 1.0's routed block: retrains on preambles down to -36 dBFS by order dropping (ORDER_CTRL.DROP_EN, ORDERS), abstract obstructions on routing layers only | commit 36e6728 (SO08); release run at 1f8f148 | SO08 (whole run, --record), SO09 (--release), views V02 |
| 1.0 | the block as first signed off | commit 2ea0fd7 (SO06); release run at 8a44135 | SO06, SO07 (--release), views V01; rebuilt with the same figures in SO08 |

Each release is rebuilt from a clean checkout of its commit. At 739f498 or later, `make signoff` builds release 4.1 and signs it off at 833 ps, `make handoff` writes its views (build/dsic/handoff, with the functional SDC at 833 ps and at 941 ps), `make check-views` checks them, and `signoff run signoff/dsic.toml --only slack,clocks -D func_sdc=constraints/func_941.sdc --out build/signoff/t941` times the routed block at 941 ps. At 125a9e4 up to 2252600 the same commands build and check release 4.0, and at 96b8e21 up to a681af2 release 3.0. At 7302038 up to e5da185, `make signoff`, `make handoff` and `make check-views` build, sign off and check release 2.0 at 941 ps. At 1f8f148, `make signoff` builds release 1.0 from its sources and then ECO 1 on its routed block (build/dsic/final and build/eco1/final), `make handoff` writes the views of both (build/dsic/handoff and build/eco1/handoff), and `make check-views eco1-check-views` checks them. At 8a44135, `make final handoff` builds release 1.0 and its views. Sign-off's lock item compares the checkout's bench with the locked bench of today, which is release 1.1's; at 1f8f148 and 8a44135 the bench is release 1.0's (ECO 1's bench changes were patches there), so that item is not expected to pass at those commits; this was not run.

## Status of release 4.1

Release 4.1 is signed off by run SO16 (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone at 739f498 with an empty build folder and an empty HOME: SIGNOFF PASS with its goals and faults, and every own check passing) and the release run SO17 (`signoff run signoff/dsic.toml --release` at dda8450: SIGNOFF PASS, 30 passed, record 20 of 20). There is no pending list. Records: [runs/so16_release_4_1.rst](runs/so16_release_4_1.rst), [runs/v06_handoff_views_4_1.rst](runs/v06_handoff_views_4_1.rst), [runs/t03_timing_941.rst](runs/t03_timing_941.rst) and [runs/release_4_1.rst](runs/release_4_1.rst); runs and their commits are listed in [runs/README.rst](runs/README.rst). Its figures come from SO16 unless the row names another run; release 4.0's from SO14.

| Target | Limit | Release 4.1 | Release 4.0 |
|---|---|---|---|
| Core clock, setup at SS, func | 833 ps for the grade (specification's limit 941 ps), slack >= 0 | +21.7 ps at 833 ps; +129.7 ps at 941 ps (run T03) | +19.9 ps; +127.9 ps at 941 ps |
| Hold, every mode, FF and SS | slack >= 0 | +10.0 ps | +9.2 ps |
| Clock gates | every enable timed, every mode, SS and FF | 55 gates; worst gating setup +34.5 ps at SS, hold +70.2 ps at FF (flow's timing) | +34.7 ps, +62.4 ps |
| Throughput | >= 80 MS/s | 120 MS/s at 1.2 GHz (106.25 at 1.0625 GHz) | same |
| Retrain, tx_train to commit | <= 100,000 cycles | 69,080 at D = 255 | 69,080 |
| Estimate queue time, transform, compute after capture | QLAT exactly; 1,360 cycles; within (W - 6) S = 63,940 / 76,728 / 83,122 at T = 24 / 32 / 36 | QLAT exactly (unit runs qtime); 1,360 cycles; 47,216 / 65,761 / 76,898 (unit runs path_t24/t32/t36) | same |
| Receive latency | <= 4 cycles | 3 | 3 |
| Lowest preamble at which every bench window commits (dropping on) | <= -36 dBFS (goal) | -36 dBFS | -36 dBFS |
| Power, workload at TT | goal 72.0 mW at 1.2 GHz | 58.6 mW (memories 37.9 mW, of which 21.5 mW stated), 3,639 nJ | 58.7 mW, 3,641 nJ |
| Synthesized cells | estimate 50,000 | 50,144 | 49,668 |
| Die area | goal 29,500 um2; limit 35,260 | 206.172 x 138.240 um (28,501 um2) | same |
| Static IR drop per rail | <= 3% | 0.94% VDD, 0.93% VSS | 0.96%, 0.93%; at most 1.17% with the M8 straps moved (P05) |
| SLVT share of cells | <= 28% | 27.74% | 26.60% |
| Slice registers, reserved M7 tracks | <= 2 rows; no route | 0 rows; 0 shapes on the reserved tracks | 0; 0 |
| Scan | full scan, 8 chains | 9,029 flops, 0 wrong bits; 42 spare flops off the chains | 9,025 flops |
| Spare cells | about 1% of the cells, each kind within a stated distance | 462 spares and 42 tie cells in 42 clusters; every kind within 28.18 um (limit 30 um) | within 27.64 um |
| Four-state reset | no control output unknown | 0 unknown | 0 unknown |
| DRC, routing, LVS | no marker | 0 router violations, 0 DRC markers, LVS clean | same |
| Coverage | 90% of lines and branches | 99.4%, 98.4% | 99.4%, 98.4% |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| Faults of order dropping | each caught | 10 of 10 | 10 of 10 |
| Placed cells | ceiling 100,000 | 55,627 | 55,100 |
| Cells added by the layout | none | 5,483, of them 367 hold buffers on memory inputs and 504 spare and tie cells | 5,432 (660 on memory inputs) |
| Hand-off views | checked against the block | four of five view checks pass; the Liberty check fails at 56.3 ps against 41.65 ps (run V06) | four of five; 44.9 ps (V05) |

## Closed and open

Closed in release 4.1:

- A retrain no longer takes a training mark that an abandoned retrain left in the delay memory as the start of its window. With DELAY 245, a retrain abandoned after its mark at transmit sample 10 and sample 10 of the next numbering dropped, release 4.0 took estimate 255 as e0 of the retrain started at 132, captured the wrong window and committed 122 estimates early (RETRAIN_CYCLES 67,760 for 68,980). Only the mark read by estimate e0 now counts (specification, section 4.1). Unit runs t24_stale_mark and t36_stale_mark fail on release 4.0 and pass.
- STATUS and RETRAIN no longer read BUSY 0 with neither DONE nor FAIL in the cycle after the commit or failure edge (0x00000000, or 0x00000200 at a PIVOT failure, on release 4.0). BUSY, ARMED and FAIL_CAUSE now change at the edge that sets DONE or FAIL (*dsic Interface*, section 3.1). Unit runs t24_status_commit, t24_status_retrain and t24_status_pivot each place a read in that cycle; they fail on release 4.0 and pass.
- The LMS update's alignment assertion no longer stops simulation at T = 33 to 36 when ENABLE is set again about 30 cycles after a disable: the 0 to 1 write now clears the update pipeline's valid bits with the tap line's. Unit run t36_lms_restart fails on release 4.0 and passes. The assertion is unchanged.
- The specification and the interface now state seven rules that a reader of the ports could not find: the LMS updates that a disable cancels, estimates in flight at a disable or an enable, u_k(e - 6) after a dropped transmit pulse, FAIL_CAUSE cleared at the next start, ARMED kept by a write of ENABLE = 0 while disabled, bits outside the fields, and the cycle table at T = 32, which now gives the 65,761 cycles that the design takes.
- The block was laid out anew by release 4.0's flow, floorplan and constraints and signed off (SO16). The memory inputs take 367 hold buffers (660 in release 4.0), and 314 endpoints lie within 50 ps of failing (417).
- CI runs release 4.1: a clean clone with an empty HOME passed `.ci/run` at commit 637fadf in 11 min 32 s with the machine otherwise idle, and at dda8450 in 21 min 30 s beside the release run. Later commits change documents only.

Closed after release 4.1, in tests only (commit d16b106; no input of the RTL, the layout or sign-off's bench changed, so release 4.1's build and figures stand):

- A Gram engine whose decorrelation rounding takes a sum half a step plus one above an even quotient for a tie, and rounds it down, passed every CI step: the twelve runs of design.json decorrelate 23 windows and put no sum at that corner (`python3 tests/gen_cases.py --corners`). The rounding run, a further case of the same bench run by `make extra_runs` in CI, retrains on a window with one such sum in each decorrelated word and reads every coefficient; with the fault planted (tests/faults/decor_round_rest_bit0.patch) it fails from its first outputs after the commit, and sign-off's faults check plants it (tests, section 8). At d16b106 a clean clone with an empty HOME passed `.ci/run` in 5 min 44 s with the machine otherwise idle (the rounding run passes with 6,761 outputs and 127 reads compared), and `signoff run signoff/dsic.toml --only faults` in a clean clone caught 11 of 11 faults.

Open (weaknesses that stay with release 4.1):

- The reference model applies the LMS update of an estimate whose transmit sample e - 3 was sampled S cycles before a disable served at the edge of the next transmit pulse, which specification 3.7 cancels and the block cancels. The unit run miss_t36_disable_edge shows it and stays in as a listed miss; the model was not changed.
- The unit run t36_lms_restart catches its fault only through the design's assertion, which must be compiled in and stop the run; its outputs and coefficients match on release 4.0. The status runs read the register file's serve strobe and STATUS word inside the design, and their reads are placed for this bench's register clock and bridge latency (a drift fails the run, as each counts the reads at the outcome edge).
- The SLVT share is 27.74%, 0.26 points below the specification's limit of 28%, as the flow's timing repair left it; it was not steered.
- The Liberty views differ from sign-off by up to 56.3 ps at a port (rx_data hold at SS) against the check's 41.65 ps, so the Liberty view check fails (run V06). The check's stand-in for the mean clock arrival, the Liberty's longest tree path, lies 14.5 ps after sign-off's mean at SS and FF, with the clock skew at 50.4 ps (37.8 ps in release 4.0). The models carry the 5% derate on their input constraints but not on their clock-to-output arcs (run V05); the cause of the rest of the input hold difference was not separated. The integration notes give the margins the top must keep (section 13). For the same reason the self-test of the own checks (`make check-selftest` on SO16's build) passes 56 of its 57 cases and misses the Liberty check's expected pass on the build; the other checks' cases pass.
- The setup margin at 833 ps is 21.7 ps, with 314 endpoints within 50 ps.
- The rounding run is outside design.json's locked twelve runs, so sign-off's bench, coverage, mutants and gate-level checks do not run it; it runs at RTL in CI and in sign-off's faults check. Its window was built for phi3 and phi5 sums at one corner of the rounding; other corners of the decorrelation rounding (saturation of the rounded sum, exact ties of each parity) were not aimed at by it.
- Removing the reset term from the LMS decision gate passes every run: its register update_on is used only while u_valid is set, which the reset clears, so the fault is not visible at the ports (read from the RTL, not proved).
- Register groups without a reset take their inputs while a reset holds their gate open; each is reloaded before it is read, which the runs show but no proof covers.
- The gating checks were read from the flow's timing; sign-off checks every gate, but its report gives the worst path of each check, not each gate.
- The new layout keeps the die, the pins' edges, layers and stretches, the supply pins and the straps of release 4.0, but the pin placer put 106 of the 181 signal pins elsewhere along their stretches (clk_core and rst_core_n among them), and four scan chains grew by one flop and changed their polarity at scan_out; the pins were not held at release 4.0's positions. The top must read release 4.1's abstract and netlist (*dsic Integration Notes*, section 13.2).
- The drop with the top's M8 straps moved was not measured on release 4.1's layout (release 4.0: at most 1.17%, run P05).
- path_rx_early fails (listed miss, outside the arrival rule); no RTL address interlock in the solver's factor (the unit check covers T = 24, 32 and 36); a register-port reset spanning a rising but no falling clk_reg edge with a master that keeps its request can make a write act twice; full-scale received samples saturate z in the solver (P3); memory timing, power and IR rest on typical-only memory views and stated powers; ASAP7 has no LVS deck and no antenna rules; the locked bench cannot place a register write within the sample period.
- duplicates reports repeated declarations and case tables inside the solver and the Gram engine, and testbench code of the same shape, among them the unit benches' DUT hookups, clock and reset code and the planted-run helpers of the three unit scripts, the clock gate instances of the RTL and the generated netlists of the scan check's cases; they were read and left.

Release 4.0's closed and open items are in its records (runs SO14 and SO15) and in the history of this file at 2252600.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks, the bench on the project's cases beyond design.json's twelve runs (`make extra_runs`), synthesis and the layout flow through global placement and legalization (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan target check. Other targets:

| Target | Result |
|---|---|
| `make extra_runs` | the bench on the project's cases beyond the twelve runs of design.json (tests/extra_runs.sh; tests, section 8), build/dsic/extra_runs/ |
| `make synth` | synthesized netlist, build/dsic/synth/dsic.v |
| `make legalize` | placed block with stitched scan chains, build/dsic/pnr/10_placed.def |
| `make final` | clock trees, routing, fill, ECO and GDS, build/dsic/final/ |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode (the functional one at 833 and 941 ps), build/dsic/handoff/ |
| `make signoff` | the whole sign-off run with the project's own target checks; `SIGNOFF_FLAGS=--record` for a run of record |
| `make check-views` | the checks of the hand-off views against the routed block and the sign-off run |
| `make levels` | the model's table of retrains against preamble level (run record SO08, section 4), build/dsic/levels.txt |
| `make clock_report` | memory clock arrivals against their writers and readers, hold buffers on memory inputs, clock gate enable slack and port registers of the routed block at SS and FF, build/dsic/pnr/15_eco_clocks_ss.txt and _ff.txt |
| `make check-spares` | spare cell kinds, tied inputs and spacing on the routed block, and the list of spares, build/dsic/checks/spares.tsv |
| `make endpoints` | setup endpoints of a layout stage grouped by unit and cause (ENDPOINT_STAGE, default the global placement), build/dsic/pnr/STAGE_causes.txt |

A release is built from an empty build folder by `make signoff SIGNOFF_FLAGS=--record`, followed by `make handoff`, `make check-views` and `signoff run signoff/dsic.toml --release --out build/signoff/release`.

Each step is redone when the content of its inputs changes. `build/` may be an empty folder or a link to a cache folder; nothing below it is committed.

## Tools

The flow needs the installed `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) with their versions and the steps each runs, OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | behavioural models of the three macro types and the clock gate cell |
| model/ | bit-exact Python reference model and its self-check |
| tb/, tests/ | top-level testbench, case generator and cases, unit benches |
| constraints/ | SDC by mode (func at 833 ps, func_941 for the 1.0625 GHz grade, shift, capture) |
| flow/ | layout stage scripts and settings |
| tools/ | tool commands, synthesis and equivalence scripts |
| checks/ | the project's own target checks |
| signoff/ | sign-off configuration (dsic.toml), the locked limits and the pending list |
| tests/faults/ | faults planted in the RTL for sign-off's faults check |
| runs/ | run table and run records |
| doc/ | specification, interface, physical design, integration, review |
