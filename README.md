# ajaccio-bg

ajaccio-bg is the upstream burst generator of a four-port XGS-PON multi-ONU tester. It takes
bandwidth-map allocation structures from the downstream framer, looks up the emulated Alloc-ID and
ONU contexts, and builds each port's upstream bursts (preamble, delimiter, burst header, XGEM
frames with PRBS payload, RS(248,216) parity, trailer BIP and scrambling) on four 64-bit port
outputs. It is one flat block on ASAP7 cut to seven metal layers (M1 to M7), with a 1.1 GHz core
clock, about 80,000 cells and eight SRAM macros. The design is described in
doc/specification.rst, its ports and registers in doc/interface.rst.

![placed block](doc/images/ajaccio_bg_placed.png)

The placed block (373.68 x 95.04 um die, north up): the two Alloc-ID banks stand against the
north edge with the lookup logic between their pin edges, the ONU and profile memories sit in that
channel on the south edge, and the four staging memories stand on the south edge beside their
ports. Cell density is grey, macros green, signal pins red. Picture made by
scripts/layout_picture.py from run floorplan_r0.

## Status

The block is not signed off. Closed: the specification and its review, the reference model and
Murphi model, the whole RTL (frozen at commit d5c9e2c), the testbench with coverage and mutants,
the seven-layer technology set-up, the constraints of both modes, and the flow through
placement and scan stitching on the upright floorplan, all held by `make ci`. Open: the clock
tree costs 12,429 hold buffers and leaves setup 87 ps short after repair at global route; detailed
routing of the first pass had not finished when these figures were taken, so there is no final
database, GDS, DRC, LVS, power or IR figure and no whole sign-off run yet.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 909 ps at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | setup WNS -4.1 ps after placement (ideal clocks); -87 ps after the tree and repair at global route | floorplan_r0, route_first_pass |
| hold at FF, 8 ps uncertainty | +3 ps after repair at global route | route_first_pass |
| allocation structures accepted, at least 550 per us | 550.05 | bench, workload |
| port burst data rate, at least 9.95 Gb/s | 9.953 | bench, workload |
| allocation structure to its lane, at most 12 cycles | 12 (10 after acceptance, plus the phase wait) | RTL assertion, tests/unit |
| SLVT at most 25% of cells | 16.3% of the synthesized cells | scripts/check_vt.py |
| outline 4:1, 52% starting utilization | 371.52 x 92.88 um core, 52.4% at the floorplan | scripts/check_floorplan.py |
| grid at most 15% of M5 and M6 tracks, 25% of M7 | 9.8%, 8.9%, 13.3% | scripts/check_grid.py |
| static IR drop 3% per rail | not run | |
| GDS with no shape above M7 | not built | |
| planned size about 50,000 cells (sign-off bar 100,000) | 81,548 after synthesis | floorplan_r0 |
| scan shift through every chain, four-state reset | pass on the placed netlist, pass on the synthesized netlist | make scan-sim, make reset-sim |
| bench, coverage, mutants | 12 of 12 runs, coverage passed, 29 of 30 and 20 of 20 mutants | make ci |
| design review findings | table in doc/design_review.rst | |

The placement, bench, coverage, mutant and check figures come from commit c1fd5d3 (the RTL of
d5c9e2c); `make ci` passed on a clean checkout of it in 23 minutes. The clock-tree and
global-route figures come from the RTL before d5c9e2c on the same floorplan
(runs/route_first_pass.rst).

Other open items: the cell count is well above the plan's estimate; the design review's row DR-18
(a continuation whose head was dropped at the queue attaches behind the last inserted entry).

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur (apt package `rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lookup latency bench, sign-off of lock, design, bench, coverage and mutants, the flow through global placement and scan stitching, the early sign-off check, the floorplan, scan, grid and SLVT checks and the four-state reset simulation |
| `make cases` | regenerates tests/cases from the reference model |
| `make bench` | `signoff run signoff/ajaccio_bg.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, grid, scan swap, scan stitch and placement into build/flow |
| `make gds`, `make signoff` | clock tree, routing, final database and GDS, then the whole sign-off run |
| `make scan-sim`, `make reset-sim` | scan shift through every chain, four-state reset simulation |
| `make check-floorplan` | utilization, outline, macros, pins, grid tracks, routing layers and SLVT share |
| `make model` | the Murphi model of the context update (outside CI) |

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
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
