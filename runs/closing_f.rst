Closing run f: release 1.1 laid out from its RTL
===============================================

Release 1.1 is the RTL of release 1.0 with the late head drop folded in and eight repairs of the
function against the interface description: a continuation of a head dropped late joining
another burst, the lane stopping the port while it waits for profile words, a continuation left
out behind an allocation of over 6,112 units, torn read data on the register ring, a payload step
lost at a PHASE write during a burst, stale staging words after a reset that the core clock did
not see, a head judged against the reset position after the first PHASE write, and an RTL
assertion that fired on a legal continuation. The block was laid out once for all of them, from
synthesis, with release 1.0's flow unchanged: ``make build/flow/6_final.gds`` on the sources of
commit 58b71f0 (rtl/, flow/ and constraints/ are the same at every later commit of this run's
record), 8 threads up to global routing and 14 from detailed routing on, on a machine with 15
cores and 47 GB. It took 210 min 33 s. The sign-off drop check is fed at both ends of each M7
strap from this run on (signoff/ajaccio_bg.sources.toml, power grid and static drop, section
Static drop).

Stage lines
-----------

::

    stage 4_cts_tree: setup wns -0.263 ns, tns -18.013 ns (slow); hold wns -0.074 ns (fast), -0.086 ns (slow); area 19762 um2
    stage 4_cts: setup wns -0.209 ns, tns -2.647 ns (slow); hold wns -0.011 ns (fast), -0.012 ns (slow); area 20201 um2
    stage 5_1_global_route: setup wns -0.254 ns, tns -21.822 ns (slow); hold wns -0.083 ns (fast), -0.135 ns (slow); area 20218 um2
    stage 5_2_global_route_repair: setup wns -0.117 ns, tns -1.726 ns (slow); hold wns -0.003 ns (fast), 0.009 ns (slow); area 20392 um2
    route: 0 router markers, 0 antenna violations
    stage 5_3_eco_start: setup wns -0.093 ns, tns -1.084 ns (slow); hold wns -0.006 ns (fast), 0.011 ns (slow); area 20392 um2
    eco: 217 cells swapped, 85 cells resized, 0 clock pins moved
    eco_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire
    stage 5_3_eco_5_4_eco_route_start: setup wns -0.046 ns, tns -0.198 ns (slow); hold wns -0.001 ns (fast), 0.013 ns (slow); area 20396 um2
    final: 49 Vt swaps of the re-routed block applied, 22 sizes and clock moves left out
    stage 6_final: setup wns -0.032 ns, tns -0.142 ns (slow); hold wns 0.000 ns (fast), 0.013 ns (slow); area 20396 um2

Global routing had no overflow (M2 45.9%, M3 41.0% of their resources). Synthesis gave 84,168
cells (release 1.0: 81,031).

========================  ============  ============
setup wns at SS           closing_e     closing_f
========================  ============  ============
clock tree (4_cts)        -66 ps        -209 ps
global route and repair   -61 ps        -117 ps
routed, ECO stage start   -41 ps        -93 ps
after the ECO route       -1 ps         -46 ps
final                     +2 ps         -32 ps
========================  ============  ============

Setup
-----

Every setup miss is in one path family, from the allocation link's port register ``s0_port[0]``
and the access select copies ``u_config.g_access[9..11].copy_q`` through the salt select, the
14-bit hash adder and the 128-entry DISP select to ``u_lookup.s1_slot`` and, through the memory
command's DISP read, to ``acc_wdata``. Release 1.0 met the same family with 2.3 ps to spare
(runs/closing_b.rst, section Useful skew). Here it came out of the clock tree some 140 ps worse,
with the launch registers 30 to 70 ps later on the tree than the captures. On the routed database
before the ECO stage (5_route.odb with the stage's extracted SPEF) the worst endpoints were::

    u_lookup.s1_slot[1]$_DFF_P_/D   -92.98 ps
    acc_wdata[0]$_SDFF_PP0_/D       -91.08 ps
    u_lookup.s1_slot[3]$_DFF_P_/D   -90.42 ps
    u_lookup.s1_slot[2]$_DFF_P_/D   -87.45 ps
    acc_wdata[1]$_SDFF_PP0_/D       -82.94 ps

The useful-skew step ahead of global routing kept few buffers on these captures. The
``acc_wdata`` registers keep only 31 to 100 ps of setup on the paths they launch into the SRAM
write data. The ``s1_slot`` registers keep over 350 ps on the paths they launch into the SRAM
address, but only 9 to 20 ps of hold at their data inputs, from the ``salt`` registers through the
adder's upper bits and the last XOR (for example ``salt[5]`` to ``s1_slot[0]``, 11.8 ps at FF on
the routed database). ``s0_port[0]`` is a port register, so the ECO stage may move its clock only
within the port skew limit, and the stage found no move that gained. Its Vt swaps and sizes took
the family from -93 to -45 ps, and the Vt pass after the ECO route to -30 ps.

The family can be closed with a later capture of ``s1_slot`` once the hold of its salt inputs is
padded on the branch into the last XOR (the DISP index path does not pass there), or in the RTL
by selecting the port's salt one cycle earlier. Neither was tried: each needs another layout.

Sign-off
--------

