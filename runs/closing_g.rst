Closing run g: the final ECO stages and the final power grid on closing_f's block
==================================================================================

Run closing_f (runs/closing_f.rst) laid out release 1.1 and missed sign-off in five places: setup
-32.0 ps at one path family, hold -5.8 ps at one scan link, one pin's slew (423 ps), one port
register's clock skew (48.8 ps against 45.5 ps), and the static drop fed at the strap ends (VDD
4.38%, VSS 4.59%). Run closing_g continued closing_f's build folder with new stages after its
detailed route; nothing before them changed, and ``make`` took every earlier result as up to date.
The final stage of closing_f now writes the filled, routed block as ``6_0_final`` (flow/final.tcl);
it was run again and gave the same stage line as closing_f's final stage.

The new stages (flow/eco_final_common.tcl, flow/eco_final.tcl, flow/eco_final_route.tcl,
flow/eco_final_report.tcl) are, in the build:

- the ECO stage decides, on ``6_0_final`` with its extracted parasitics, buffers in front of
  single pins and Vt swaps (``reports/6_1_eco_changes.rpt``);
- the route stage builds the final power grid, applies the changes, routes the touched nets and
  the nets with metal where the new grid may have it globally, then routes every net again in
  detail on the kept guides and fills the block (``6_2_eco_route``);
- the report stage extracts and times it in a session of its own and gives the final database,
  netlist, DEF and SPEF (``6_final``). In the first version the route stage did this itself, and
  the timer crashed (signal 11 in delaysInvalidFromFanin) when that session read the SDC after the
  route; the routed files it had written were kept and renamed, and the report stage was split
  off.

A second pass of the same scripts (``ECO_PASS=2``) was tried and is not in the build (section
Second pass). All stages ran at 14 threads (``ROUTE_THREADS``) on a machine with 15 cores and
47 GB. The stages are those of commit 279945a. The scripts were edited while the run went on;
where an edit touched only comments or the second pass, the stamps were rewritten by hand and the
results kept, so ``make`` took them as up to date; a clean build runs the stages once in order.

Static drop and the final grid
------------------------------

On closing_f's final database, the grid was built again with trial settings and solved with
sign-off's own set-up for the ir check (its per-instance powers and its strap-end feed points,
OpenROAD's solver), one trial a session. The first trial, the floorplan's grid unchanged, gave
VSS 4.59% (32.1 mV), as sign-off had. The worst point was the register file of slice 1, whose M4
supply pins met the 5.4 um pitch M5 straps at one or two vias each, 8 mV worse than the other
three register files; the standard cells around the banks came next at 24 mV.

======================================================  ============  ============
grid (trial on closing_f's final database)              VSS drop      VDD drop
======================================================  ============  ============
floorplan's grid                                        4.59%
M7 straps 1.0 um, pitch 10.8 um                         3.92%
M7 1.0 um, M5 0.216 um                                  2.89%
M7 1.0 um, M5 straps over the macros at 1.08 um          2.42%
M7 1.0 um, M5 straps over the macros at 2.16 um          2.49%         2.59%
M7 0.544 um, M5 over the macros at 2.16 um               3.32%
M7 0.544 um, M5 over the macros at 1.08 um               3.20%
M7 0.736 um, M5 over the macros at 2.16 um               2.83%
M7 0.64 um, pitch 7.2 um, M5 over the macros at 2.16 um  2.38%         2.60%
M7 0.544 um, pitch 7.2 um, M5 over the macros at 2.16 um 2.56%
M7 0.64 um, pitch 10.8 um, M5 over the macros at 2.16 um 3.09%
M7 0.64 um, pitch 6.48 um, M5 over the macros at 2.16 um 2.30%
======================================================  ============  ============

The first pass was routed with M7 straps of 1.0 um on the 10.8 um pitch and the macro straps at
2.16 um. Its sign-off run (recorded, figures in runs/signoff.csv until the next recorded run)
measured 2.60% on VDD and 2.49% on VSS, and failed the deck's M7.W.2 rule (an M7 shape at most
0.64 um wide) on 62 strap markers. The grid then took M7 straps of 0.64 um on a 7.2 um pitch
from the same first centre, and the first pass was routed again with it; its decided changes did
not depend on the grid and stood.

