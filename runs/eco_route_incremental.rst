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
- With the ECO's 88 nets routed again, the first iterations still ended at 4,747 and 4,395
  markers, against 33,588, 5,684 and 4,132 for the whole-block route's first three iterations
  (run closing_e's 5_4_eco_route.log). In these iterations the router does not touch the kept
  nets, so those markers stay until its fourth iteration; the route of the changed nets alone is
  therefore not close to the few minutes that its size suggests.

Outcome: not adopted. The flow keeps the whole-block ECO route, which on this machine took
about an hour in run closing_e (runs/closing_e.rst).

Not tried or not checked
------------------------

- A third attempt with both pins' nets unwired, and so whether the route ends clean at all and in
  how long: not run, to leave the cores to run closing_e's last stages and sign-off.
- The markers after the first iteration were not read by type, so what in the kept wiring they
  mark is not known.
- No timing of the trial's database was taken, since its route did not end.
