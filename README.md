# dsic: receive-chain digital self-interference canceller

dsic removes, for one receive chain of a four-stream full-duplex Wi-Fi access point, the transmit leakage that the analog canceller leaves behind. It forms a nonlinear estimate of the leakage from the transmit samples (a parallel Hammerstein filter over x, |x|^2 x and |x|^4 x, decorrelated across orders) and subtracts it from every received sample. Coefficients are solved from a 256-sample training window by a fixed-point Cholesky solver and then tracked by delayed LMS. The block is one flat ASAP7 level with nine SRAM macros, clocked at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with a 250 MHz register port. LINEAR_TAPS is 24 (40 coefficients, one sample every 10 cycles).

![Routed block of run SO06](doc/dsic_layout.png)

The picture is the routed block of the release, drawn by `make backend_picture` (flow/picture.tcl) and scaled by `magick dsic_routed.png -resize 640x -colors 64`.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the floorplan and grid in [doc/physical.rst](doc/physical.rst), the top-level owner's notes in [doc/integration.rst](doc/integration.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.0 of the block is signed off. The release run SO07 (`signoff run signoff/dsic.toml --release`, record in [runs/release_1_0.rst](runs/release_1_0.rst)) ended SIGNOFF PASS with no item pending (there is no signoff/pending file), on the build of the closure run SO06: a fresh clone at commit 2ea0fd7, built from an empty build folder by `make signoff`, which passed sign-off and every one of the project's own checks ([runs/so06_closure.rst](runs/so06_closure.rst)). The release run was made at commit 8a44135, which adds only the record of SO06 to 2ea0fd7. Later commits change documents and run records only. The hand-off views were built from that block by `make handoff` and checked against it (run V01). The figures below come from SO06 and SO07 unless the row names another run. Runs and their commits are listed in [runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, func | 941 ps, slack >= 0 | +31.6 ps | SO06 |
| Placed setup at SS, before the clock tree | within 5% of the period (-47 ps) | +9.8 ps | SO06 build |
| Hold, every mode, FF and SS | slack >= 0 | +6.0 ps (shift and capture, FF); +9.1 ps in func | SO06 |
| Register clock and test modes | 4.0 ns; 10 ns in shift and capture | met (+185.6 ps worst in test modes) | SO06 |
| Port budgets, uncertainty, 5% and 10% derates | specification's limits | sdc, constrained, exceptions pass | SO06 |
| Throughput | >= 80 MS/s | 106.25 MS/s (10 cycles a sample) | SO06 |
| Retrain, tx_train to commit | <= 100,000 cycles | 69,080 at D = 255 | SO06 |
| Receive latency | <= 4 cycles | 3 | SO06 |
| Static IR drop per rail | <= 3% | 1.52% VDD, 1.25% VSS; at most 1.83% with the top's M8 straps moved | SO06, P02 |
| Outline | die area <= 35,260 um2, 3:2 | 229.500 x 153.630 um (35,258 um2) | SO06 |
| SLVT share of cells | <= 28% | 7.61% | own check, SO06 |
| Starting utilization | 52% | 52.03% | own check, SO06 |
| Slice registers after routing | <= 2 rows | 0 rows | own check, SO06 |
| Reserved M7 tracks | no route on them | 0 of 18,597 M7 shapes | own check, SO06 |
| Scan | 8 chains, full scan | 7 on clk_core, 1 on clk_reg; shift through all, 0 wrong bits | own check, SO06 |
| Four-state reset | no control output unknown | 0 unknown | own check, SO06 |
| DRC, routing, LVS | no marker | 0 router violations, 0 DRC markers, LVS clean | SO06 |
| Coverage | 90% of lines and branches | 98.5%, 97.2% | SO06 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | SO06 |
| Cells | planned 74,100 synthesized, 81,900 placed (specification, section 10.3); ceiling 100,000 | 74,098 synthesized, 81,892 placed | SO06 |
| Power, workload at TT | none | 82.4 mW (55.8 mW memories) | SO06 |

## Closed and open

Closed:

- Specification (with the planned size by unit), interface, physical design, integration notes for the released block and the review table (findings R1 to R10, P1 to P7, S1 to S5 and C1 to C6, each with its cover) in doc/.
- Bit-exact Python reference model (model/) that writes the bench's cases (tests/gen_cases.py, tests/cases/).
- Full-size RTL of every unit with the nine macros behind wrappers, LINEAR_TAPS = 24 (run S01). The RTL was frozen at commit 05b3772 (run F01) and changed since only for failing bench runs: the second review's fixes (run SO03) and the diagonal load taken when the training window is complete (finding C6, commit 41ed147).
- Top-level testbench written from the specification: twelve runs, all passing (9.5 s in SO06), with register-port resets across back-to-back requests in every phase of a running retrain, a core reset in the middle of the solve, and the commit with exactly seven estimates under the solved transform; unit benches of every unit in tests/unit/.
- Constraints by mode, with every exception tabled with its modes, endpoints and reason (integration notes, section 7.1); the hold false paths between the clocks apply in func mode only.
- Synthesis, the layout flow from floorplan to GDS with scan, a supply grid that holds the drop within 3% wherever the top's M8 straps fall at their pitch (run P02), clock trees, routing, fill and a scripted ECO stage that also restores the hold margin.
- Hand-off views (`make handoff`): GDS, abstract LEF with the reserved tracks open, Liberty and SPEF at SS, TT and FF, netlist, and SDC for func, shift and capture written flat; each checked against the signed-off block (run V01).
- CI: lock, design, bench, coverage and mutants; the flow through legalization; equivalence of the placed netlist; the early sign-off on the placed DEF; the floorplan and scan target check. A clean clone with an empty HOME passed it at commit 38931fb in 12 min 33 s.
- The whole sign-off from a clean checkout (SO06, SIGNOFF PASS with --record) and the release run (SO07, SIGNOFF PASS with --release), with the project's own checks (checks/), each seen to fail on a bad input. The flat-timing check across a hierarchy does not apply, because the block is one flat level. No item is pending: the project has no signoff/pending file.

Open (weaknesses that stay with the release):

- The training path is about 41,000 of the 74,100 synthesized cells, against a plan of 15,000 to 20,000; three-multiplier products in the Gram engine and narrower Gram words are untried.
- A retrain needs a preamble above about -21 dBFS (finding P4), and full-scale received samples saturate z in the solver (P3).
- Memory timing, power and IR drop rest on typical-only memory views and stated memory powers, so they are estimates.
- ASAP7 has no LVS deck and no antenna rules: LVS traced the GDS's metal to the cells' pins, DRC ran the flow's deck on 74 of 368 windows, and antenna repair was never exercised.
- Three mutants survive, argued unreachable from the ports (tests/README.rst). The rtl check rests 1,403 of 40,323 compare points on random simulation.
- The bench cannot place a register write within the sample period, and register-port resets during traffic are placed by the specification's cycle budget, which a monitor outside the bench confirmed once.
- Hold margin is 6.0 ps at FF in the test modes (a scan input) and 9.1 ps in func mode.
- The Liberty views are up to 31.6 ps optimistic for input setup at SS against sign-off, which launches from the late arrival of the reference register and keeps a driving cell (run V01).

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
| `make signoff` | the whole sign-off run and the project's own target checks; `SIGNOFF_FLAGS=--record` for a run of record |
| `make check-views` | the checks of the hand-off views against the routed block and the sign-off run |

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
| signoff/ | sign-off configuration and locked limits (a pending list would stand here) |
| runs/ | run table and run records |
| doc/ | specification, interface, physical design, integration, review |