The ECO stage
-------------

The stage's log (build/flow/logs/6_1_eco.log), on ``6_0_final`` (setup -32.0 ps, hold 0.0 ps)::

    eco_final: slew u_slice0/u_lane/_6471_/A1 423 ps, driver 210 um away, buffer halfway
    eco_final: slew _46021_/A 289 ps, driver 156 um away, buffer halfway
    eco_final: port register clock u_slice3/u_lane/pattern_preamble[43]$_DFF_P_/CLK from 354.8 to 379.4 ps by 1 buffers, mean 403.6 ps
    eco_final: setup acc_wdata[0]$_SDFF_PP0_/D -32.0 to 10.9 ps, 2 buffers at its clock (launched 83.5 to 34.5 ps)
    eco_final: setup u_lookup.s1_slot[3]$_DFF_P_/D -30.6 to 12.1 ps, 2 buffers at its clock (launched 433.8 to 385.0 ps)
    eco_final: setup u_lookup.s1_slot[1]$_DFF_P_/D -26.3 to 16.3 ps, 2 buffers at its clock (launched 482.1 to 433.3 ps)
    eco_final: setup acc_wdata[1]$_SDFF_PP0_/D -17.2 to 3.4 ps, 1 buffers at its clock (launched 37.5 to 13.9 ps)
    eco_final: setup u_lookup.s1_slot[2]$_DFF_P_/D -14.1 to 28.6 ps, 2 buffers at its clock (launched 506.7 to 457.6 ps)
    eco_final: setup u_lookup.s1_slot[6]$_DFF_P_/D -13.1 to 8.1 ps, 1 buffers at its clock (launched 461.6 to 437.4 ps)
    eco_final: setup u_lookup.s1_slot[5]$_DFF_P_/D -8.9 to 12.6 ps, 1 buffers at its clock (launched 479.3 to 454.7 ps)
    eco_final: setup acc_wdata[3]$_SDFF_PP0_/D 0.2 to 21.2 ps, 1 buffers at its clock (launched 71.2 to 47.1 ps)
    eco_final: setup u_lookup.g_disp[76].u_gate.u_icg/ENA 0.9 to 25.4 ps, _50622_ from AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L
    eco_final: hold u_lookup.s1_slot[1]$_DFF_P_/D -19.7 to 12.9 ps, 3 buffers at _36543_/A
    eco_final: hold u_slice3/u_fifo/write_gray_line[6]$_SDFF_PP0_/SI 5.6 to 25.4 ps, 1 buffers at u_slice3/u_fifo/write_gray_line[6]$_SDFF_PP0_/SI
    eco_final: 200 changes: 2 buffers for slew, 1 for port skew, 12 for setup, 184 for hold, and 1 Vt swaps for setup
    stage 6_1_eco: setup wns 0.004 ns, tns 0.000 ns (slow); hold wns 0.000 ns (fast), 0.013 ns (slow); area 20410 um2

(two of the hold lines shown). The s1_slot captures took later clocks, and the hold of their
salt inputs was padded on the branch into the last XOR (for example ``_34611_/A``), which the DISP
index path does not pass. The first hold round padded 176 of 179 paths: those under 2 ps, and
those at ports under 12 ps, 41 of them at ``u_parser.data_q`` behind the allocation link. Two earlier versions of the stage were stopped: one timed each changed net as a
wire of no delay and padded SRAM pins against hold misses that this made (up to 22 ps), and one
estimated the changed nets while it tried and took back buffers, which left a later round 8 ps of
false setup misses. The stage in the build judges each step on a list taken with every routed net
annotated and reads the extracted parasitics again after each step.

