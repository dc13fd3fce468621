# ajaccio-bg

ajaccio-bg is the upstream burst generator of a four-port XGS-PON multi-ONU tester. It takes
bandwidth-map allocation structures from the downstream framer, looks up the emulated Alloc-ID and
ONU contexts, and builds each port's upstream bursts (preamble, delimiter, burst header, XGEM
frames with PRBS payload, RS(248,216) parity, trailer BIP and scrambling) on four 64-bit port
outputs. It is one flat block on ASAP7 cut to seven metal layers (M1 to M7), with a 1.1 GHz core
clock, about 80,000 cells and eight SRAM macros. The design is described in
doc/specification.rst, its ports and registers in doc/interface.rst.

![routed block](doc/images/ajaccio_bg_routed.png)

The routed block (373.68 x 95.04 um die, north up) from the GDS of run full_pass_a, routing
layers M2 (blue) to M7 (teal). The two Alloc-ID banks stand against the north edge and the four
staging memories on the south edge beside their ports. Picture made by scripts/gds_picture.py.

## Status

The block is not signed off. A clean checkout went through every stage to the GDS (run
full_pass_a, commit 7e6bcbd, whose flow is the one at the head) and the whole sign-off run was
made on it. Closed: the specification and its review, the reference model and Murphi model, the
RTL (frozen at commit 9e80b5f, reopened after d5c9e2c for design review finding DR-18, an
assertion behind a surviving mutant and register copies of the access strobe for run full_pass_a's
worst setup path), the testbench with coverage and mutants, the seven-layer
technology set-up, both modes' constraints, placement, scan, clock tree, routing with no router
violation, the GDS with nothing above M7, and the sign-off checks lvs, drc, routing, ir, power,
equiv, rtl, gatesim, crossings, macros, corners, sdc and exceptions. Open, each with its figure
in signoff/pending: setup and hold slack, clock pin slew at TT, data slew and four unbuffered
input ports (runs/full_pass.rst). The post-route ECO stage could not run on this OpenROAD and
was taken out of the flow.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 909 ps at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | setup WNS -74.9 ps, 16 endpoints, TNS 0.78 ns (sign-off, extracted) | full_pass_a |
| hold at FF, 8 ps uncertainty | -11.6 ps on 4 scan inputs (sign-off, extracted) | full_pass_a |
| clock pin slew at most 60 ps at TT | 190.9 ps, 289 of 18,751 pins over | full_pass_a |
| data slew at most 320 ps | 552 ps at SS, 24 pins over | full_pass_a |
| allocation structures accepted, at least 550 per us | 550.05 | bench, workload |
| port burst data rate, at least 9.95 Gb/s | 9.953 | bench, workload |
| allocation structure to its lane, at most 12 cycles | 12 (10 after acceptance, plus the phase wait) | RTL assertion, tests/unit |
| SLVT at most 25% of cells | 16.3% of the synthesized cells, 14.0% of the final cells with fill | full_pass_a, scripts/check_vt.py |
| outline 4:1, 52% starting utilization | 371.52 x 92.88 um core, 52.4% at the floorplan | scripts/check_floorplan.py |
| grid at most 15% of M5 and M6 tracks, 25% of M7 | 9.8%, 8.9%, 13.3% | scripts/check_grid.py |
| static IR drop 3% per rail | ir check passed | full_pass_a |
| GDS with no shape above M7 | pass | full_pass_a, scripts/check_gds_layers.py |
| power | 75.6 mW (sign-off estimate, macros from their Liberty only) | full_pass_a |
| planned size about 50,000 cells (sign-off bar 100,000) | 81,548 after synthesis | full_pass_a |
| scan shift through every chain, four-state reset | pass, 16 chains, 4,749 scan_out bits; pass | final netlist of full_pass_a |
| bench, coverage, mutants | 17 of 17 bench items, lines 98.2%, branches 97.4%, mutants 29 of 30 and 18 of 20 (three survivors, in the design review) | `make bench-full` at 931e597 |
| design review findings | table in doc/design_review.rst | |

The sign-off figures come from the whole sign-off run on full_pass_a's results (commit 7e6bcbd
for the flow, d5c9e2c for the RTL), recorded in runs/signoff.csv.

The figures of full_pass_a predate the RTL at 9e80b5f. Placement, timing and the sign-off checks
equiv and rtl have not been run on it.

Other open items: the cell count is well above the plan's estimate; repair after the clock tree
costs about 13,000 hold buffers.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur (apt package `rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lookup latency bench, sign-off of lock, design, bench, coverage and mutants, the flow through global placement and scan stitching, the early sign-off check, the floorplan, scan, grid and SLVT checks and the four-state reset simulation |
| `make cases` | regenerates tests/cases from the reference model |
| `make bench` | `signoff run signoff/ajaccio_bg.toml --only lock,design,bench`: the twelve cases, every port unit against the reference model's bursts and the first burst after each PHASE write within 24 units of its position (what is not checked is listed in the specification, section Verification figures) |
| `make place` | synthesis, floorplan, grid, scan swap, scan stitch and placement into build/flow |
| `make gds` | clock tree, global route and its repair (`make grt`), detailed routing, final database and GDS |
| `make views` | hand-off views of the final database in build/flow/views (GDS, netlist, SPEF, abstract LEF, Liberty at the slow and fast corners, SDC of `func` and `shift`), each read back by a tool that takes it, with the summary in build/flow/reports/views.rpt |
| `make views-faults` | six spoilt copies of the views (cut files, a missing port), each of which its check must refuse |
| `make signoff` | `make gds`, then the whole sign-off run recorded in runs/signoff.csv, `make final-checks` and `make views` |
| `make final-checks` | scan shift, four-state reset, floorplan, scan, grid and SLVT checks on the final netlist |
| `make scan-sim`, `make reset-sim` | scan shift through every chain, four-state reset simulation |
| `make check-floorplan` | utilization, outline, macros, pins, grid tracks, routing layers and SLVT share |
| `make model` | the Murphi model of the context update (outside CI) |
| `make doc-tables` | pin, supply-pin, macro and grid tables of the integration notes and the power grid record, from the floorplan |
| `make handoff-figures` | the closing run's drop, power, clock and scan figures for those documents, and the drop picture, from `build/signoff/full` |

`build/` holds every result and is never committed.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `ajaccio_bg` |
| models/ | behavioural models of the four SRAM macro types |
| model/ | Python reference model, case generator and its tests; model/murphi the Murphi model |
| tb/, tests/ | self-checking testbench, its case files (tests/cases, generated) and the unit bench |
| constraints/ | SDC for the `func` and `shift` modes |
| tech/ | the seven-layer technology set-up and its check |
| flow/ | synthesis, floorplan, grid, scan, placement, clock-tree, routing and GDS stages |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, integration notes, power grid and static drop |
| runs/ | run table and records |
