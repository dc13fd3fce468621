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

The block is not signed off. It has been taken through placement. Clock tree, routing, GDS and
the full sign-off run have not been run yet, so timing, power, IR drop, DRC and LVS are open.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 909 ps at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | setup WNS -4.1 ps, TNS -6.4 ps after placement, ideal clocks | floorplan_r0 |
| hold at FF, 8 ps uncertainty | -11.9 ps after placement, before hold repair | floorplan_r0 |
| allocation structures accepted, at least 550 per us | 550.05 | bench, workload |
| port burst data rate, at least 9.95 Gb/s | 9.953 | bench, workload |
| allocation structure to its lane, at most 12 cycles | 12 (10 after acceptance, plus the phase wait) | RTL assertion, tests/unit |
| SLVT at most 25% of cells | 16.3% of the synthesized cells | scripts/check_vt.py |
| outline 4:1, 52% starting utilization | 371.52 x 92.88 um core, 52.4% at the floorplan | scripts/check_floorplan.py |
| grid at most 15% of M5 and M6 tracks, 25% of M7 | 9.8%, 8.9%, 13.3% | scripts/check_grid.py |
| static IR drop 3% per rail | not run | |
| GDS with no shape above M7 | not built | |
| planned size about 50,000 cells (sign-off bar 100,000) | 81,548 after synthesis | floorplan_r0 |
| bench, coverage, mutants | 12 of 12 runs, coverage passed, 29 of 30 and 20 of 20 mutants | signoff --only |
| design review findings | table in doc/design_review.rst | |

The figures come from the RTL and flow of commit 46661b9 (runs/place_lanes_2bytes.rst and the
sign-off runs of the bench, coverage and mutants on that RTL).

Open items: clock tree, scan stitching, routing, GDS and the whole sign-off run; the lookup's
edge-3 arithmetic is the worst path at placement; the cell count is well above the plan's
estimate; the design review's row DR-18 (a continuation whose head was dropped at the queue).

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur (apt package `rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lookup latency bench, sign-off of lock, design, bench, coverage and mutants, the flow through placement, the early sign-off check and the floorplan checks |
| `make cases` | regenerates tests/cases from the reference model |
| `make bench` | `signoff run signoff/ajaccio_bg.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, grid, scan swap and placement into build/flow |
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
| flow/ | synthesis, floorplan, grid, scan and placement stages |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
