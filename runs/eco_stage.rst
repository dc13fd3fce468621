Post-route ECO stage by Vt swaps
================================

The first full pass (runs/full_pass.rst) ended with setup at -74.9 ps at SS on 16 endpoints and
hold at -11.6 ps at FF on 4 scan SI pins. Its ECO stage ran ``repair_timing`` on the routed block
and never completed a move. This record gives the cause of that stop, and describes the stage that
replaces it: ``flow/eco.tcl``, made under ``make eco`` as ``5_3_eco.odb`` from ``5_route.odb``,
which ``flow/final.tcl`` now reads.

Cause of RSZ-0074
-----------------

The stop was::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'acc_strobe$_DFF_P_/QN'
    and net '_06940_' at grid (200925, 53865): found route to 1 pins, expected 3

acc_strobe is the launching register of the worst setup path, so the first move of
``repair_timing`` was to rebuffer its output net. To estimate the new buffering, the resizer
builds a tree from the net's global route (``Resizer::makeBufferedNetGroute``). It takes each pin's
gcell and layer from the global router (``GlobalRouter::getPinGridPositions``), walks the route's
segments from the driver's point, and counts the loads whose point it reaches. A load is reached
only where a segment ends exactly on its gcell and layer. The error means that, of the net's three
loads, only one shared a point with the driver or with the route.

The OpenROAD source (grt and rsz, read for this record, not run in a debugger) shows why a
routed block gives the walk an empty or misaligned route:

- Rebuilt global routes (commit 868e389). ``global_route`` on a block with detailed wires hands
  FastRoute only the nets that have no wire (``initNetlist`` and ``addRemainingGuides`` skip every
  net for which ``hasWires()`` holds). Every signal net of the routed block has a wire, so
  ``_06940_`` got no route at all. The walk then finds only a load that lies in the driver's own
  gcell on the driver's layer, which matches "found route to 1 pins". The ``EST-0026`` warnings on
  the scan-enable nets of that run come from the same missing routes.
- Kept guides (the stage of commit 6fecb0f). The router turns the saved guides into segments
  (``loadGuidesFromDB``) only if every net with two or more pins has guides, and otherwise leaves
  the route empty, with the same result as above. Where it does load them, pin positions come from
  the access points that detailed routing stored for each pin, not from the pin shapes that the
  guides were made for. ``ensurePinsPositions`` moves a pin back onto the guides only at load time,
  and ``global_route -start_incremental`` on a block with detailed wires builds the router's nets
  and pins again (``startIncremental`` calls ``initFastRoute``), so a load whose access point lies
  in another gcell than its guide is off the route.

Which of the two applied to the kept guides was not determined: the database of that run is gone,
and no routed database of the current RTL was available within this work. The third attempt
(placement estimates, incremental route after the repair) crashed with signal 11 and left no log
to read, so its cause is not known.

Two further facts from the same source bear on any ECO on a routed block. With
``-start_incremental`` active, every net of a resized or moved cell is marked dirty
(``GRouteDbCbk``), and rerouting a dirty net destroys its detailed wire (``updateDirtyNets`` calls
``destroyNetWire``). A Vt swap outside an incremental session touches neither the router nor the
wires.

The stage
---------

ASAP7 cells come in three flavours of one footprint and pin set (``_R``, ``_L``, ``_SL``, from
the slowest to the fastest), so a swap keeps the routing as it is. The stage reads the routed
block, extracts it and reads the SPEF at both corners, as ``flow/final.tcl`` does, with the SDC read
after ``set ::clock_tree_built 1`` and the test controls left free, as in ``flow/cts_repair.tcl``.
It then works in rounds:

1. Setup: the 100 worst failing endpoints at the slow corner give the cells on their paths (the
   capturing flop, the data path and the launching flop; clock-tree cells and clock gates are left
   alone). Each cell is tried one flavour faster, and a capturing flop also one flavour slower.
2. Hold: the same at the fast corner, one flavour slower.
3. A swap is kept only if its own check gains (wns or tns, the other not worse) and the other check
   is no worse: hold wns and tns at the fast corner after a setup swap, setup wns and tns at the
   slow corner after a hold swap. A worse wns is allowed only while it stays at or above zero.
4. On extracted parasitics, the SPEF is read again at the end of each round, and the change this
   makes to the four figures is printed.

Rounds repeat until one keeps no swap, twenty at most. Each round prints one line::

    eco round 3: setup wns -22.1 ps, tns -66.2 ps, 7 failing (slow); hold wns -9.5 ps, tns -983.0 ps,
    258 failing (fast); 6 setup and 54 hold swaps kept of 81 tried, 49 s

The swaps go to ``reports/5_3_eco_swaps.rpt`` (round, check, instance, old and new cell, wns and
tns gain). The stage then checks that each swapped cell kept its outline and pin names, writes
``5_3_eco.odb``, reads the SPEF again for every net (the wiring is unchanged, and
``flow/final.tcl`` extracts the result anew), prints its stage line, and stops with an error if
setup or hold wns or tns at their corners ends worse than at the start.

