# dsic: receive-chain digital self-interference canceller

dsic removes, for one receive chain of a four-stream full-duplex Wi-Fi access point, the transmit leakage that the analog canceller leaves behind. It forms a nonlinear estimate of the leakage from the transmit samples (a parallel Hammerstein filter over x, |x|^2 x and |x|^4 x, decorrelated across orders) and subtracts it from every received sample. Coefficients are solved from a 256-sample training window by a fixed-point Cholesky solver and then tracked by delayed LMS. The block is one flat ASAP7 level with nine SRAM macros, clocked at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with a 250 MHz register port. LINEAR_TAPS is 24 (40 coefficients, one sample every 10 cycles).

![Routed block of release 2.0, run SO10](doc/dsic_layout.png)

The picture is the routed block of release 2.0, drawn by `make backend_picture` (flow/picture.tcl) in the build of run SO10 and scaled by `magick dsic_routed.png -resize 640x -colors 64`.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the floorplan, grid and scan in [doc/physical.rst](doc/physical.rst), the top-level owner's notes in [doc/integration.rst](doc/integration.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | Content | Built from | Sign-off |
|---|---|---|---|
| 2.0 | revision 2: the training path rebuilt to its planned size (20,439 of 52,895 synthesized cells, from 40,874 of 74,246) with the function of release 1.1, in a die of 207.738 x 139.320 um (28,942 um2, from 35,258) | commit 7302038 (SO10); release run at efdf76d, which adds only SO10's figures | SO10 (whole run from a clean checkout, --record), SO11 (--release), views V03, moved-strap drop P03 |
| 1.1 | ECO 1 on release 1.0's routed block: retrains on preambles down to -36 dBFS by order dropping (ORDER_CTRL.DROP_EN, ORDERS), abstract obstructions on routing layers only | commit 36e6728 (SO08); release run at 1f8f148 | SO08 (whole run, --record), SO09 (--release), views V02 |
| 1.0 | the block as first signed off | commit 2ea0fd7 (SO06); release run at 8a44135 | SO06, SO07 (--release), views V01; rebuilt with the same figures in SO08 |

