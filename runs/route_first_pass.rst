First pass through the clock tree and routing
=============================================

This pass took the upright floorplan's placement (floorplan_r0's first run: RTL before commit
d5c9e2c, 80,315 cells, setup WNS -9.8 ps at placement) through ``flow/cts.tcl``,
``flow/cts_repair.tcl`` and ``flow/route.tcl`` at 8 threads (build/flow_run1). A second copy of
the same clock-tree database was routed at 6 threads with the repair at global route skipped
(``ROUTE_REPAIR=0``, build/flow_run2), so that one routed database would reach the GDS and the
sign-off run within the session whatever the repair cost.

Clock tree
----------

The macro clock pins sit on their own buffers, each within 20 ps of its clock's register mean,
and the port registers are within 36 ps of their clock's mean at both corners, inside the
sign-off limits (5% of the period, or 30 ps where that is larger)::

    cts: macro u_sram_onu.u_macro/clk on clk_core, +19.6 ps (slow) and +4.7 ps (fast) from the mean
    cts: clk_core port registers at slow, worst +15.3 ps from the mean of 498.8 ps (limit 45.5)
    cts: clk_ring port registers at slow, worst +35.6 ps from the mean of 219.0 ps (limit 500.0)

Repair after the tree found hold misses on 11,614 endpoints and inserted 12,429 hold buffers
(``RSZ-0046``, ``RSZ-0032``), and still left some (``RSZ-0064``). The core tree's insertion delay
is about 500 ps at SS, and the clock-gated branches arrive apart from the free ones, so most
registers see a hold window of tens of picoseconds. This is the largest cost of the pass and the
first thing to improve: balance gated against free branches, or build the tree from the gates'
outputs as the sign-off notes describe.

Figures
-------

==========================  =========  =========  ==========  ========  ==========
stage                       setup WNS  setup TNS  hold WNS    overflow  area (um2)
==========================  =========  =========  ==========  ========  ==========
placement                   -9.8 ps    -0.054 ns  -12.0 ps    0         18,399
tree built                  -111 ps    -2.65 ns   -85 ps      -         19,353
after repair (4_cts)        -56 ps     -0.43 ns   -71 ps      -         20,266
global route                -116 ps    -4.57 ns   -68 ps      0         20,266
repair at global route      -87 ps     -0.94 ns   +3 ps       -         20,805
==========================  =========  =========  ==========  ========  ==========

Setup is at SS with 5% OCV and the uncertainty of the specification, hold at FF, both from the
flow's own report (``stage`` lines of the logs), not from the sign-off command. Global routing
used 25.3% of the resources with no overflow on any layer::

    Total          4566325       1156471           25.33%             0 /  0 /  0

The worst setup paths at global route run from the allocation input register into the memory
command data (``s0_port[0]`` to ``acc_wdata[*]``, -116 ps), which the repair brought to -87 ps.

Detailed routing
----------------

Detailed routing started at 05:58 on build/flow_run2 (no repair at global route) and at 06:22 on
build/flow_run1 (with it). Neither had finished when these figures were recorded (07:04), so the
pass has no final router marker count, no final database, no GDS and no sign-off run. The router
was converging on both copies::

    build/flow_run2: [INFO DRT-0199]   Number of violations = 32026.   (0th iteration)
                     [INFO DRT-0199]   Number of violations = 5147.    (1st optimization iteration)
    build/flow_run1: [INFO DRT-0199]   Number of violations = 32834.
                     [INFO DRT-0199]   Number of violations = 5414.

Most markers after the first optimization iteration were corner spacing on M3 (732) and end-of-line
and metal spacing on M2, with cut spacing on V3 and V4, none above M6. The router's log is written
in blocks, so later iterations were not visible while it ran.

Not run in this pass: fill, the final database and netlist, the GDS and its layer check, the
scan shift simulation of a final netlist, and the whole sign-off run (timing with extracted
parasitics, power, IR drop, DRC, LVS, equivalence and crossings).