Route and final timing
----------------------

With the final grid, the route stage routed 2,281 nets globally again, 1,895 of them for the new
grid, took the wires off all 97,433 signal nets and routed them again on the kept guides::

    eco_final_route: 200 changes, 199 cells added, 1 Vt swaps
    eco_final_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire
    stage 6_final: setup wns 0.002 ns, tns 0.000 ns (slow); hold wns -0.002 ns (fast), 0.013 ns (slow); area 20410 um2

Routing every net again moved slack by up to 3 ps either way: setup ended at +2.2 ps where the
stage had left +4.0 ps, and four hold endpoints that the stage had left at +0.2 ps or more ended
below zero, worst -2.3 ps at ``g_alloc_way[0].u_sram.u_macro/addr_in[7]``. The route with the
1.0 um M7 straps gave +1.0 ps and -3.0 ps at three endpoints.

Second pass
-----------

A second pass of the same stages, on the routed block and its extraction (``6_3_eco.spef``),
padded 12 hold endpoints under 1 ps, the four misses among them, and its route stage then routed
only the nets its buffers touched, beside every other wire. The router stopped three times on the
same two pins, far from any new buffer, that found no access point among the kept wires::

    [ERROR DRT-1231] Pin u_lookup.disp\[856\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_lookup.s5_port_id\[12\]$_DFF_P_/SE does not have access point

Taking the wires off the nets of every cell beside the new buffers (550 nets) did not change it,
and a retry on the router's error could not name the pin, since the error reaches the script as
its code alone. The second pass is therefore not in the build; its rules stay in the scripts and
the Makefile says so. A try that took the clock pin of the latest port register,
``u_slice1/u_lane/q0_span[5]``, to another leaf net found none that fits, and its trials left the
estimator stopping on EST-0104; it was removed.

Sign-off
--------

``make signoff`` (the sign-off run with -j 8 and --record, the project's own checks and the views)
on the final database, with the hold miss on the pending list, ended::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        43 of 45 items passed
            fail hold/func/FF: -0.00226 ns (at least 0), s1_port[1]$_DFF_P_/QN to g_alloc_way[0].u_sram.u_macro/addr_in[7]; 4 of 39358 endpoints miss, by 0.004542 ns in all
            fail hold/shift/FF: -0.00226 ns (at least 0), same path
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN ajaccio_bg (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, record

Setup +2.2 ps at SS in func (``u_slice0/u_queue/front_ok`` to ``u_slice0/u_lane/bip[13]``), +690.1
ps in shift; hold +12.9 ps at SS; clock pin slew 24.1 ps at TT; port registers at most 45.42 ps
(``clk_core``, SS, ``u_slice1/u_lane/q0_span[5]``, limit 45.45 ps), 33.6 ps (``clk_line``), 8.5 ps
(``clk_ring``); static drop VDD 18.2 mV (2.60%) and VSS 16.7 mV (2.38%) at
``clkbuf_3_0_0_clk_core_regs``; power 79.51 mW; 80,585 logic cells. The project's own checks
passed: scan shift through all 16 chains (longest 1,422 flops, 1,489 cycles), four-state reset,
floorplan, scan rules on the final database, grid shares 9.8%, 8.9% and 13.3% on the floorplan
and 11.4%, 8.9% and 22.4% on the final database, SLVT 19.1% of 98,981 logic cells; the eight views
were written and read back.

The first route (M7 straps of 1.0 um) was signed off too, with the pending rows of closing_f
still in place; that recorded run ended
``SIGNOFF FAIL ajaccio_bg (not signed off): 24 passed; failed: ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record``:
drc on M7.W.2, hold -3.0 ps at three endpoints, and ir, clocks and electrical only on pending
rows under which nothing failed any more.

The landing check (.ci/run) passed on clean clones of commit abf8671 (16 min 22 s) and of commit
1a5533d, which records this run (15 min 58 s). Not run: a ``make signoff`` from a clean checkout
(about four hours).