The whole sign-off run (``make -k -j 3 signoff-run final-checks views``, that is ``signoff run
signoff/ajaccio_bg.toml -j 8 --record --out build/signoff/full`` beside the project's own checks
and the views) took 25 min 20 s and ended::

    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  bench        17 of 17 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  crossings    6 of 6 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  lvs          7 of 7 items passed, 283 s
    PASS  parasitics   3 of 3 items passed, 502 s
    FAIL  electrical   7 of 13 items passed, 502 s
            fail slew/func/SS: 1 pins over; worst u_slice0/u_lane/_6471_/A1 0.423 ns (at most 0.32)
    OPEN  slack        42 of 45 items passed, 504 s
            fail setup/func/SS: -0.032014 ns (at least 0), u_config.g_access[9].copy_q$_DFF_P_/QN to acc_wdata[0]$_SDFF_PP0_/D; 7 of 39437 endpoints miss
            fail hold/func/FF: -0.005836 ns (at least 0), scan_in[14] to u_slice3/u_fifo/write_gray_line[6]$_SDFF_PP0_/SI; 1 of 39358 endpoints miss
    PASS  corners      11 of 11 items passed, 504 s
    PASS  power        5 of 5 items passed, 571 s
    OPEN  ir           0 of 2 items passed, 903 s
            fail drop/VDD: 4.3824 % (at most 3), 30.7 mV at u_slice1/u_fifo/u_sram/u_macro (93.604, 15.024)
            fail drop/VSS: 4.5921 % (at most 3), 32.1 mV at u_slice1/u_fifo/u_sram/u_macro (93.604, 15.024)
    PASS  routing      7 of 7 items passed, 1102 s
    FAIL  clocks       21 of 22 items passed, 1110 s
            fail port_skew/func/SS/clk_core: 0.048773 ns (at most 0.04545), u_slice3/u_lane/pattern_preamble[43]$_DFF_P_/CLK at 0.3548, mean 0.4036; 1 of 98 port registers over
    PASS  constrained  19 of 19 items passed, 1110 s
    PASS  exceptions   3 of 3 items passed, 1110 s
    PASS  sdc          22 of 22 items passed, 1110 s
    PASS  macros       19 of 19 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 1247 s
    PASS  gatesim      24 of 24 items passed, 1341 s
    PASS  mutants      2 of 2 items passed, 1389 s
    PASS  rtl          7 of 7 items passed, 1395 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 113 s
    SIGNOFF FAIL ajaccio_bg (not signed off): 25 passed; failed: clocks, electrical; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, record

The run recorded its figures in runs/signoff.csv. The rows for the electrical and clocks misses
were added to signoff/pending after it, and a second run on the same database (``signoff run
signoff/ajaccio_bg.toml -j 8 --out build/signoff/full2``, not recorded, 26 min) ended::

    SIGNOFF OPEN ajaccio_bg (not signed off): 26 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels

with the record check passing against the first run's figures. The misses:

- The slew miss is on ``u_slice0/u_lane/net7954``, which the placement repair's buffer
  ``place7954`` (BUFx6f at x = 239 um) drives to its one load ``_6471_`` at x = 32 um.
- The hold miss is the first link of chain 14, from ``scan_in[14]`` to the scan input of
  ``u_slice3/u_fifo/write_gray_line[6]``, one of the line side's write pointer synchronizer flops
  that this release writes out with a clear.
- The port register ``u_slice3/u_lane/pattern_preamble[43]`` is clocked 48.8 ps before the mean
  of the 98 port registers of ``clk_core`` at SS.

The mutant survivors are the two reasoned unreachable in the design review (section Surviving
mutants). rtl notes that 1 of 58,507 compare points (``s1_bad``) rests on 20,000 random cycles.

Own checks and views, from the same command::

    scan_shift_sim: 16 chains, longest 1422, 1489 shift cycles
    SCAN SHIFT PASS
    RESET SIM PASS
    check_floorplan: pass
    check_scan: pass
    check_grid: pass M5   9.8% of 7740 tracks (138 straps, limit 15%)
    check_grid: pass M6   8.9% of 1451 tracks (18 straps, limit 15%)
    check_grid: pass M7  13.3% of 5805 tracks (70 straps, limit 25%)
    check_vt: pass SLVT 19.2% of 98782 logic cells (limit 25%): LVT 25370, RVT 54478, SLVT 18934
      pass, nothing above M7 in ajaccio_bg
      lef ajaccio_bg 373.68 x 95.04 um, 386 signal pins (north 74 M5, south 258 M5, west 20 M4, east 34 M4), supply straps on M7: VDD 35, VSS 35
      lib slow 386 signal pins, supply pins VDD, VSS, 483 arc sets (Reg Clk to Q 286, hold 92, max clock tree path 3, min clock tree path 3, setup 99)
      instance at slow, worst setup slack 758.3 ps, hold slack 128.2 ps
      instance at fast, worst setup slack 765.5 ps, hold slack 19.2 ps
      block views pass

``make handoff-figures`` on this run's folder printed the tables of the integration notes and the
power grid record (power 79.48 mW at TT on the workload, 113.5 mA, 53.40 mW in the macros;
``clk_core`` insertion 403.6 ps at SS and 258.1 ps at FF) and drew doc/images/ajaccio_bg_ir.png
from the voltage files, with the straps fed at their ends.

Not run or not checked
----------------------

- One ``make signoff`` from a clean checkout was not run for this release. The layout and the
  sign-off ran as separate commands in one build folder.
- The layout ran once, with release 1.0's flow and settings. No setting was changed for it.
- The bench's twelve runs take about 46 s together, over the 40 s that keep the gate-level and
  mutant checks quick; the runs are not shortened.
