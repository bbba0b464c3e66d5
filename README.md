# dsic: receive-chain digital self-interference canceller

dsic removes, for one receive chain of a four-stream full-duplex Wi-Fi access point, the transmit leakage that the analog canceller leaves behind. It forms a nonlinear estimate of the leakage from the transmit samples (a parallel Hammerstein filter over x, |x|^2 x and |x|^4 x, decorrelated across orders) and subtracts it from every received sample. Coefficients are solved from a 256-sample training window by a fixed-point Cholesky solver and then tracked by delayed LMS. The block is one flat ASAP7 level with nine SRAM macros, clocked at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with a 250 MHz register port. LINEAR_TAPS is 24 (40 coefficients, one sample every 10 cycles).

![Routed block of release 1.1, run SO08](doc/dsic_layout.png)

The picture is the routed block of release 1.1, drawn by `make eco1-picture` at commit 36e6728 (flow/picture.tcl) and scaled by `magick dsic_routed.png -resize 640x -colors 64`.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the floorplan, grid and ECO method in [doc/physical.rst](doc/physical.rst), the top-level owner's notes in [doc/integration.rst](doc/integration.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | Content | Built from | Sign-off |
|---|---|---|---|
| 1.1 | ECO 1 on release 1.0's routed block: retrains on preambles down to -36 dBFS by order dropping (ORDER_CTRL.DROP_EN, ORDERS), abstract obstructions on routing layers only | commit 36e6728 (SO08); release run at 1f8f148, which adds only SO08's figures | SO08 (whole run, --record), SO09 (--release), views V02 |
| 1.0 | the block as first signed off | commit 2ea0fd7 (SO06); release run at 8a44135 | SO06, SO07 (--release), views V01; rebuilt with the same figures in SO08 |

