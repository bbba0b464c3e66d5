# dsic: receive-chain digital self-interference canceller

dsic removes, for one receive chain of a four-stream full-duplex Wi-Fi access point, the transmit leakage that the analog canceller leaves behind. It forms a nonlinear estimate of the leakage from the transmit samples (a parallel Hammerstein filter over x, |x|^2 x and |x|^4 x, decorrelated across orders) and subtracts it from every received sample. Coefficients are solved from a 256-sample training window by a fixed-point Cholesky solver and then tracked by delayed LMS. The block is one flat ASAP7 level with nine SRAM macros, clocked at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with a 250 MHz register port. LINEAR_TAPS is 24 (40 coefficients, one sample every 10 cycles).

![Placed and routed block](doc/dsic_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the floorplan and grid in [doc/physical.rst](doc/physical.rst), the top-level owner's notes in [doc/integration.rst](doc/integration.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is signed off: the whole sign-off run SO05 (commit c8460ee, record in [runs/so05_read_register_strips.rst](runs/so05_read_register_strips.rst)) ended SIGNOFF PASS, and the project's own checks passed on the same layout. It follows the fixes for the second review of the plan (findings S1 to S5 in doc/design_review.rst, run SO03), which changed the RTL frozen at 05b3772 in three places, each named with its failing test. The figures below come from SO05 unless the row names another run. Runs and their commits are listed in [runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, func | 941 ps, slack >= 0 | +26.3 ps | SO05 |
| Placed setup at SS, before the clock tree | within 5% of the period (-47 ps) | +11.1 ps | PL06 |
| Hold, every mode, FF and SS | slack >= 0 | +9.5 ps (FF) | SO05 |
| Register clock, test modes | 4.0 ns; 10 ns in shift and capture | met (+171.1 ps worst in test modes) | SO05 |
| Port budgets, uncertainty, 5% and 10% derates | specification's limits | sdc, constrained, exceptions pass | SO05 |
| Throughput | >= 80 MS/s | 106.25 MS/s (10 cycles a sample) | SO05 |
| Retrain, tx_train to commit | <= 100,000 cycles | 69,080 at D = 255 | SO05 |
| Receive latency | <= 4 cycles | 3 | SO05 |
| Static IR drop per rail | <= 3% | 2.67% worst (18.7 mV); VSS 2.02% in P01 | SO05, P01 |
| SLVT share of cells | <= 28% | 8.59% | own check, SO05 layout |
| Starting utilization | 52% | 52.01% | own check, SO05 layout |
| Outline | rectangle 3:2 | die 229.500 x 153.630 um (35,258 um2), core 227.340 x 151.470 um | F01, kept since |
| Slice registers after routing | <= 2 rows | 0 rows | own check, SO05 layout |
| Reserved M7 tracks | no route on them | 0 of 16,209 M7 shapes | own check, SO05 layout |
| Scan | 8 chains, full scan | 7 on clk_core, 1 on clk_reg; shift through all, 0 wrong bits | own check, SO05 layout |
| Four-state reset | no control output unknown | 0 unknown | own check, SO05 RTL |
| DRC, routing, LVS | no marker | 0 router violations, 0 DRC markers, LVS clean | SO05 |
| Coverage | 90% of lines and branches | 98.5%, 97.2% | SO05 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | SO05 |
| Cells | about 50,000 (estimate); ceiling 100,000 | 74,590 synthesized, 82,241 placed | SO05 |
| Power, workload at TT | none | 83.1 mW (55.8 mW memories) | SO05 |

## Closed and open

Closed:

- Specification, interface, physical design, integration notes and review table (findings R1 to R10, P1 to P7 and S1 to S5, each with its cover) in doc/.
- Bit-exact Python reference model (model/) that writes the bench's cases (tests/gen_cases.py, tests/cases/).
- Full-size RTL of every unit with the nine macros behind wrappers, LINEAR_TAPS = 24 (run S01). The RTL was frozen at commit 05b3772 (run F01) and changed since only for the second review's failing tests (run SO03). The die outline of the freeze is kept by the floorplan.
- Top-level testbench written from the specification: twelve runs, all passing in 8.5 s (SO05), with the three FIGURE lines, including requests held through a register-port reset; unit benches of every unit in tests/unit/.
- Second review of the plan: S2 (received numbering from transmit sample 0), S3 (bridge abandons a request dropped in a register-port reset) and S5 (no commit without seven shadow words under the solved transform) fixed; S1 (coefficient read without samples) and S4 (LMS after a failed retrain) already handled; each shown by a bench run.
- Constraints by mode, synthesis, the layout flow from floorplan to GDS with scan, setup repair at legalization, read registers of the wide memories fenced along their pin edges (placed setup +11.1 ps, PL06), clock trees, routing, fill and a scripted ECO stage, and the hand-off views (`make handoff`).
- CI: lock, design, bench, coverage and mutants; the flow through legalization; equivalence of the placed netlist; the early sign-off on the placed DEF; the floorplan and scan target check. A clean clone with an empty HOME passed it at c8460ee in 14 min 37 s.
- The whole sign-off (SO05, SIGNOFF PASS) and the project's own checks (checks/), each seen to fail on a bad input. The flat-timing check across a hierarchy does not apply, because the block is one flat level. signoff/pending is empty.
- doc/physical.rst gives the figures of the current layout.

Open:

- The cell count is about 50% over the estimate of 50,000, mostly in the training path (about 40,000 cells against a plan of 15,000 to 20,000). Three-multiplier products in the Gram engine and narrower Gram words are untried.
- A retrain needs a preamble above about -21 dBFS (finding P4), and full-scale received samples saturate z in the solver (P3).
- Memory timing and power rest on typical-only views and stated estimates, so slack into the memories, power and IR drop are estimates. The IR drop holds only with the top's M8 straps where the integration notes place them.
- ASAP7 has no LVS deck and no antenna rules: LVS traced the GDS's metal to the cells' pins, DRC ran the flow's deck on a sample of windows, and antenna repair was never exercised.
- Three mutants survive, argued unreachable from the ports (tests/README.rst). The rtl check rests part of its compare points (1,404 of 40,230) on random simulation.
- No bench run shows that exactly seven estimates under the solved transform suffice for a commit (only the model's tests do), and register-port resets are swept across single requests with the streams idle.
- Hold margin at FF is 9.5 ps.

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
| `make signoff` | the whole sign-off run and the project's own target checks |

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
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table and run records |
| doc/ | specification, interface, physical design, integration, review |
