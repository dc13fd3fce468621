# ajaccio-bg

ajaccio-bg is the upstream burst generator of a four-port XGS-PON multi-ONU tester. It takes
bandwidth-map allocation structures from the downstream framer, looks up the emulated Alloc-ID and
ONU contexts, and builds each port's upstream bursts (preamble, delimiter, burst header, XGEM
frames with PRBS payload, RS(248,216) parity, trailer BIP and scrambling) on four 64-bit port
outputs. It is one flat block on ASAP7 cut to seven metal layers (M1 to M7), with a 1.1 GHz core
clock, about 80,000 cells and eight SRAM macros. The design is described in
doc/specification.rst, its ports and registers in doc/interface.rst.

![routed block](doc/images/ajaccio_bg_routed.png)

The routed block (373.68 x 95.04 um die, north up) from the GDS of run closing_e, routing
layers M2 (blue) to M7 (teal, the vertical supply straps). The two Alloc-ID banks stand in the
middle facing the lookup channel, and the four staging memories on the south edge beside their
ports. Picture made by `make picture-routed` (scripts/gds_picture.py).

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| v1.0 tag, first set | 99fb8bb | closing_a | not signed off: `SIGNOFF FAIL ajaccio_bg (not signed off): 25 passed; failed: electrical; open: slack, clocks` (setup -71 ps, hold -3 ps at the final stage, runs/closing_a.rst) |
| 1.0 | 221f265 (RTL 9e80b5f) | closing_e | `SIGNOFF PASS ajaccio_bg: 27 passed` from one `make signoff` in a clean checkout (runs/closing_e.rst) |
| 1.1 | not released | eco_o, latest (runs/eco_late_head_drop.rst, stage of e2be48b) | not signed off: `SIGNOFF OPEN ajaccio_bg_late_head_drop (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, levels` (second sign-off run, with the four pending rows of eco_g that the recorded run failed on removed; open: hold -0.065 ps at one scan link of release 1.0; section Release 1.1) |
| 1.1 | not released | eco_g (runs/eco_late_head_drop.rst, scripts before ded0b4f) | not signed off: `SIGNOFF FAIL ajaccio_bg_late_head_drop (not signed off): 25 passed; failed: routing, lvs, clocks; open: slack, goals` (shorts of scan enable nets over added cells, one clock pin's slew; section Release 1.1) |
| 1.1 | not released | eco_f (runs/eco_late_head_drop.rst) | not signed off: `SIGNOFF FAIL ajaccio_bg_late_head_drop (not signed off): 26 passed; failed: routing, lvs; open: slack, goals` (routing and LVS on the shorts of a trial route; section Release 1.1) |
| 1.1 | not released | eco_d (runs/eco_late_head_drop.rst) | not signed off: `SIGNOFF FAIL ajaccio_bg_late_head_drop (not signed off): 24 passed; failed: routing, drc, lvs, electrical, record; open: slack, goals` (the four failed checks on pending rows of eco_a that no longer match) |

The v1.0 tag was first set at 99fb8bb, on the database of run closing_a, which failed sign-off.
Release 1.0 is the signed-off state of run closing_e at 221f265. Its RTL is locked: rtl/ stays as
released and `make` rebuilds its database, and every later change to the function is made as an
ECO on that database.

## Release 1.1

Release 1.1 drops a late head before its profile fetch, so that a run of late heads after a long
burst no longer holds the lane for a fetch each (design review, DR-22; specification, section Late
heads). It is made as patches on release 1.0's locked sources (eco/late_head_drop, applied to a
copy in build/ by `make eco-src`) and as an ECO stage on release 1.0's routed database
(`make eco-stage`). It is open. The function is closed on the patched copy (second table, run
eco_d; eco_o's sign-off repeats its bench, coverage, mutant and fault figures). The layout of the latest run, eco_o (stage of e2be48b; first table, from its sign-off),
passes every sign-off check but one: hold misses by 0.065 ps at FF at one endpoint. That endpoint,
`u_lookup.disp[2918]` at SI, is a scan link of release 1.0 with 0.08 ps of hold there, and
neither of its cells is one that the ECO may change. Its capture clock nets carry about 0.3 fF more
coupling than in release 1.0.

What closed the route and the nets goal (runs/eco_late_head_drop.rst, sections Run eco_l to Run
eco_o):

- A clear step after placement (flow/eco_late_head_drop_clear.py) moves the added cells off the
  wires that the route holds. It tests each cell's M1 and M2 shapes and its pins' preferred access
  points, which pin access picks blind to the held wires. Round 1 then left 49 router markers
  (eco_k: 1,172).
- The repair rounds free only the nets within 1 um of a marker. A net with a wire beside a clock
  wire stays held, and the shields beside held clock wires leave gaps only at free wires.
- A restore step (flow/eco_late_head_drop_restore.py) gives release 1.0's wires back to 143 nets
  that the repair changed, checked by the router's DRC check. Nets with other wires then stand at
  2,944 against the goal of 3,000 (eco_g: 3,606).

| target | eco_o | run |
|---|---|---|
| setup at SS, func and shift | +2.9 ps in func, +672 ps in shift; release 1.0 +2.3 ps | eco_o sign-off |
| hold at FF, func and shift | -0.065 ps at one endpoint of 39,238 (open), a scan link of release 1.0 with +0.08 ps there | eco_o sign-off |
| routing, DRC, LVS | pass: 0 router violations, deck clean, LVS clean | eco_o sign-off |
| clock pin slew at most 60 ps at TT | 59.05 ps | eco_o sign-off |
| cells added, removed; nets with changed wires | 2,189 (goal 2,400) and 0, 6 resized; 2,944 (goal 3,000) | eco_o sign-off |
| frozen, equiv, rtl, bench, gatesim, coverage, mutants, fault, power, IR | pass; 78.61 mW, 2.94% | eco_o sign-off |
| scan shift through every chain, four-state reset, floorplan, scan, grid, SLVT | all pass; 16 chains, longest 1,420 flops, 1,487 shift cycles; SLVT 19.4% of 95,200 | eco_o, `make eco-final-checks` |
| hand-off views read back | all eight written and read back | eco_o, `make eco-views` |

| target | measured | run |
|---|---|---|
| bench, every existing case unchanged | 17 of 17 items, alloc_msps 550.05, line_gbps 9.953 | eco_d sign-off (sources of 8c5b90e) |
| DR-22 trial on every port, N = 1 to 7, P of 1, 8, 16, next burst on time | pass (late_run); fails on release 1.0's RTL at N = 3 | eco_d sign-off, `make eco-frozen-fails` |
| cases for DR-23, DR-24, DR-25 and a PROFILE_SEL switch, each failing on release 1.0 | late_reuse, late_behind, late_long, late_switch pass; each fails on release 1.0 | eco_d sign-off, `make eco-frozen-fails` |
| coverage, mutants | lines 98.27%, branches 97.45%; 29 of 30 and 20 of 20 | eco_d sign-off |
| deliberate fault (shortest preamble) caught | caught by late_long | eco_d sign-off |
| equivalence of the ECO netlist, gate-level bench | equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24 | eco_d sign-off |
| setup at SS, func and shift | -0.05 ps in func at one endpoint (open); +673 ps in shift; release 1.0 +2.3 ps | eco_d sign-off |
| hold at FF, func and shift | -9.8 ps, 8 endpoints (open): a scan link into a register far from its leaf's buffer, and front_arrival into early_position; release 1.0 +0.08 ps | eco_d sign-off |
| routing, DRC, LVS, slew, capacitance | pass (0 opens, shorts, rule violations; deck, GDS wires, LVS opens and shorts; no pin over a limit) | eco_d sign-off |
| clock pin slew at most 60 ps at TT | 58.7 ps | eco_d sign-off |
| frozen pins, pin order, outline, placement, clock tree | 0 changes each | eco_d sign-off |
| cells added, removed; nets with changed wires | 2,102 (goal 2,400) and 0; 6,822 against the goal of 3,000 (open) | eco_d sign-off |
| scan shift through every chain, four-state reset, floorplan, scan, grid, SLVT | all pass; chains of clk_core 1,419 to 1,420, 1,487 shift cycles; SLVT 19.4% | eco_d, `make eco-final-checks` |
| power at TT, static IR drop | 78.65 mW (estimate, typical-only SRAM models); 2.94% | eco_d sign-off |
| hand-off views read back, integration notes | all eight written and read back; notes, section Release 1.1 | eco_d, `make eco-views` |

The hold miss stands in signoff/pending under ajaccio_bg_late_head_drop, with eco_o's figure. One
`make signoff` from a clean checkout, which also runs the ECO and its sign-off, has not been run to
its end for release 1.1: a start on a clean clone of b998cae was killed for want of memory in
release 1.0's 5_4_eco_route stage, with other runs beside it on the machine.

## Status

The block is signed off at its targets, from one `make signoff` in a clean checkout of main at
commit 221f265 (run closing_e, runs/closing_e.rst), which ended with status 0 after 3 h 32 min on
a machine with 15 cores:
`SIGNOFF PASS ajaccio_bg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`.
The project's own checks and the hand-off views passed in the same command. The one pending row
left (strap_end_ir) is for the chip's feed of the straps, which the sign-off's drop check does not
model.

The figures below come from run closing_e at commit 221f265 (RTL frozen at 9e80b5f), unless a row
names another run. That run repeats run closing_d (runs/closing_d.rst), which was built in steps:
its routed database is byte for byte closing_b's, every stage line and the sign-off run's recorded
figures are closing_d's, and so are the ECO stage's 30 sized cells on closing_b's three failing
paths, the ECO route stage's re-route of the whole block on its kept guides with no violation, and
the Vt pass on the re-routed block (four swaps) that closed the last 0.5 ps of setup and 0.3 ps of
hold that the re-route had moved. The commits after 221f265 change only documents, run records
and a trial target (`make trial-eco-route`, runs/eco_route_incremental.rst) that no flow or
sign-off stage uses.

Closed: the specification and its review, the models, the RTL (frozen at 9e80b5f), testbench,
coverage and mutants, the technology set-up, constraints, placement with buffered ports and a
placed scan_en tree, the clock tree's slew, hold, setup, routing with no violation, the ECO
stages, the GDS with nothing above M7, every sign-off check that applies, the project's own
checks (scan shift through all 16 chains, four-state reset, floorplan, scan, grid, SLVT), the
hand-off views, and the closing procedure's last step, one `make signoff` from a clean checkout.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 909 ps at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | setup WNS +2.3 ps at SS in func, +673 ps in shift (sign-off, extracted); closing_b missed by 21.3 ps | closing_e |
| hold at FF, 8 ps uncertainty | pass in func and shift, WNS +0.08 ps at FF (sign-off) | closing_e |
| clock pin slew at most 60 ps at TT | pass (sign-off clocks check, 25.7 ps worst) | closing_e |
| data slew, capacitance, fanout, buffered ports | pass (every electrical item) | closing_e |
| allocation structures accepted, at least 550 per us | 550.05 | bench, workload |
| port burst data rate, at least 9.95 Gb/s | 9.953 | bench, workload |
| allocation structure to its lane, at most 12 cycles | 12 (10 after acceptance, plus the phase wait) | RTL assertion, tests/unit |
| SLVT at most 25% of logic cells | 17.1% after synthesis, 19.1% of 93,011 final logic cells | closing_e, scripts/check_vt.py |
| outline 373.68 x 95.04 um die, 4:1, 52% starting utilization | held; 51.9% at the floorplan, 59% at the end | closing_a, scripts/check_floorplan.py |
| grid at most 15% of M5 and M6 tracks, 25% of M7 | 9.8%, 8.9%, 13.3% | closing_a, scripts/check_grid.py |
| static IR drop 3% per rail, straps fed along their length | VDD 18.1 mV (2.59%), VSS 20.5 mV (2.93%) | closing_e |
| the same with the straps fed at their ends only | about 5.1% (estimate, doc/power_grid.rst) | placed database, scripts/strap_end_drop.tcl |
| GDS with no shape above M7 | pass | closing_e, scripts/check_gds_layers.py |
| power | 78.01 mW at TT on the workload (sign-off, estimate with typical-only SRAM models); split below | closing_e |
| planned size about 50,000 cells (sign-off bar 100,000) | 81,031 after synthesis, 93,011 logic cells at the end | closing_e |
| scan shift through every chain, four-state reset | pass, 16 chains, 4,757 scan_out bits over 1,470 cycles; pass | closing_e, final netlist |
| bench, coverage, mutants | 17 of 17 bench items (13 cases in 12 runs), lines 98.2%, branches 97.4%, mutants 29 of 30 and 20 of 20 in control logic (one survivor, reasoned unreachable, in the design review) | closing_e |
| hand-off views read back | all eight written and read back: LEF with 386 pins and M7 straps, Liberty at SS and FF with 483 arc sets, both SDCs with no unmatched object, SPEF with no unannotated loaded net (runs/views.rst) | closing_a; all pass again in closing_e, `make views` |
| design review findings | table in doc/design_review.rst | |

Power of the sign-off workload at the typical corner in run closing_e, 78.01 mW (111.4 mA at 0.70 V; sign-off's
power check, extracted parasitics, 37,080 ns of workload). Split by clock domain with
scripts/power_by_domain.py from sign-off's per-instance table, which holds the cells and the
macros' Liberty power but not the macro power that the specification adds:

| part | power |
|---|---|
| clk_core logic, registers and clock tree | 23.99 mW |
| clk_line | 0.23 mW |
| clk_ring | 0.07 mW |
| cells that reach no register (port buffers, ties) | 0.31 mW |
| SRAM macros, from their Liberty models | 26.40 mW |
| SRAM macros, added by the specification (6, 6, 4, 3 and 4 x 2 mW) | 27.00 mW |
| total | 78.01 mW (sign-off: 53.40 mW of it in the macros) |

The drop, power and clock figures of doc/power_grid.rst and doc/integration.rst, and the drop
picture, are closing_e's, printed and drawn by `make handoff-figures` from its sign-off output
after the run; the split above is scripts/power_by_domain.py on the same output.

Open, besides the pending rows: the clock tree is the
builder's, not the designed trunk of the specification (section Clock tree). The static drop
would exceed 3% if the chip fed the M7 straps at their ends only (pending row strap_end_ir). A
run of three or more heads dropped late in a row after a long burst holds the lane for a profile
fetch each, and puts the port's next burst about 4 units late for each one after the second
(design review, DR-22); release 1.0's RTL is locked, and release 1.1 (above) is not yet signed off. Cells are
81,031 after synthesis against the plan's 50,000. The useful-skew step takes only endpoints below
0 ps, not below its 20 ps goal, since it hands the goal to the timer in ns where the timer counts
ps (runs/closing_b.rst). Hold closes with 0.08 ps to spare at FF, and setup with 2.3 ps at SS.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur (apt package `rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lookup latency bench, sign-off of lock, design, bench, coverage and mutants, release 1.1's case files against their generator, its bench (`make eco-bench`) and its new cases on release 1.0's RTL (`make eco-frozen-fails`), the flow through global placement and scan stitching, the early sign-off check, the floorplan, scan, grid and SLVT checks and the four-state reset simulation |
| `make cases` | regenerates tests/cases from the reference model |
| `make bench` | `signoff run signoff/ajaccio_bg.toml --only lock,design,bench`: the thirteen cases in twelve runs, every port unit against the reference model's bursts and the first burst after each PHASE write within 24 units of its position (what is not checked is listed in the specification, section Verification figures) |
| `make place` | synthesis, floorplan, grid, scan swap, scan stitch and placement into build/flow |
| `make gds` | clock tree, global route and its repair (`make grt`), detailed routing (14 threads, `ROUTE_THREADS`), the ECO and ECO route stages, final database and GDS |
| `make eco` | Vt swaps, then sizes, then at most one round of clock-pin moves for the cells and registers of failing paths of the routed block, timed on its extracted parasitics (flow/eco.tcl); the ECO route stage (flow/eco_route.tcl, `5_4_eco_route.odb`) applies them to the routed database, legalises the resized cells, routes their nets again globally, then routes the whole block again in detail on the kept guides, and keeps them only if that route is clean; a Vt pass of the same script on the re-routed block (`5_3_eco_5_4_eco_route`) gives Vt swaps that the final stage applies to that database |
| `make views` | hand-off views of the final database in build/flow/views (GDS, netlist, SPEF, abstract LEF, Liberty at the slow and fast corners, SDC of `func` and `shift`), each read back by a tool that takes it, with the summary in build/flow/reports/views.rpt |
| `make views-faults` | six spoilt copies of the views (cut files, a missing port), each of which its check must refuse |
| `make signoff` | `make gds`, then the whole sign-off run recorded in runs/signoff.csv, `make final-checks` and `make views`, and the same for release 1.1 (`make eco-signoff`) |
| `make eco-src` | the copy of the sources with eco/late_head_drop's patches applied, in build/eco/late_head_drop/src |
| `make eco-bench`, `make eco-function` | sign-off of lock, design and bench, or of those with coverage and mutants, of release 1.1's patched copy (signoff/ajaccio_bg_late_head_drop.toml) |
| `make eco-frozen-fails`, `make eco-fault` | release 1.1's new cases on release 1.0's RTL, each of which must fail because a burst leaves late; the deliberate fault of the shortest preamble, which late_long must catch |
| `make eco-stage` | the ECO of release 1.1 on release 1.0's routed database (runs/eco_late_head_drop.rst), into build/eco/late_head_drop/flow |
| `make eco-signoff` | the sign-off run of release 1.1, its own checks (`make eco-final-checks`, with setup and hold of both modes at both corners before and after the ECO) and its views (`make eco-views`) |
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
| signoff/ | sign-off configurations of releases 1.0 and 1.1 and the locked limits |
| eco/ | release 1.1's patches of the RTL, cases, bench and design.json, the logic the ECO adds to each lane, and the deliberate fault |
| doc/ | specification, interface, design review, integration notes, power grid and static drop |
| runs/ | run table and records |