Each release is rebuilt from a clean checkout of its commit. At 7302038 or later, `make signoff` builds release 2.0 and signs it off, `make handoff` writes its views (build/dsic/handoff) and `make check-views` checks them. At 1f8f148, `make signoff` builds release 1.0 from its sources and then ECO 1 on its routed block (build/dsic/final and build/eco1/final), `make handoff` writes the views of both (build/dsic/handoff and build/eco1/handoff), and `make check-views eco1-check-views` checks them. At 8a44135, `make final handoff` builds release 1.0 and its views. Sign-off's lock item compares the checkout's bench with the locked bench of today, which is release 1.1's; at 1f8f148 and 8a44135 the bench is release 1.0's (ECO 1's bench changes were patches there), so that item is not expected to pass at those commits; this was not run.

Release 2.0 holds release 1.1's function in the mainline's sources: ECO 1's RTL, model, bench and case changes were merged in place, and the ECO's patches, its build on the routed block and release 1.0's manifest left with them.

## Status of release 2.0

Release 2.0 is signed off by run SO10 (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone at 7302038 with an empty build folder: SIGNOFF PASS with its goals and faults, and every own check passing) and the release run SO11 (`signoff run signoff/dsic.toml --release` at efdf76d: SIGNOFF PASS, 30 passed, record 20 of 20). There is no pending list. Records: [runs/so10_revision_2.rst](runs/so10_revision_2.rst), [runs/v03_handoff_views_2_0.rst](runs/v03_handoff_views_2_0.rst), [runs/release_2_0.rst](runs/release_2_0.rst) and [runs/p03_ir_offsets_2_0.rst](runs/p03_ir_offsets_2_0.rst); runs and their commits are listed in [runs/README.rst](runs/README.rst). Its figures come from SO10 unless the row names another run.

| Target | Limit | Release 2.0 | Release 1.1 |
|---|---|---|---|
| Core clock, setup at SS, func | 941 ps, slack >= 0 | +21.4 ps | +29.6 ps |
| Hold, every mode, FF and SS | slack >= 0 | +9.9 ps | +6.2 ps |
| Throughput | >= 80 MS/s | 106.25 MS/s | 106.25 MS/s |
| Retrain, tx_train to commit | <= 100,000 cycles | 69,080 at D = 255 | 69,080 |
| Compute after capture, T = 24 / 32 / 36 | (W - 6) S = 63,940 / 76,728 / 83,122 | 47,216 / 65,763 / 76,898 | 45,574 / 60,962 / 69,896 |
| New transform after the complete window | 1,360 cycles (model) | 1,360 in every unit-bench run | 1,363 to 1,376 |
| Receive latency | <= 4 cycles | 3 | 3 |
| Lowest preamble at which every bench window commits (dropping on) | <= -36 dBFS (goal) | -36 dBFS | -36 dBFS |
| Synthesized cells | goal 53,000 | 52,895 | 74,246 |
| Training path, synthesized cells | 20,000 aimed at | 20,439 (missed by 2.2%) | 40,874 |
| Die area | goal 29,000 um2; limit 35,260 | 207.738 x 139.320 um (28,942 um2) | 229.500 x 153.630 um (35,258 um2) |
| Power, workload at TT | goal 82.5 mW | 79.6 mW (56.1 mW memories) | 82.5 mW |
| Static IR drop per rail | <= 3% | 1.49% VDD, 1.46% VSS; moved M8 straps in P03 | 1.52%, 1.25% |
| SLVT share of cells | <= 28% | 15.40% | 7.73% |
| Slice registers, reserved M7 tracks | <= 2 rows; no route | 0 rows; 0 shapes on the 1,082 reserved tracks | 0; 0 |
| Scan | full scan, 8 chains | 9,025 flops, shift through all, 0 wrong bits | 13,117 flops |
| Four-state reset | no control output unknown | 0 unknown | 0 |
| DRC, routing, LVS | no marker | 0 router violations, 0 DRC markers, LVS clean | same |
| Coverage | 90% of lines and branches | 99.4%, 98.5% | 98.7%, 97.4% |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 19 of 20 |
| Faults of order dropping | each caught | 10 of 10 | 10 of 10 |
| Placed cells | ceiling 100,000 | 58,353 | 82,212 |
| Cells added by the layout | none | 5,540 (hold 1,156, repair 3,500, scan 381, clock 327, ports 176) | 7,910 |
| Hand-off views | checked against the block | all five view checks pass (run V03) | V02 |

## Closed and open

Closed in release 2.0:

- The training path is rebuilt (specification, section 12): retrain control 1,544, Gram engine 5,474 and Cholesky solver 13,421 synthesized cells, from 2,429, 14,072 and 24,373, with every port output, register read and cycle count of the twelve locked runs unchanged. The model is unchanged.
- The new transform takes effect 1,360 cycles after the complete window, as the model has it; release 1.1 took 1,363 to 1,376 cycles, which no locked run probes.
- The block fits a die of 28,942 um2 by the 52% rule on its own netlist; synthesized cells and power are within their goals.
- The floorplan was laid out anew for the smaller outline, with the pins on the same edges in the same order, every third M7 track reserved on the top's grid, and a supply grid for the new outline (integration notes, section 10).
- Cells added by the layout fell from 7,910 to 5,540: chains grouped by clock gate, scan enable groups filled, the smaller training path and floorplan (run SO10, section 3).
- The training path's unit bench drives the boundary alone, compares every output with the model at T = 24, 32 and 36, measures each phase against the cycle limit, and covers the transform's time (windows at 1,359, 1,360 and 1,361 cycles), an abandoned retrain after a drop, a core reset in each phase of the solve with dropping on, a negative NxN pivot with a nonzero Gram diagonal, and pivots at 2^36 - 1, 2^36 and 2^36 + 1 (tests/unit/README.rst).
- Review findings A1 to A16 with their covers (doc/design_review.rst, section 4).
- CI runs revision 2 alone: a clean clone with an empty HOME passed `.ci/run` at commit 90d12d7 in 13 min 15 s, with the release run SO11 running beside it, and again at 4e64a44 in 9 min 45 s.

Open (weaknesses that stay with release 2.0):

- The training path is 20,439 synthesized cells against the 20,000 aimed at. The solver's two 33 x 32 multipliers, which the cycle limit at T = 36 needs, take about 4,700 cells.
- The run path_rx_early of the training path bench fails: received samples that arrive before estimate e0 are not captured and the retrain fails with CAPTURE, where the model commits. The stream is outside the arrival rule, and the specification lets the capture start at e0. It stays as a listed miss, as on release 1.1.
- The solver's factor relies on its schedule to keep a read away from a pending write of the same word; no address comparison or assertion checks it (finding A8).
- At T = 32 and 36 the solve ends later than in release 1.1, which moves the point at which a stream far outside the arrival rule meets a solver still running at ec; a 3x3 pivot failure is reported as the model reports it, before the 1,360-cycle mark.
- Hold buffers remain for three causes whose fix changes the clock trees or the test plan: the clk_reg to clk_core crossing (260), memory inputs (640) and scan links across far tree branches (173) (run SO10, section 3).
- Full-scale received samples saturate z in the solver (P3).
- Memory timing, power and IR drop rest on typical-only memory views and stated memory powers, so they are estimates.
- ASAP7 has no LVS deck and no antenna rules: LVS traced the GDS's metal to the cells' pins, and antenna repair was never exercised.
- The bench cannot place a register write within the sample period, and register-port resets during traffic are placed by the specification's cycle budget.
- The Liberty views are up to 36.8 ps optimistic for input setup against sign-off, within the check's tolerance of 47 ps (run V03).
- duplicates reports repeated declarations and case tables inside the solver and the Gram engine, and testbench code of the same shape; they were read and left.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks, synthesis and the layout flow through global placement and legalization (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of the placed netlist against the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan target check. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, build/dsic/synth/dsic.v |
| `make legalize` | placed block with stitched scan chains, build/dsic/pnr/10_placed.def |
| `make final` | clock trees, routing, fill, ECO and GDS, build/dsic/final/ |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, build/dsic/handoff/ |
| `make signoff` | the whole sign-off run with the project's own target checks; `SIGNOFF_FLAGS=--record` for a run of record |
| `make check-views` | the checks of the hand-off views against the routed block and the sign-off run |
| `make levels` | the model's table of retrains against preamble level (run record SO08, section 4), build/dsic/levels.txt |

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
| constraints/ | SDC by mode (func, shift, capture) |
| flow/ | layout stage scripts and settings |
| tools/ | tool commands, synthesis and equivalence scripts |
| checks/ | the project's own target checks |
| signoff/ | sign-off configuration (dsic.toml), the locked limits and the pending list |
| tests/faults/ | faults planted in the RTL for sign-off's faults check |
| runs/ | run table and run records |
| doc/ | specification, interface, physical design, integration, review |
