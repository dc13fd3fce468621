Closing run l: release 1.1's routed block of run closing_i with the final ECO stage's sizes, driver buffers and fine hold pads
==============================================================================================================================

Run closing_i (runs/closing_i.rst) ended its sign-off with setup at SS 23.5 ps short at three
endpoints and hold at FF 3.0 ps short at two, worse than closing_g, and with the starting
utilization at 54.1%, outside the floorplan check's 52 +- 2%. Two full runs tried the
utilization first (closing_j and closing_k); both lost timing and were stopped. Run closing_l
then took closing_i's filled, routed block (``6_0_final``, built on the sources of commit
195fb9b) through the final ECO stages of commit 1f917d3 in a copy of closing_i's build folder,
with ``make`` at 10 threads for those stages, on a machine with 15 cores and 47 GB.

Starting utilization (closing_j, closing_k)
-------------------------------------------

The outline is the RTL freeze's and is a goal of the limits (die 35,500 to 35,515 um2), so the
utilization can only come down with the netlist. Synthesis leaves 3,656 buffers (279 um2, 0.8 of
a point), placed by ABC without positions. Both runs started from closing_i's netlist:

==============================  ============  ==========  ==========  =============  ==========
run                             utilization   placement   tree        global route   routed
                                (check)       setup       setup       repair         (6_0_final)
==============================  ============  ==========  ==========  =============  ==========
closing_i (buffers kept)        54.1%         -61.1 ps    -127.0 ps   -58.9 ps       -39.4 ps
closing_j (all removed)         53.3%         -147.5 ps   -196.0 ps   stopped        stopped
closing_k (2,400 removed)       53.6%         -79.8 ps    -121.7 ps   -102.9 ps      -81.1 ps
==============================  ============  ==========  ==========  =============  ==========

closing_j removed every synthesis buffer at the floorplan, as the stock flow does before
timing-driven placement, and was stopped after the tree stage. closing_k removed only the
buffers whose worst path kept 100 ps of setup at the slow corner, timed without wires (2,400 of
3,656; ``remove_buffers`` given a list removed all or none, so the script merged the nets by
odb). Its routed block read -81.1 ps of setup (tns -0.525 ns, closing_i -0.092 ns), and the
final ECO stage's decision on it stood at -48.9 ps after its second round of sizes, when it was
stopped. The floorplan went back to keeping the buffers (commit 7831c1c), and the utilization
miss stays listed in signoff/pending.

Final ECO stages
----------------

The new steps of the final ECO stage, each with its cause in its commit message (1f917d3, and the
second pass and clock-gate move after it):

- on the paths under 8 ps (up to 10 ps), in up to three rounds until one keeps nothing: faster
  Vt flavours, other drive strengths of the path's cells (kind ``size``, which the route stage
  legalises and routes again), and a buffer at the driver of a net whose load sees an edge
  slower than 45 ps (kind ``drive``; closing_i's two worst paths ran through an AOI211x1 that
  drove 8.4 fF to one load with a 135 ps edge); then one more round of useful skew;
- an earlier launch clock may leave up to -3 ps of hold on a path the register launches, where
  the hold step can pad it (closing_i's copy_q move, +5.2 ps of setup, was taken back for
  -0.2 ps);
