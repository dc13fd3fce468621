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

Sizes, clock moves and the ECO route stage
------------------------------------------

On run closing_b's routed block the Vt swaps stopped at -21.3 ps on 3 endpoints, every cell of
those paths already in the fastest flavour. The stage now goes on in two further phases, and a new
stage, ``flow/eco_route.tcl`` (``5_4_eco_route.odb``), puts the changes on the routed database,
which ``flow/final.tcl`` reads:

1. Sizes. Each combinational cell on the 100 worst failing setup paths tries the other drive
   strengths of its own function and flavour that the repair stages may use, and the scan flops
   of those paths the other sizes of the scan flop (SDFHx1 to SDFHx4, same pins). The size that
   gains most setup tns, then wns, with hold no worse, stays. Rounds go on until one keeps none,
   within the stage's time limit (``ECO_MINUTES``, now 60 for the Vt swaps and sizes together).
2. Clock moves, one round: a register that launches a failing setup path may take its clock pin
   to another buffer-driven net of its own tree (same clock gates up to the clock port, delay and
   useful-skew chains left out) that has a load within 15 um. In the ECO session the moved pin
   has no extracted wire, so the timer puts it at the driver's output; the stage takes off the
   wire delay from that driver to the net's nearest load at the slow corner from the slack of
   the paths the register launches, and keeps the move only if the worst setup slack so
   corrected gains, hold is no worse, and a port register stays 5 ps inside the port skew limit.
3. The ECO route stage applies the Vt swaps to the routed database and saves that as the
   fall-back. It then locks every other cell, applies the sizes and clock moves inside an
   incremental global route, legalises the resized cells, takes the wires off every net on a
   resized cell's pins and off both nets of each moved clock pin, and finishes the incremental
   global route. Every signal net then loses its wire, and the detailed router routes the whole
   block once on the guides kept in the database. The sizes and moves stand only if the router
   ends with no marker, no antenna violation and a wire on every signal net of two or more pins;
   otherwise the Vt-only database stands.

Trials on closing_b's routed block, at 4 threads (Vt rounds as in closing_b)::

    eco: 16 cells swapped
    eco size round 1: setup wns -7.4 ps, tns -10.8 ps, 2 failing (slow); hold wns 0.1 ps, tns 0.0 ps (fast); 15 sizes kept of 358 tried, 527 s
    eco size round 2: setup wns -4.7 ps, tns -4.7 ps, 2 failing (slow); hold wns 0.1 ps, tns 0.0 ps (fast); 7 sizes kept of 278 tried, 458 s
    eco size round 3: setup wns -4.7 ps, tns -4.7 ps, 1 failing (slow); ...; 1 sizes kept of 174 tried, 342 s
    eco size round 4: setup wns -4.4 ps, tns -4.4 ps, 1 failing (slow); ...; 1 sizes kept of 128 tried, 294 s
    eco size round 5: setup wns -4.1 ps, tns -4.1 ps, 1 failing (slow); ...; 2 sizes kept of 116 tried, 263 s
    eco: time limit reached before size round 6
    eco: 26 cells resized

That run then stopped at the stage's own check that a Vt swap keeps its cell's outline: acc_wdata[0]
had gone from SDFHx1 L to SL (a Vt swap) and then to SDFHx4 (a size), and the check compared the
cell's last master with the first. Each entry is now judged by its own two cells, and a second
check asks that every cell ends as its last entry left it. An earlier trial had picked the best
size by comparing tns against the wrong field and stopped on a non-numeric operand in round 3;
its first two rounds (-12.8 and -7.5 ps) are not comparable with the figures above.

Clock moves were probed on the same block for s0_port[0], the launching register of the worst
path, which takes its clock through a port register buffer fed over about 88 um from the net
clknet_3_6_1 (27 ps of wire at SS). Timed in the ECO session (figures of the worst path it launches
and of its hold, before the Vt swaps): register-tree leaves beside it arrive later (-64.6 to -67.0
ps against -41.3 ps); leaves of the clock-gate side of the tree arrive 60 to 80 ps before the
port mean, which breaks hold (about -40 ps) and the port limit; the level-5 net clknet_5_26 of the
register tree, whose nearest load stands 1.9 um away, timed the path 24 ps better with 4.6 ps of
hold left, but its driver stands about 70 um away and the wire to that nearest load is 17.9 ps,
so about 6 ps of the gain is real. A first version of the round compared the corrected slack with
the worst slack of the whole block and so refused that move while another path was worst; the
round now corrects only the paths the moved register launches. Whether the round finds a move on
the sized block is shown by the closing run, not by these trials.

The ECO route stage was tried with two hand-picked sizes (rebuffer11440 BUFx3 to BUFx4f, and
s0_port[0] SDFHx1 to SDFHx4) on top of closing_b's Vt swaps, at 4 threads: legalisation moved one
cell by 2.4 um, 7 nets lost their wires, and the incremental global route passed. The detailed
router ran pin access for every instance again and a full first iteration, and stopped 40% into
it with::

    [ERROR DRT-1231] Pin u_slice1/u_queue/g_slot\[4\].desc_q\[11\]$_DFF_P_/SE does not have access point

on a scan enable pin at x = 67.6 um, 125 um from either change, whose net (scan_en_tree_net_67)
the ECO had not touched. The stage was then made to catch that stop, take the wire off that pin's net and
run the router again, three times at most, before falling back to the Vt-only database. In the
trial (at 8 threads) the second attempt passed that pin and ended its first iteration with 6,131
markers, against 5,582 after the first iteration of the block's own detailed route: the router
re-routes the whole block, so the stage takes about as long as detailed routing. It also counted
the failed attempt's 1,695 markers into the second attempt's first figures, so some of the failed
attempt's state stays in the session. The trial was stopped in the second iteration; a clean end
of the stage has not been seen.

In run closing_c that version stopped twice more on DRT-1231, at SE pins of untouched scan enable
nets, and each same-session retry began with the failed attempt's markers (runs/closing_c.rst).
Since the router re-routed the whole block on every attempt anyway, the stage now takes the wire
off every signal net after the incremental global route and routes once from the kept guides:
the guides of the block's own clean route for the untouched nets, the incremental global route's
for the changed ones. The access step then runs on an unwired block, as in the block's own
detailed route.

Vt pass on the re-routed block
------------------------------

The full re-route moves slack on paths the ECO did not touch: in run closing_d the ECO stage's
+1.7 ps setup and +0.1 ps hold became -0.5 ps (one endpoint) and -0.3 ps (two) after the ECO route
stage (runs/closing_d.rst). The ECO stage's script therefore runs once more on the ECO route
stage's database (``ECO_SOURCE=5_4_eco_route``, output ``5_3_eco_5_4_eco_route``), timed on that
database's own extraction, and the final stage applies the Vt swaps of its list, each checked
against the flavour that pass found. A size or a clock move from that pass would need another
route, so the final stage leaves them out and counts them. In closing_d the pass kept four Vt
swaps (two for setup, two for hold) and no size, and timed the block at +2.3 ps setup and +0.1 ps
hold.
