Closing run b
=============

The working tree of commit f65fd69 (RTL at 9e80b5f, outline and placement stages as in
closing_a) was built with ``make place FLOW_THREADS=8`` and ``make cts grt FLOW_THREADS=8``, then
``make signoff FLOW_THREADS=14``, which routed, ran the ECO stage, built the final database and
GDS, and ran the whole sign-off run (``signoff run -j 8 --record``), ``make final-checks`` and
``make views`` side by side. That first final database lost the router's patches (section
First final database below); commit ae014de mends the final stage, and the ECO stage, the final
database and the GDS were built again with it (``make eco final gds FLOW_THREADS=14`` in a copy of
the build folder, which kept every earlier stage by its content stamps), and ``make signoff
FLOW_THREADS=14`` ran the sign-off run, the own checks and the views on that database. The
figures below are of the second final database unless said otherwise. The placed database came out byte for byte the size of closing_a's
(48,324,020 bytes), as the placement stages are the same. Against closing_a, three changes act:

- the scan chains are ordered by clock leaf after the tree (flow/scan_reorder.py; first tried in
  runs/cts_tree_variants.rst),
- every leaf driver of the tree stands at the centre of its loads (flow/cts.tcl), not only the
  drivers of the leaf nets that the 24 um split cuts,
- useful skew ahead of global routing (flow/useful_skew.tcl, called from flow/grt.tcl): the
  capture registers of the setup misses left after the tree take their clock later through a
  chain of BUFx2 beside the register, as far as the setup slack of the paths they launch (25 ps
  kept) and the hold slack at their data inputs (8 ps kept) allow,

and the final stage reads the ECO stage's Vt swaps (flow/eco.tcl).

Flow figures
------------

From the flow's own stage lines (slow corner setup, fast corner hold; placement parasitics up to
the tree stage, global-route parasitics after)::

    stage 4_cts_tree: setup wns -0.089 ns, tns -6.882 ns (slow); hold wns -0.070 ns (fast)
    stage 4_cts:      setup wns -0.069 ns, tns -0.480 ns (slow); hold wns -0.001 ns (fast); area 19763 um2
    useful_skew round 1: 17 registers delayed by 75 buffers, 29 buffers taken back, 0 under their margins; setup wns -52.8 ps
    useful_skew round 2: 1 registers delayed by 1 buffers, 1 buffers taken back, 1 under their margins; setup wns -52.8 ps
    stage 5_1_global_route: setup wns -0.082 ns, tns -5.841 ns (slow); hold wns -0.025 ns (fast)
    stage 5_2_global_route_repair: setup wns -0.061 ns, tns -0.389 ns (slow); hold wns 0.005 ns (fast); area 19820 um2
    route: 0 router markers, 0 antenna violations
    stage 5_3_eco_start: setup wns -0.041 ns, tns -0.162 ns (slow); hold wns -0.004 ns (fast), 0.011 ns (slow)
    eco round 1: setup wns -25.5 ps, tns -57.9 ps, 3 failing (slow); hold wns 0.2 ps, 0 failing (fast); 7 setup and 5 hold swaps kept of 30 tried, 103 s
    eco round 3: setup wns -21.3 ps, tns -40.3 ps, 3 failing (slow); hold wns 0.2 ps, 0 failing (fast); 0 setup and 0 hold swaps kept of 3 tried, 102 s
    eco: 16 cells swapped
    stage 5_3_eco: setup wns -0.021 ns, tns -0.040 ns (slow); hold wns 0.000 ns (fast), 0.011 ns (slow); area 19820 um2
    stage 6_final: setup wns -0.021 ns, tns -0.040 ns (slow); hold wns 0.000 ns (fast), 0.011 ns (slow); area 19820 um2

Detailed routing took 1 h 33 min at 14 threads (peak 16.4 GB) and ended with no violation; the
routed block's extracted slack (-41.3 ps setup, -3.8 ps hold) is 20 ps better than at global
route, and the ECO stage's 16 Vt swaps took it to -21.3 ps on 3 endpoints and +0.2 ps hold.

=================================  ==============  ==============
figure                             closing_a       closing_b
=================================  ==============  ==============
leaf drivers moved to their loads  none            138 (furthest 126.9 um away)
scan inputs moved by the reorder   none            16,720 in 16 chains
hold buffers after the tree        10,858          5,079
useful-skew buffers                none            46 on 17 registers
hold buffers at global route       813             282
setup after global route repair    -104 ps         -61 ps
global route overflow              0               0
setup, routed block (flow)          -71 ps          -41 ps
setup after the ECO stage (flow)   not in the run  -21.3 ps, 3 endpoints
hold after the ECO stage (flow)    not in the run  +0.2 ps
detailed route                     1 h 56 min (8)  1 h 33 min (14 threads), 0 violations
=================================  ==============  ==============

Clock pin slew at TT on the tree stage's placement estimates (a session of its own with the TT
libraries, every register and clock gate CLK pin): worst 53.9 ps and no pin over 60 ps, against
161.3 ps and 50 pins on the tree of the closing placement without the driver move.

Useful skew
-----------

