ECO route of the changed nets alone (trial)
==========================================

The ECO route stage (flow/eco_route.tcl) takes the wires off every signal net and routes the
whole block again on the kept guides, which took 2 h 59 min in run closing_d. This trial asks
whether routing only the nets that the ECO changed, on the block whose other wires stay in place,
can stand in for it. Its script is flow/trial_eco_route.tcl (``make trial-eco-route``), which
reads the flow's routed database and ECO list and writes only to its own folder; the flow's stage
is not changed by it.

What the script does: it applies the ECO stage's list as the stage does (Vt swaps, sizes,
legalisation of the resized cells with every other cell locked), runs ``pin_access`` on the
changed block, so that the changed cells get access points of their new masters, compares every
signal pin's preferred access points with those that the block's own route stored, adds the
nets of any untouched pin whose points moved, marks the nets for the incremental global route (a
pin taken off and put back on each), and runs ``detailed_route -no_pin_access`` on the access
points just worked out.

Probes on the flow's gcd design for asap7
-----------------------------------------

A small routed block (430 cells, the installed flow's gcd design, routed with 4 threads) was
used to read how the tools behave; none of its files are in the repository:

- ``pin_access`` on the routed block gives every one of its 430 cells the same preferred access
  points as the route stored, and after four Vt swaps and six sizes the same for every one of the
  422 cells left alone. It keeps the wires.
- ``pin_access`` run between ``global_route -start_incremental`` and ``-end_incremental`` makes
  the incremental global route route every net again and take off all 441 nets' wires; run before
  ``-start_incremental`` it does not. A pin taken off and put back on its net marks that one net.
- ``detailed_route -no_pin_access`` where a cell's master was changed and its access points were
  not carried stops with DRT-0218 (guide is not connected to design), as in the earlier trial on
  the block.
- With the access points worked out again and 12 nets unwired, the router routed them on the
  other wires in 4 iterations (4 markers after the first, 0 at the end), 20 s.
- A cell whose master changed cannot simply take the access points of another cell of the same
  master, orientation and track phase: on the block's placed database (run closing_e's
  3_place.odb) only 108,891 of the 165,710 other-Vt variants of the placed cells (66%) have such a
  cell, so most ECO lists would hold cells with no class to borrow from.

Trial on the block
------------------

On copies of the routed database and ECO list of run closing_e (byte for byte closing_b's
5_route.odb; the same 50 changes as closing_c and closing_d), with openroad started by hand in the
environment that ``make trial-eco-route`` gives but at 7 threads, while that run's own ECO route
stage used 14 on the same 15 cores, so the times are under load::

    eco_route: 30 cells resized, 16 moved by legalisation, 0 clock pins moved, 0 nets of untouched cells with moved access points, 87 nets to route again
    eco_route: 93661 signal nets keep their wires
    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_slice1/u_queue/g_slot\[4\].desc_q\[11\]$_DFF_P_/SE does not have access point

The second attempt, in a new session with that pin's net (scan_en_tree_net_67) unwired as well
(``TRIAL_UNWIRE``)::

    eco_route: ... 88 nets to route again
    [INFO DRT-0199]   Number of violations = 4747.      (iteration 0, 14 min 20 s)
    [INFO DRT-0199]   Number of violations = 4395.      (iteration 1, 10 min 43 s)
    [ERROR DRT-1231] Pin u_slice1/u_queue/arrive_state\[30\]$_DFFE_PP_/SE does not have access point

Pin access took 7 minutes in each attempt, and each attempt 16 and 40 minutes in all; the peak
memory was 17.5 GB.

A third attempt, after run closing_e had ended, at 14 threads on free cores, with both pins' nets
unwired (``TRIAL_UNWIRE='scan_en_tree_net_67 scan_en_tree_net_129'``, 89 nets), ended clean in
25 min 12 s, 22 min of it in the detailed router, peak 18.5 GB::

    [INFO DRT-0199]   Number of violations = 4765.   (then 4396, 4389, 136, 5, 0)
    eco_route: detailed route took 1317 s
    eco_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire

The Vt pass of the flow's ECO script (``ECO_SOURCE=5_4_eco_route flow/eco.tcl``, 14 threads, 7
minutes) on that database, against the same pass on the whole-block re-route of closing_e::

    stage 5_3_eco_5_4_eco_route_start: setup wns -0.002 ns, tns -0.002 ns (slow); hold wns -0.000 ns (fast), 0.003 ns (slow)
    eco round 1: setup wns -1.5 ps, tns -1.5 ps, 1 failing (slow); hold wns 0.0 ps, tns 0.0 ps, 0 failing (fast); 0 setup and 1 hold swaps kept of 4 tried, 62 s
    eco: 1 cells swapped
    eco: 2 cells resized
    eco: setup wns -1.5 to 0.6 ps, tns -1.5 to 0.0 ps (slow); hold wns -0.0 to 0.0 ps, tns -0.0 to 0.0 ps (fast)

    closing_e: eco round 1: setup wns 2.3 ps ... 2 setup and 2 hold swaps kept of 16 tried; 0 cells resized

So on this route the Vt swaps alone leave setup at -1.5 ps, and two sizes were needed to reach
+0.6 ps; the final stage applies only the Vt pass's swaps, since a size needs another route, so
the block would miss setup by about 1.5 ps where the whole-block route closes at +2.3 ps.

Reading
-------

- The pins on which the router stops are the same two as in run closing_c, in the same order, so
  the failure is deterministic and does not come from a failed attempt's state.
- Pin access worked out again moved no preferred access point of any untouched pin (0 nets), so
  the cause is not that a pin's access points changed. The error comes from the router's worker
  when none of a pin's access points lies inside the worker's box; in the first three iterations
  the router keeps the nets that already have wires and finds their pins from those wires, so a
  wire that touches a pin inside one box while its access points lie in the next gives the
  error. The whole-block route of the ECO route stage, where no net has a wire, never takes that
  path.
- With the ECO's nets routed again, the first three iterations still ended at about 4,400 to
  4,800 markers, against 33,588, 5,684 and 4,132 for the whole-block route's (run closing_e's
  5_4_eco_route.log). In these iterations the router does not touch the kept nets, so those
  markers stay until its fourth iteration, where they fell to 136; the route of the changed nets
  alone took 22 minutes in the router, not the few minutes that its size suggests.
- The pins on which the router stops are known only by running it: a stage built this way would
  need one new session per such pin (16 and 40 minutes for the first two here, under load)
  before the attempt that ends, which takes away most of the time it saves against the
  whole-block route (73 minutes under load in closing_e, 43 for the block's own route).

Outcome: not adopted. The route of the changed nets alone closes no faster once its failed
attempts are counted, and its routed block misses setup by 1.5 ps after the Vt pass, where the
whole-block route of the flow closes at +2.3 ps (runs/closing_e.rst).

Not tried or not checked
------------------------

- The markers after the first iteration were not read by type, so what in the kept wiring they
  mark is not known.
- No final database, GDS or sign-off run was made from the trial's route; its slack is the ECO
  script's own extracted timing above.
- Whether other ECO lists meet more pins of this kind was not seen; only closing_b's list was
  tried.
