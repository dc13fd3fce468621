Closing run c (unfinished)
==========================

A clean clone of main at commit eb6f8f2 (RTL at 9e80b5f, flow of run closing_b with detailed
routing, the ECO stage and the final stage pinned at 14 threads) ran ``make signoff`` in an empty
build folder. Synthesis, floorplan, placement, the clock tree and global routing ran at 8 threads,
detailed routing at 14. When detailed routing had started, that make was stopped (it had read the
Makefile of eb6f8f2, which does not know the ECO route stage) and left the routing process
running; once routing had ended, the clone was brought to commit 2f593d1, which changes only
Makefile.flow and the ECO, ECO route and final stages (flow/eco.tcl, flow/eco_common.tcl,
flow/eco_route.tcl, flow/final.tcl), and ``make signoff`` ran again. Its content stamps kept every
stage up to detailed routing, and it began at the ECO stage. This is therefore not the single
``make signoff`` from one clean checkout that the closing procedure asks for.

The run was stopped unfinished inside the ECO route stage, when this work ended. There is no
final database, GDS or sign-off run of it, and every figure of the README's target table is still
run closing_b's. Run closing_d (runs/closing_d.rst) continued the same build with an ECO route stage
that routes the whole block again.

Repeatability
-------------

The stage lines of the clean build's tree repair and global routing stages equal closing_b's
(compared by ``diff``), and its routed database is byte for byte closing_b's (``md5sum`` of both 5_route.odb:
b476bc08edba9e96c6eb6aa2c8b5d849; ``route: 0 router markers, 0 antenna violations``)::

    stage 5_1_global_route: setup wns -0.082 ns, tns -5.841 ns (slow); hold wns -0.025 ns (fast), -0.031 ns (slow); area 19766 um2
    stage 5_2_global_route_repair: setup wns -0.061 ns, tns -0.389 ns (slow); hold wns 0.005 ns (fast), 0.009 ns (slow); area 19820 um2

So closing_b's routed block, built stage by stage in one folder, comes again from committed files
at these thread counts. The synthesized netlist is also byte for byte the same (``md5sum`` of
1_synth.v).

ECO stage
---------

The ECO stage (flow/eco.tcl at 2f593d1, 14 threads) repeated closing_b's Vt rounds exactly and then
sized the cells of the failing setup paths (runs/eco_stage.rst, section Sizes, clock moves and the
ECO route stage)::

    stage 5_3_eco_start: setup wns -0.041 ns, tns -0.162 ns (slow); hold wns -0.004 ns (fast), 0.011 ns (slow); area 19820 um2
    eco round 3: setup wns -21.3 ps, tns -40.3 ps, 3 failing (slow); hold wns 0.2 ps, tns 0.0 ps, 0 failing (fast); 0 setup and 0 hold swaps kept of 3 tried, ...
    eco: 16 cells swapped
    eco size round 1: setup wns -7.4 ps, tns -10.8 ps, 2 failing (slow); hold wns 0.1 ps, tns 0.0 ps (fast); 15 sizes kept of 358 tried, ...
    eco size round 5: setup wns -4.1 ps, tns -4.1 ps, 1 failing (slow); ...; 2 sizes kept of 116 tried, 189 s
    eco size round 6: setup wns -3.9 ps, tns -3.9 ps, 1 failing (slow); ...; 1 sizes kept of 118 tried, 215 s
    eco size round 7: setup wns -3.1 ps, tns -3.1 ps, 1 failing (slow); ...; 1 sizes kept of 116 tried, 197 s
    eco size round 8: setup wns -0.7 ps, tns -0.7 ps, 1 failing (slow); ...; 3 sizes kept of 118 tried, 204 s
    eco size round 9: setup wns 1.7 ps, tns 0.0 ps, 0 failing (slow); hold wns 0.1 ps, tns 0.0 ps (fast); 3 sizes kept of 149 tried, 181 s
    eco: 34 cells resized
    eco: 0 clock pins moved
    eco: setup wns -41.3 to 1.7 ps, tns -161.7 to 0.0 ps (slow); hold wns -3.8 to 0.1 ps, tns -5.7 to 0.0 ps (fast)
    stage 5_3_eco: setup wns 0.002 ns, tns 0.000 ns (slow); hold wns 0.000 ns (fast), 0.003 ns (slow); area 19821 um2

The 34 sizes fall on 30 cells, 6 of them scan flops (SDFHx1 to SDFHx2 or SDFHx4); the rest are
buffers, inverters and gates of the three failing paths, some taken down a size where that
unloads the path. The clock-move round did not run, since setup was met. These figures time the
new cells on the wiring of the routed block (its extracted SPEF, with the library's pin loads for
the new cells): they are the flow's estimate before the resized cells are legalised and their nets
routed again, not a sign-off figure.

ECO route stage
---------------

The ECO route stage (flow/eco_route.tcl) applied 50 changes: the 16 Vt swaps, saved as the
fall-back database, then 34 sizes on 30 cells; legalisation with every other cell locked moved
16 of them, and 87 nets lost their wires. The incremental global route passed. The detailed
router then went as follows (5_4_eco_route.log, 14 threads)::

    [ERROR DRT-1231] Pin u_slice1/u_queue/g_slot\[4\].desc_q\[11\]$_DFF_P_/SE does not have access point
    eco_route: no access point for ... desc_q\[11\]$_DFF_P_/SE on attempt 1, net scan_en_tree_net_67 routed again
    [INFO DRT-0199]   Number of violations = 6526.
    [INFO DRT-0199]   Number of violations = 6221.
    [ERROR DRT-1231] Pin u_slice1/u_queue/arrive_state\[30\]$_DFFE_PP_/SE does not have access point
    eco_route: no access point for ... arrive_state\[30\]$_DFFE_PP_/SE on attempt 2, net scan_en_tree_net_129 routed again
    [INFO DRT-0199]   Number of violations = 10945.

The first attempt stopped on the same scan enable pin as the trial on closing_b's routed block
(runs/eco_stage.rst). The second re-routed the whole block (6,526 markers after its first
iteration, 6,221 after its second, against 5,582 after the first iteration of the block's own
detailed route) and stopped in its third iteration on another scan enable pin, of another net
of the scan enable tree. The third attempt began at 10,945 markers, which holds the second's count,
and was stopped in its first iteration when this work ended. So in this session the stage did not
reach a clean route, and what the routed block's slack would be after it is not known.

Cause, as far as it was read: both pins are SE pins of scan flops in u_slice1/u_queue, on nets the
ECO did not touch, far from every change. The router works out pin access again on a block whose
wires are all in place, and finds none for some pins that the block's own route reached. Not
tried: taking the wires off every signal net and routing from the kept guides, which repeats the
block's own detailed route (0 markers in 1 h 33 min) with the changed nets' new guides, and which
avoids the access step on a wired block; or re-running the router in a new session for each
attempt, so that no failed attempt's state stays.

Not done or not checked
-----------------------

- No final database, GDS, sign-off run, own checks or views of this run.
- The routed block's slack after the ECO route stage is not known; a full re-route can move
  slack by several picoseconds against the 1.7 ps that the ECO stage timed.
- The same-session retry of the detailed router after DRT-1231 begins with the failed attempt's
  marker count (in the trial, 1,695 at 10% of the second attempt; here 10,945 at the start of the
  third), so some of the failed attempt's state stays in the session; whether that alters the
  result was not seen.
- The ECO route stage at HEAD is therefore not known to end with a clean route; where it cannot,
  after three attempts, it gives the database with the Vt swaps alone, which is closing_b's final
  result, and that fall-back path has not been run either.