- a hold path that no full pad can mend gets slower Vt flavours along it and one BUFx2_SL pad
  for 2 ps (closing_i's two misses into ``u_slice0/u_lane/early_position``);
- the second pass (``ECO_PASS=2``), which routes only the nets of its own changes, is now in the
  build, and in it only, an earlier clock at the clock gate in front of a launch register.

Scratch trials of the first pass on closing_i's ``6_0_final`` took its decision from setup
-18.3 ps and hold -2.6 ps (closing_i) to -4.2 ps and +2.9 ps before the sizes and Vt swaps ran in
rounds. In the run::

    eco_final: 779 changes: 3 buffers for slew, 1 for port skew, 5 for setup, 6 at drivers for setup, 727 for hold, 13 Vt swaps for setup, 20 sizes for setup and 4 Vt swaps for hold
    stage 6_1_eco: setup wns 0.000 ns, tns 0.000 ns (slow); hold wns 0.003 ns (fast), 0.020 ns (slow); area 20650 um2
    eco_final_route: 779 changes, 742 cells added, 17 Vt swaps, 20 cells resized
    eco_final_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire
    stage 6_final: setup wns -0.019 ns, tns -0.037 ns (slow); hold wns -0.001 ns (fast), 0.010 ns (slow); area 20650 um2

The first pass decided +0.2 ps of setup, and its route, which routes every signal net again on
the kept guides, moved ``salt[31]`` to ``u_lookup.s1_slot[1]`` to -19.1 ps: the resized
``place8308`` (BUFx10 to BUFx6f) was legalised elsewhere, and its branch through
``rebuffer19520`` then took 46 ps. A sign-off run on that database (not recorded) read the same
-19.1 ps at 3 endpoints and hold at FF -0.8 ps at one (``u_config.g_access[0].copy_q`` to
``salt[14]/SI``), with every other check passing.

The second pass then started from that routed block and its extraction::

    eco_final: setup u_lookup.s1_slot[1]$_DFF_P_/D -16.4 ps, clock gate u_config.g_port\[2\].u_gate_salt.u_icg/CLK two levels up left (-12.1 ps; setup wns -12.1, tns -12.1, hold wns -23.1 ps)
    eco_final: 5 changes: 0 buffers for slew, 0 for port skew, 2 for setup, 0 at drivers for setup, 2 for hold, 0 Vt swaps for setup, 1 sizes for setup and 0 Vt swaps for hold
    eco_final_route: 228 nets to route again, 0 of them for the new grid and 218 beside new cells
    eco_final_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire
    stage 6_final: setup wns -0.016 ns, tns -0.016 ns (slow); hold wns 0.002 ns (fast), 0.010 ns (slow); area 20650 um2

Its route ran without the stop on pins without access points that closing_g's second pass met.
One endpoint is left: ``salt[31]`` to ``u_lookup.s1_slot[1]``. The ``salt`` registers sit behind
their port's clock gate, and the tree builder balances the gate's clock pin with the registers,
so they launch about 30 ps after ``s1_slot[1]``'s capture clock, through some 20 stages of logic.
The paths that ``s1_slot[1]`` launches keep 434 ps, so the useful-skew step is held by the hold
margin it asks at the register's other inputs. Moving the gate's clock two levels up gave only
4.3 ps and -23.1 ps of hold, and was taken back.

The first pass ran with the stage scripts of commit 1f917d3, and the second with those of the
commit that adds the gate move, which runs in the second pass only. 10 threads in the first
pass and the second pass's decision, 14 in its route and report. ``make`` rebuilds the stages from the final ECO
stage on, since the content of its script changed after the first pass.

Sign-off
--------

``make signoff`` would have run the final ECO stages again, since their script changed after the
first pass. The GDS (``make -o build/flow/6_final.odb build/flow/6_final.gds``), the recorded
sign-off run (``signoff run signoff/ajaccio_bg.toml -j 8 --record --out build/signoff/full``),
the project's own checks (``make -o build/flow/6_final.odb final-checks``) and the views
(``make -o build/flow/6_final.odb views``) were therefore run on the final database as those
targets run them::

    PASS  lock, size, design, placement, structure, grid, bench (17 of 17), equiv, crossings,
          coverage, lvs, power, parasitics, electrical, corners, ir, constrained, exceptions,
          clocks, sdc, macros, gatesim, drc, routing, mutants, rtl, goals, faults
    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.015786 ns (at least 0), salt[31]$_DFF_P_/QN to u_lookup.s1_slot[1]$_DFF_P_/D; 1 of 39809 endpoints miss, by 0.01579 ns in all [open]
    SIGNOFF OPEN ajaccio_bg (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, record

=======================================  ==================  ==================  ==================
check (sign-off)                         closing_g           closing_i           closing_l
=======================================  ==================  ==================  ==================
setup at SS, func                        +2.2 ps             -23.5 ps at 3       -15.8 ps at 1
hold at FF, func and shift               -2.3 ps at 4        -3.0 ps at 2        +1.9 ps
hold at TT                               met                 +8.7 ps             +5.0 ps
output hold at FF                        met                 +30.1 ps            +31.3 ps
``clk_core`` port registers off mean     45.42 ps            35.4 ps             36.0 ps
clock pin slew at TT                     24.1 ps             27.9 ps             27.9 ps
static drop VDD / VSS                    2.60% / 2.38%       2.86% / 2.63%       2.86% / 2.63%
=======================================  ==================  ==================  ==================

Power 80.59 mW at TT on the workload (estimate, typical-only SRAM models). The project's own
checks: scan shift through all 16 chains (4,837 scan-out bits over 1,503 cycles and 19,211 flops
compared, 0 mismatches), the four-state reset, the scan check, the grid checks (final grid M5
11.4%, M6 8.9%, M7 22.4%), SLVT 18.3% of 100,764 logic cells, and the floorplan check with its one
listed miss (starting utilization 54.1%). The eight hand-off views were written and read back.

Left open: ``salt[31]`` to ``u_lookup.s1_slot[1]``, which needs the gated ``salt`` registers'
clock brought to the mean, by the designed trunk or by a tree stage that balances gated
registers rather than gate clock pins, or the lookup path restructured; the starting utilization,
which needs a smaller netlist in the fixed outline without the timing that closing_j and
closing_k lost.

The landing check (``.ci/run`` with an empty HOME and only PATH set) passed on a clean clone of
commit d9cefc2 in 17 min 51 s, the floorplan check reporting its one listed miss.
