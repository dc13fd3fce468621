# ajaccio-bg

ajaccio-bg is the upstream burst generator of a four-port XGS-PON multi-ONU tester. It takes
bandwidth-map allocation structures from the downstream framer, looks up the emulated Alloc-ID and
ONU contexts, and builds each port's upstream bursts (preamble, delimiter, burst header, XGEM
frames with PRBS payload, RS(248,216) parity, trailer BIP and scrambling) on four 64-bit port
outputs. It is one flat block on ASAP7 cut to seven metal layers (M1 to M7), with a 1.1 GHz core
clock and eight SRAM macros (its cell count stands in the targets table below). The design is described in
doc/specification.rst, its ports and registers in doc/interface.rst.

![routed block](doc/images/ajaccio_bg_routed.png)

The routed block (373.68 x 95.04 um die, north up) from the GDS of run closing_l, routing
layers M2 (blue) to M7 (teal, the vertical supply straps). The two Alloc-ID banks stand in the
middle facing the lookup channel, and the four staging memories on the south edge beside their
ports. Picture made by `make picture-routed` (scripts/gds_picture.py).

## Status

Release 1.1 is not signed off. It is release 1.0's RTL with the late head drop (specification,
section Late heads) and ten repairs of the function and of the test structure against the
interface description and the requirements; its queues' passed-bit compare runs in two register
stages for the core clock. Run closing_l (runs/closing_l.rst) took the routed, filled block of
run closing_i (RTL of commit 944616e, flow of 195fb9b) through the final ECO stages as they stand
at commit 3af0eb3, both passes. Its recorded sign-off run (the sign-off run with -j 8 and
--record, the project's own checks and the views, each run as `make signoff` runs them) ended
`SIGNOFF OPEN ajaccio_bg (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, record`.
The open items, each in signoff/pending with its figure:

- setup at SS misses by 15.8 ps at 1 of 39,809 endpoints, from `salt[31]` to
  `u_lookup.s1_slot[1]`. The `salt` registers sit behind their port's clock gate, whose subtree
  the tree builder hangs below a gate clock pin balanced with the registers, so they launch about
  30 ps after the capture clock through some 20 stages of logic. The final ECO stage's sizes,
  driver buffers and clock moves did not close it (runs/closing_l.rst, section Final ECO stages).
- the starting utilization is 54.1% against the requirements' 52% (the floorplan check holds
  52 +- 2%). The outline is a goal of the limits, and synthesis has grown to 86,416 cells since the
  RTL freeze. Removing synthesis buffers before the floorplan (runs closing_j and closing_k)
  brought it to 53.3% and 53.6% but left the routed block 42 ps further from closure, so the
  netlist stands.

Against closing_i, hold at FF now passes (+1.9 ps, was -3.0 ps) and setup misses by 15.8 ps at
one endpoint (was 23.5 ps at three). Against closing_g (+2.2 ps of setup, -2.3 ps of hold) the
hold is better and the setup is worse. The other checks pass as in closing_i.

The figures below are closing_l's, from that sign-off run and the project's own checks on the
same database, unless a row names another run.

Closed: the specification and its review, the reference model, the RTL with its ten repairs,
each with a bench case that fails without it or a test that covers it, the testbench, coverage
and mutants, the deliberate fault of the early test, the constraints, placement, routing with no
violation, LVS and DRC, hold at FF and TT, output hold, the clock pin slew and port skew, the
electrical limits, the static drop with the strap-end feed, the crossings, the GDS with nothing
above M7, equivalence, the gate-level bench, the project's own checks (scan shift through all 16
chains, four-state reset, scan, grid on the floorplan and on the final database, SLVT; the
floorplan check with the utilization miss listed) and the hand-off views.