The 17 registers delayed are the seven ``acc_wdata`` bits and the seven ``u_lookup.s1_slot``
bits behind the ``s0_port[0]`` launch, two ``q0_length`` bits of lane 2, a divider partial and
a port counter bit. The launch register ``s0_port[0]`` takes ``alloc_port[0]`` from its pin, so it
is a port register, whose clock arrival the sign-off clock check holds within 5% of the period of
the mean; the step leaves port registers where the tree puts them (all clk_core port registers
within 16.8 ps of the mean at SS after the tree). Two captures limit the step: ``acc_wdata[0]`` keeps
only 29 ps on the paths it launches and took one buffer, ``acc_wdata[3]`` 41 ps and four. After
global route and its repair the worst path is again ``s0_port[0]`` to ``acc_wdata[0]``
(-60.6 ps), then ``u_lookup.s1_slot[5]`` (-45.0 ps), ``acc_wdata[3]`` (-42.5 ps) and
``u_lookup.s1_slot[0]`` (-42.1 ps), all from the same launch.

One slip: flow/useful_skew.tcl asks the timer for endpoints with ``-slack_max`` of the goal
divided by 1,000, as if the timer's unit were ns; it is ps here, so the step takes only the
endpoints below zero, and the goal of 20 ps sets only how many buffers each of them gets. The
endpoints between 0 and 20 ps were not taken. A first try after global routing (goal 0) delayed
423 registers with 945 buffers and took the worst slack at global route from -176 to -109 ps,
but the repair that followed stopped with EST-0104 (inconsistent parasitics state), so the step
moved ahead of global routing.

First final database
--------------------

The final stage of f65fd69 read the ECO stage's database, which the ECO stage had written after
extracting parasitics, and extraction drops the router's patches. Its sign-off run (stopped
before its last checks, to make room for the second) failed lvs on ``gds/wires`` (25 wires, vias
or pins of the database missing from the GDS, all on M2) and drc on ``gds/wires``, V1.M2.EN.2
(18,294 markers of the 5 nm enclosure of V1 by M2), M2.S.6 (12), M3.S.6 (15) and V1.S.3 (3), on
the 76 windows the deck drew. Closing_a's final stage read the routed database and passed both.
The final stage now reads the routed database and applies the ECO stage's list of swaps to it,
each checked against the flavour the ECO stage found. The other checks of that run: slack open
with setup -21.3 ps on 3 endpoints and hold passing, clocks passing in every item (only the stale
pending row failed), and lock, size, structure, design, bench, crossings, grid, coverage, equiv,
placement, gatesim, macros, power, electrical, parasitics, corners, rtl, ir, mutants,
constrained, exceptions and sdc passing. Its own checks passed (scan shift through 16 chains,
reset, floorplan, scan, grid, SLVT 19.1% of 93,011 logic cells).

Sign-off
--------

The sign-off run on the second final database took 36 minutes at -j 8 and ended::

    SIGNOFF OPEN ajaccio_bg (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.021272 ns (at least 0), s0_port[0]$_DFF_P_/QN to acc_wdata[0]$_SDFF_PP0_/D;
               3 of 38913 endpoints miss, by 0.04032 ns in all
    PASS  clocks       22 of 22 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      7 of 7 items passed

and lock, size, structure, design, bench, placement, crossings, equiv, coverage, grid,
electrical, parasitics, corners, power, macros, constrained, exceptions, sdc, gatesim, ir, rtl,
mutants and goals pass. The three setup misses are s0_port[0] to acc_wdata[0] (-21.3 ps),
acc_addr[0] to u_lookup.s1_slot[0] (-11.6 ps) and to u_lookup.s1_slot[5] (-7.5 ps); hold passes
(+0.2 ps, runs/signoff.csv) and the clocks check, which closing_a failed on clock pin slew,
passes, so its pending row is removed. Power is 77.99 mW at TT (runs/signoff.csv).

Own checks and views on the same database, all passed::

    compared 4757 scan_out bits over 1470 cycles, 0 mismatches; 18763 flops compared after each of the last 11 edges, 0 mismatches
    scan_shift_sim: pass
    reset_sim: pass
    check_floorplan: pass
    check_scan: pass
    check_grid: pass M5   9.8% of 7740 tracks (138 straps, limit 15%)
    check_grid: pass M6   8.9% of 1451 tracks (18 straps, limit 15%)
    check_grid: pass M7  13.3% of 5805 tracks (70 straps, limit 25%)
    check_vt: pass SLVT 19.1% of 93011 logic cells (limit 25%): LVT 24682, RVT 50561, SLVT 17768
    block views pass; func at the slow corner on the SPEF, setup wns -21.3 ps, hold wns 11.4 ps

What limits setup
-----------------

The worst path's launch register ``s0_port[0]`` takes its clock through ``port_clkbuf_6`` (69 ps
with 1 fF of load), which hangs on a 40 fF level-three net of the register tree: the port
register step of flow/cts.tcl feeds its buffer from two levels above the leaf, and that net's
slew at the far end sets the buffer's delay. Its capture ``acc_wdata[0]`` keeps 29 ps on the
paths it launches, so useful skew gave it one buffer. Fixes not yet tried: a port register buffer
fed from a net near it, useful skew that follows a chain of captures (delaying the registers that
``acc_wdata[0]`` feeds as well), and the designed trunk.

Not run or not checked
----------------------

- The run was built in one build folder from the working tree, stage by stage as recorded
  above, not from a clean checkout; the content stamps kept each stage that the later commits
  did not touch.
- The designed clock trunk of the specification was not built.
- Power by clock domain, the drop table and the integration figures were not derived again
  (``make handoff-figures``); those documents keep closing_a's.