A swap in the timer drops the wire of the nets on the cell's inputs. On placement estimates, a
trial that swapped an inverter and swapped it back left its input net at zero wire delay
(1.26 to 1.07 fF, hold slack -11.9 to -12.8 ps, the same after ``sta::delays_invalid``).
Estimating the cell's nets again after each swap made the swap back exact. Whether the same
happens on SPEF parasitics was not seen, which is why each round, and the stage's last timing,
read the SPEF again. Within a round, swaps are then judged with the inputs of earlier swapped
cells possibly unwired in the timer.

Runs
----

No clock-tree, global-route or routed database of the current RTL existed before the end of this
work (the main build's placement was being run again), so the stage has not run on the block it is
meant for. It was run on the main build's ``3_place.odb`` (copied into this build folder), with
``ECO_SOURCE=3_place``, which times on placement estimates. Because that block has no clock tree,
the runs used a copy of the script with ideal clocks and ``::clock_tree_built`` at 0 (the only
differences, shown by ``diff``). At 4 threads:

==================  ==============  ==============
Figure              Start           After 20 rounds
==================  ==============  ==============
setup wns (slow)    -53.7 ps        -9.3 ps
setup tns (slow)    -643.9 ps       -17.9 ps
setup endpoints     41              3
hold wns (fast)     -11.9 ps        -5.8 ps
hold tns (fast)     -2546.9 ps      -976.8 ps
hold endpoints      262             258
cells swapped                       354
==================  ==============  ==============

The figures after the rounds are those after a fresh estimate of the whole block, and equal the
last round's. Of the swaps, 250 are launching flops moved from ``_L`` to ``_R`` for hold. The run
took 7.5 minutes and stopped at the twenty-round limit, still gaining about 1 ps of setup tns a
round, since each round moves a cell by one flavour only. Hold before the tree says little about
the routed block, where the first pass left four failing endpoints.

After these runs the final timing was changed from a second extraction to a second reading of
the start's SPEF; a one-round run of the changed script on the same input repeated round 1 exactly
(setup -39.0 ps, hold -11.1 ps, 141 swaps) and passed its final check.

Determinism was checked by a second run of the same input at 4 threads: its swap list is
byte-identical to the first (``cmp``), and so are its twenty round lines, apart from the seconds.

The final check was seen to fail on a bad input: a copy of the script ran one round and then
moved every cell on the worst setup paths to ``_R`` before the fresh timing, and the stage stopped
with::

    eco: setup wns -53.7 to -534.9 ps, tns -643.9 to -6772.9 ps (slow); hold wns -11.9 to -11.1 ps, ...
    Error: eco_bad.tcl, 275 eco: timing after the swaps is worse than before them

The final check no longer stops the flow: where either check ends worse than it began, the stage
undoes its swaps in reverse order and writes the routed block as it came. It also begins no round
and tries no cell after a time limit (``ECO_MINUTES``, 40 by default).

On a built clock tree
---------------------

With the limit and the undo in place, the stage ran with ``ECO_SOURCE=4_cts`` on the clock tree
database of the closing run (placement estimates, propagated clocks, 4 threads)::

    stage 5_3_eco_4_cts_start: setup wns -0.066 ns, tns -0.569 ns (slow); hold wns -0.002 ns (fast)
    eco round 1: setup wns -57.1 ps, tns -345.3 ps, 9 failing (slow); hold wns 0.6 ps, ...; 23 setup and 4 hold swaps kept of 126 tried, 66 s
    eco round 2: setup wns -45.3 ps, tns -262.3 ps, 8 failing (slow); ...; 2 setup and 0 hold swaps kept of 15 tried, 21 s
    eco round 5: setup wns -45.3 ps, tns -261.1 ps, 8 failing (slow); ...; 0 setup and 0 hold swaps kept of 10 tried, 17 s
    stage 5_3_eco_4_cts: setup wns -0.045 ns, tns -0.261 ns (slow); hold wns 0.001 ns (fast), 0.008 ns (slow)

Flop swaps on the built tree took seconds, not the 50 s seen on the unbuilt one. After round 2 the
eight failing paths hold no cell that a faster flavour helps, so swaps alone take about 20 ps off
this block's worst setup path and no more.

Not checked
-----------

- Until the closing run, the stage had not run on a routed database: extraction and the
  per-round SPEF reading were untried. A copy forced onto the extracted branch
  on ``3_place.odb`` ran the extraction and stopped at the SPEF, since an unrouted block has none
  (``RCX-0107``), so only the commands up to there are known to parse. With a propagated clock on the unbuilt
  tree of ``3_place.odb``, swapping a flop took about 50 s of timing, against 0.2 s for a
  combinational cell, so flop swaps may dominate the routed run.
- The ``_L``/``_R``/``_SL`` layouts share outline and pins, which the stage checks, but implant
  rules between neighbouring flavours in the GDS were not checked; the sign-off ``drc`` item will.
- Only the slow-corner setup and fast-corner hold are guarded. Hold at the slow corner and setup at
  the fast corner are printed in the stage line but do not stop a swap.
- Footprint changes and inserted buffers (with incremental placement and routing) were not
  written.