Open, besides the misses above: the clock tree is the builder's, not the designed trunk of the
specification (section Clock tree), which is where the late gated `salt` registers come from;
the cell count stands against the plan's 50,000 in the table below; a power-up with `clk_core`
idle has no bench case (design review, DR-31); one `make signoff` from a clean checkout has not
been run for release 1.1, and `make` on closing_l's build folder would run the final ECO stages
again, since their script changed after the first pass ran.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 909 ps at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | setup -15.8 ps at SS in func at 1 of 39,809 endpoints (open), +708 ps in shift | closing_l sign-off |
| hold at FF, 8 ps uncertainty | +1.9 ps in func and shift; +5.0 ps at TT; output hold +31.3 ps at FF | closing_l sign-off |
| clock pin slew at most 60 ps at TT | 27.9 ps | closing_l sign-off |
| data slew, capacitance, fanout, buffered ports | pass | closing_l sign-off |
| port registers within 5% of the period of their clock's mean | `clk_core` 36.0 ps at SS against 45.45 ps, `clk_line` 20.2 ps, `clk_ring` 20.9 ps (worst corner of each) | closing_l sign-off |
| full scan and synchronous resets, with SRAMs, clock gates and synchronizers behind wrappers | every flop but the reset synchronizers scanned (16 chains, 19,211 flops) and reset synchronously; crossings through `bg_sync`; crossings check passed | closing_l sign-off, scripts/check_scan.py |
| allocation structures accepted, at least 550 per us | 550.05 | bench, workload |
| port burst data rate, at least 9.95 Gb/s | 9.953 | bench, workload |
| allocation structure to its lane, at most 12 cycles | 12 (10 after acceptance, plus the phase wait) | RTL assertion, tests/unit |
| SLVT at most 25% of logic cells | 18.3% of 100,764 logic cells at the end | closing_l, scripts/check_vt.py |
| outline 373.68 x 95.04 um die, 4:1, 52% starting utilization | outline held; starting utilization 54.1% (open, listed in signoff/pending) | closing_l, scripts/check_floorplan.py |
| grid at most 15% of M5 and M6 tracks, 25% of M7 | 11.4%, 8.9%, 22.4% in the final grid (9.8%, 8.9%, 13.3% on the floorplan) | closing_l, scripts/check_grid.py |
| static IR drop 3% per rail, fed at both ends of the M7 straps | VDD 20.0 mV (2.86%), VSS 18.4 mV (2.63%) | closing_l sign-off |
| GDS with no shape above M7 | pass | closing_l, scripts/check_gds_layers.py |
| power | 80.59 mW at TT on the workload (estimate with typical-only SRAM models), 53.40 mW of it in the macros | closing_l sign-off |
| planned size about 50,000 cells (sign-off bar 100,000) | 86,416 after synthesis, 82,750 without buffers and ties | closing_l sign-off |
| routing, DRC, LVS | 0 router violations, deck clean, LVS clean | closing_l sign-off |
| scan shift through every chain, four-state reset | pass, 16 chains, longest 1,436 flops; pass | closing_l, final netlist |
| bench, coverage, mutants, faults | 17 of 17 bench items (29 cases in 12 runs), lines 98.3%, branches 97.3%, mutants 28 of 30 and 20 of 20 in control logic (two survivors, reasoned unreachable in the design review), the early test's deliberate fault caught | closing_l sign-off |
| hand-off views read back | all eight written and read back | closing_l, `make views` |
| design review findings | table in doc/design_review.rst | |

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| v1.0 tag, first set | 99fb8bb | closing_a | not signed off: `SIGNOFF FAIL ajaccio_bg (not signed off): 25 passed; failed: electrical; open: slack, clocks` (setup -71 ps, hold -3 ps at the final stage, runs/closing_a.rst) |
| 1.0 | 221f265 (RTL 9e80b5f) | closing_e | `SIGNOFF PASS ajaccio_bg: 27 passed` from one `make signoff` in a clean checkout (runs/closing_e.rst) |
| 1.1 | not released | closing_l (runs/closing_l.rst, closing_i's routed block with the final ECO stages of 3af0eb3) | not signed off: `SIGNOFF OPEN ajaccio_bg (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, record` (open: setup -15.8 ps at 1 endpoint; the starting utilization of 54.1% is listed too; section Status) |
| 1.1 | not released | closing_i (runs/closing_i.rst, RTL of 944616e, flow of 195fb9b and final ECO stages of c61ec2b) | not signed off: `SIGNOFF OPEN ajaccio_bg (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, record` (open: setup -23.5 ps at 3 endpoints, hold -3.0 ps at FF at 2 endpoints; the starting utilization of 54.1% is listed too; section Status) |
| 1.1 | not released | closing_h (runs/closing_h.rst, RTL of 16ad1d8, flow of bda80ae) | not signed off: `SIGNOFF FAIL ajaccio_bg (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, record`, and with its misses on the pending list `SIGNOFF OPEN ajaccio_bg (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels` (open: setup -259.9 ps, hold -28.4 ps at FF and -7.5 ps at TT, output hold -26.7 ps, one port register's clock skew; runs/closing_h.rst) |
| 1.1 | not released | closing_g (runs/closing_g.rst, closing_f's build with the final ECO stages of 279945a) | not signed off: `SIGNOFF OPEN ajaccio_bg (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, record` (open: hold -2.3 ps at 4 endpoints) |
| 1.1 | not released | closing_g, first route of its ECO stage (M7 straps of 1.0 um) | not signed off: `SIGNOFF FAIL ajaccio_bg (not signed off): 24 passed; failed: ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record` (M7 wider than the deck's 0.64 um, hold -3.0 ps; ir, clocks and electrical passed, and failed only on pending rows that no longer matched) |
| 1.1 | not released | closing_f (runs/closing_f.rst, sources of 58b71f0) | not signed off: `SIGNOFF FAIL ajaccio_bg (not signed off): 25 passed; failed: clocks, electrical; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, record`, and with the last two misses added to the pending list `SIGNOFF OPEN ajaccio_bg (not signed off): 26 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels` (open: setup -32.0 ps, hold -5.8 ps, one pin's slew, one port register's clock skew, and the static drop with the strap-end feed; section Status) |
| 1.1 | not released | eco_o (runs/eco_late_head_drop.rst, ECO of d81fcd5) | not signed off: `SIGNOFF OPEN ajaccio_bg_late_head_drop (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, levels` (second sign-off run, with the four pending rows of eco_g that the recorded run failed on removed; open: hold -0.065 ps at one scan link of release 1.0) |
| 1.1 | not released | eco_g (runs/eco_late_head_drop.rst, scripts before ded0b4f) | not signed off: `SIGNOFF FAIL ajaccio_bg_late_head_drop (not signed off): 25 passed; failed: routing, lvs, clocks; open: slack, goals` (shorts of scan enable nets over added cells, one clock pin's slew) |
| 1.1 | not released | eco_f (runs/eco_late_head_drop.rst) | not signed off: `SIGNOFF FAIL ajaccio_bg_late_head_drop (not signed off): 26 passed; failed: routing, lvs; open: slack, goals` (routing and LVS on the shorts of a trial route) |
| 1.1 | not released | eco_d (runs/eco_late_head_drop.rst) | not signed off: `SIGNOFF FAIL ajaccio_bg_late_head_drop (not signed off): 24 passed; failed: routing, drc, lvs, electrical, record; open: slack, goals` (the four failed checks on pending rows of eco_a that no longer match) |

The v1.0 tag was first set at 99fb8bb, on the database of run closing_a, which failed sign-off.
Release 1.0 is the signed-off state of run closing_e at 221f265 (RTL 9e80b5f). Release 1.1 first
came as an ECO of release 1.0's routed database (runs eco_d to eco_o); its scripts and patches
(eco/, mk/eco.mk, mk/eco_function.mk, flow/eco_late_head_drop_* and
signoff/ajaccio_bg_late_head_drop.toml) stay in the tree outside the build and CI, and run at
commit d81fcd5. Release 1.1 is now laid out from its own RTL, which holds the late head drop and
the repairs that the Status section counts, so `make` builds it from rtl/ as it builds any layout.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur (apt package `rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lookup latency bench, sign-off of lock, design, bench, coverage and mutants, the flow through global placement and scan stitching, the early sign-off check, the floorplan, scan, grid and SLVT checks and the four-state reset simulation |
| `make cases` | regenerates tests/cases from the reference model |
| `make bench` | `signoff run signoff/ajaccio_bg.toml --only lock,design,bench`: the cases in twelve runs, every port unit against the reference model's bursts and the first burst after each PHASE write within 24 units of its position (what is not checked is listed in the specification, section Verification figures) |
| `make place` | synthesis, floorplan, grid, scan swap, scan stitch and placement into build/flow |
| `make gds` | clock tree, global route and its repair (`make grt`), detailed routing (14 threads, `ROUTE_THREADS`), the filled database (`6_0_final.odb`), the final ECO stages, final database and GDS |
| `make eco` | outside the build since run closing_h (it runs as part of `make gds` at commit 9f51eef): Vt swaps, then sizes, then at most one round of clock-pin moves for the cells and registers of failing paths of the routed block, timed on its extracted parasitics (flow/eco.tcl); the ECO route stage (flow/eco_route.tcl, `5_4_eco_route.odb`) applies them to the routed database and routes the whole block again; a Vt pass of the same script on the re-routed block (`5_3_eco_5_4_eco_route`) gives Vt swaps |
| final ECO (part of `make gds`) | flow/eco_final.tcl (`ECO_PASS=1`) decides the changes on the filled, routed block's extracted parasitics, in this order: a buffer halfway along a line whose slew comes within 40 ps of the limit; buffers in front of the clock pin of a port register that arrives too early (and a clock buffer of its own, fed from two levels above its leaf buffer, for one that arrives too late); buffers in front of the clock pins of registers that capture setup paths under 3 ps (useful skew, up to 8 ps, while hold at the register's other inputs stays at 0 ps or above); then, in up to three rounds on the paths under 8 ps (up to 10 ps), faster Vt flavours, other drive strengths of the path's cells and a buffer at the driver of a net whose load sees an edge slower than 45 ps, followed by one more round of useful skew; for the launch register of a path still under 3 ps a clock buffer of its own fed from two levels above its leaf (kept while the paths it captures keep 10 ps and those it launches keep hold, or lose at most 3 ps where the hold step can pad them); and pads on the short branch of hold paths under 6 ps (up to 8 ps; 12 ps at ports), or, where no pin has the setup for that, slower Vt flavours along the path and one BUFx2_SL pad for 2 ps. Each step takes at most the 400 worst endpoints a round, the Vt, size and driver steps the 100 worst (build/flow/reports/6_1_eco_changes.rpt). flow/eco_final_route.tcl builds the final power grid, applies the changes to the routed database, legalises the new and resized cells with every other cell held, routes the touched nets and those under the new grid metal globally, routes the whole block again in detail on the kept guides and fills it (`6_2_eco_route`); flow/eco_final_report.tcl extracts and times it in a session of its own (`6_3_eco.spef`). A second pass of the same scripts (`ECO_PASS=2`) decides on that extraction with smaller thresholds (setup under 1.5 ps, up to 5 ps; hold under 1 ps, up to 4 ps) and also tries an earlier clock at the clock gate in front of a launch register, routes only the nets of its own changes and those of the cells beside them (`6_5_eco_route`), and its report writes `6_final` |
| `make views` | hand-off views of the final database in build/flow/views (GDS, netlist, SPEF, abstract LEF, Liberty at the slow and fast corners, SDC of `func` and `shift`), each read back by a tool that takes it, with the summary in build/flow/reports/views.rpt |
| `make views-faults` | six spoilt copies of the views (cut files, a missing port), each of which its check must refuse |
| `make signoff` | `make gds`, then the whole sign-off run recorded in runs/signoff.csv, `make final-checks` and `make views` |
| `make final-checks` | scan shift, four-state reset, floorplan, scan, grid (floorplan and final database) and SLVT checks on the final netlist |
| `make scan-sim`, `make reset-sim` | scan shift through every chain, four-state reset simulation |
| `make check-floorplan` | utilization, outline, macros, pins, grid tracks, routing layers and SLVT share |
| `make model` | the Murphi model of the context update (outside CI) |
| `make strap-sources` | the sign-off drop check's feed points, both ends of every M7 strap, from the final database (signoff/ajaccio_bg.sources.toml) |
| `make doc-tables` | pin, supply-pin, macro and grid tables of the integration notes and the power grid record, from the final database |
| `make handoff-figures` | the closing run's drop, power, clock and scan figures for those documents, and the drop picture, from `build/signoff/full` |

`build/` holds every result and is never committed.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `ajaccio_bg` |
| models/ | behavioural models of the four SRAM macro types |
| model/ | Python reference model, case generator and its tests; model/murphi the Murphi model |
| tb/, tests/ | self-checking testbench, its case files (tests/cases, generated), the deliberate fault of the faults check and the unit bench |
| constraints/ | SDC for the `func` and `shift` modes |
| tech/ | the seven-layer technology set-up and its check |
| flow/ | synthesis, floorplan, grid, scan, placement, clock-tree, routing and GDS stages |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | the sign-off configuration, its feed points, the locked limits and the pending list; signoff/ajaccio_bg_late_head_drop.toml is the ECO's (commit d81fcd5) |
| eco/, mk/eco*.mk, flow/eco_late_head_drop_* | the ECO that added the late head drop to release 1.0's routed database (runs/eco_late_head_drop.rst); outside the build and CI, it runs at commit d81fcd5 |
| doc/ | specification, interface, design review, integration notes, power grid and static drop |
| runs/ | run table and records |