Each release is rebuilt from a clean checkout of its commit. At 1f8f148, `make signoff` builds release 1.0 from its sources and then ECO 1 on its routed block (build/dsic/final and build/eco1/final), `make handoff` writes the views of both (build/dsic/handoff and build/eco1/handoff), and `make check-views eco1-check-views` checks them. At 8a44135, `make final handoff` builds release 1.0 and its views. Sign-off's lock item at either commit compares the checkout's bench with the locked bench of today, which is release 1.1's, while the bench at those commits is release 1.0's (ECO 1's bench changes were patches), so that item is not expected to pass there; this was not run.

Since release 1.1 the mainline holds release 1.1's function in place: ECO 1's RTL, model, bench and case changes are part of the sources, and the ECO's patches, its build on the routed block, release 1.0's manifest and their CI steps are gone. The faults of order dropping and the commit-floor goal are in the mainline's sign-off configuration. The mainline is revision 2 in progress, which rebuilds the training path to its planned size in a smaller outline with the same function.

## Status of release 1.1

Release 1.1 is signed off by run SO08 (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone with an empty build folder: SIGNOFF PASS on both configurations and every own check passing on both layouts) and the release run SO09 (`signoff run signoff/dsic_eco1.toml --release` at 1f8f148). The ECO is the script eco/eco1.tcl on release 1.0's routed database, with the RTL, model and bench changes as patches in eco/ that the build applies to a copy of the repository. Its netlist is proved equal to the synthesis of the patched RTL (equiv) and checked against the patched RTL (rtl). The figures of release 1.1 come from SO08's ECO configuration, dsic_eco1, unless the row names another run; those of release 1.0 from SO06, which SO08's configuration dsic gave again.

| Target | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Core clock, setup at SS, func | 941 ps, slack >= 0 | +29.6 ps | +31.6 ps |
| Hold, every mode, FF and SS | slack >= 0 | +6.2 ps (shift and capture, FF); +9.1 ps in func | +6.0 ps; +9.1 ps |
| Throughput | >= 80 MS/s | 106.25 MS/s | 106.25 MS/s |
| Retrain, tx_train to commit | <= 100,000 cycles | 69,080 at D = 255 | 69,080 |
| Receive latency | <= 4 cycles | 3 | 3 |
| Lowest preamble at which every bench window commits (dropping on) | <= -36 dBFS (ECO goal) | -36 dBFS | fails below about -21 dBFS |
| Cells added, removed, resized, moved (frozen start: release 1.0) | goals 360, 0, 0; pins, pin order, outline, placement and clock tree kept | 320, 0, 0, 0; 589 nets rerouted | n/a |
| Static IR drop per rail | <= 3% | 1.52% VDD, 1.25% VSS (moved M8 straps not run again) | same; at most 1.83% with the top's M8 straps moved (P02) |
| Outline | die area <= 35,260 um2 | 229.500 x 153.630 um (35,258 um2) | same |
| SLVT share of cells | <= 28% | 7.73% | 7.61% |
| Slice registers, reserved M7 tracks | <= 2 rows; no route | 0 rows; 0 of 18,758 M7 shapes | 0; 0 of 18,597 |
| Scan | full scan, 8 chains | 13,117 flops, shift through all, 0 wrong bits | 13,079 flops |
| Four-state reset | no control output unknown | 0 unknown (patched RTL) | 0 |
| DRC, routing, LVS | no marker | 0 router violations, 0 DRC markers, LVS clean | same |
| Coverage | 90% of lines and branches | 98.7%, 97.4% | 98.5%, 97.2% |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | same |
| Faults of the change | each caught | 10 of 10 | n/a |
| Cells | ceiling 100,000 | 74,246 synthesized, 82,212 placed | 74,098, 81,892 |
| Power, workload at TT | none | 82.5 mW (55.8 mW memories) | 82.4 mW |
| Hand-off views | checked against the block | all five view checks pass (run V02) | V01 |

## Closed and open

Closed in release 1.1:

- Order dropping (specification, section 11): with ORDER_CTRL.DROP_EN set, a third- or fifth-order column whose pivot is below 2^36 is dropped in the 3x3 and the NxN solve, every NxN column of an order that the 3x3 dropped too, and the retrain commits with the rest; ORDERS gives the dropped columns. Finding P4 is closed: every bench window with dropping on commits from -12 down to -36 dBFS, and the model's first retrain at -36 dBFS cancels 34.5 dB (runs/so08_release_1_1.rst).
- Review of the change before the patch: findings E1 to E13 with their covers (doc/design_review.rst, section 2).
- Release 1.0's sources, constraints, scripts and configuration were locked by a manifest while release 1.1 was built; release 1.0's twelve bench runs passed on the patched RTL (run SO08).
- Abstract LEF with obstructions on routing layers only, reserved tracks open (checked by the view checks).
- Specification section 10.3 gives the solver's real structure (three real multipliers of four byte products each, about 3,600 registers).
- CI also runs the ECO's lock, design, bench, coverage and mutants on the patched copy, and release 1.0's bench on the patched RTL. A clean clone with an empty HOME passed `.ci/run` at commit f9776ec in 16 min 48 s, alone on the machine.

Closed in release 1.0 and unchanged: the specification, interface, physical design and integration notes; the bit-exact model and its cases; the full-size RTL; the testbench and unit benches; constraints by mode with every exception tabled; synthesis and the layout flow to GDS with scan; hand-off views; the project's own checks, each seen to fail on a bad input.

Open (weaknesses that stay with release 1.1):

- The bench does not cover an abandoned retrain after a drop, LMS moving the words of a dropped order, resets during a retrain with dropping on, or pivots at 2^36 - 1 and 2^36 + 1 (model tests only); no window has a negative NxN pivot with a nonzero Gram diagonal (design review, section 3).
- A commit with drops replaces a full set: after a rise from -24 to -12 dBFS without a retrain, the reduced set cancels 24.4 dB where release 1.0's full set cancelled 49.5 dB. Software chooses dropping per retrain.
- The training path is about 41,000 of the 74,200 synthesized cells, against a plan of 15,000 to 20,000.
- Full-scale received samples saturate z in the solver (P3).
- Memory timing, power and IR drop rest on typical-only memory views and stated memory powers, so they are estimates.
- ASAP7 has no LVS deck and no antenna rules: LVS traced the GDS's metal to the cells' pins, DRC ran the flow's deck on 74 of 368 windows, and antenna repair was never exercised.
- Three mutants survive, argued unreachable from the ports (tests/README.rst). The rtl check rests 1,405 of 40,437 compare points on random simulation, none of them in the ECO's logic.
- The bench cannot place a register write within the sample period, and register-port resets during traffic are placed by the specification's cycle budget.
- Hold margin is 6.2 ps at FF in the test modes (a scan input) and 9.1 ps in func mode.
- The Liberty views are up to 32.0 ps optimistic for input setup at SS against sign-off (run V02).
- The ECO's new flops went mostly into chain 3 (1,889 flops against 1,856 to 1,860 for the others), and four chains changed their polarity at scan_out (integration notes, section 9.4).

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
