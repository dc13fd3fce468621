Closing run e: one make signoff from a clean checkout
=====================================================

A clean clone of main at commit 221f265 (RTL frozen at 9e80b5f, flow and bench of run closing_d),
with ``build`` a link to an empty folder, ran ``make signoff`` once, as one command, on a machine
with 15 cores and 48 GB. Nothing was built before it in that folder, and the clone was not
touched while it ran. The command ended with status 0 at 3 h 31 min 38 s::

    SIGNOFF PASS ajaccio_bg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    real    211m37.663s
    rc=0

Stage times
-----------

From the end times of each stage's log and database in the build folder (the thread counts are
the Makefile's, 8 up to global routing and 14 from detailed routing on):

=====================================================  =========  ============================
stage                                                  minutes    closing_b to closing_d [#]_
=====================================================  =========  ============================
synthesis                                              2.6
floorplan, macros, pins, scan swap, grid               1.2
global placement and scan stitch                       8.6
placement                                              4.0
clock tree, scan reorder                               3.3
tree repair                                            4.4
global route and its repair                            13.6       24.5
detailed route                                         42.9       122
ECO stage                                              25.1       43
ECO route (whole-block route on the kept guides)       72.9       179
Vt pass on the re-routed block                         5.5        12
final database and GDS                                 4.6        about 15
sign-off run, own checks and views (``-j 3``)          23.0       about 50
total                                                  211.6      about 490
=====================================================  =========  ============================

.. [#] The times that runs closing_c and closing_d measured on the machine they ran on
   (runs/closing_d.rst). This machine took between 35% and 58% of those times, stage by stage.

The ECO route stage ran while a trial of another ECO route (runs/eco_route_incremental.rst) used 7
threads on the same cores from minute 108 to minute 167 of the run, so the stage's 72.9 minutes
include that load; the thread counts of the run are pinned, so its results do not depend on it.

Repeatability
-------------

Every stage line that the flow prints is the same as in closing_c and closing_d, and the routed
database is byte for byte closing_b's again (``md5sum`` of 5_route.odb:
b476bc08edba9e96c6eb6aa2c8b5d849)::

    stage 5_2_global_route_repair: setup wns -0.061 ns, tns -0.389 ns (slow); hold wns 0.005 ns (fast), 0.009 ns (slow); area 19820 um2
    route: 0 router markers, 0 antenna violations
    eco: setup wns -41.3 to 1.7 ps, tns -161.7 to 0.0 ps (slow); hold wns -3.8 to 0.1 ps, tns -5.7 to 0.0 ps (fast)
    eco_route: wires of 93661 signal nets taken off, routed again on the kept guides
    [INFO DRT-0199]   Number of violations = 33588.   (then 5684, 4132, 255, 55, 7, 6, 6, 0)
    eco_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire
    eco: setup wns -0.5 to 2.3 ps, tns -0.5 to 0.0 ps (slow); hold wns -0.3 to 0.1 ps, tns -0.4 to 0.0 ps (fast)
    stage 6_final: setup wns 0.002 ns, tns 0.000 ns (slow); hold wns 0.000 ns (fast), 0.003 ns (slow); area 19821 um2

The sign-off run's record (``--record``) wrote the same 15 figures to runs/signoff.csv as closing_d
(the file was unchanged after the run): setup slack 0.00232 ns, hold slack 8.2e-05 ns, power
78.006 mW, wire length 671,093 um, 78,409 timed endpoints, 81,031 cells after synthesis.

Sign-off
--------

The whole sign-off run of ``make signoff-run`` (``signoff run signoff/ajaccio_bg.toml -j 8
--record --out build/signoff/full``), with the time at which each check ended::

    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  bench        17 of 17 items passed, 103 s
    PASS  crossings    6 of 6 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  lvs          7 of 7 items passed, 333 s
    PASS  electrical   13 of 13 items passed, 507 s
    PASS  parasitics   3 of 3 items passed, 507 s
    PASS  slack        42 of 42 items passed, 510 s
    PASS  corners      11 of 11 items passed, 510 s
    PASS  power        5 of 5 items passed, 682 s
    PASS  constrained  19 of 19 items passed, 870 s
    PASS  clocks       22 of 22 items passed, 871 s
    PASS  exceptions   3 of 3 items passed, 871 s
    PASS  sdc          22 of 22 items passed, 872 s
    PASS  macros       19 of 19 items passed, 955 s
    PASS  ir           2 of 2 items passed, 1045 s
    PASS  gatesim      24 of 24 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 1189 s
    PASS  routing      7 of 7 items passed, 1243 s
    PASS  rtl          7 of 7 items passed, 1270 s
    PASS  mutants      2 of 2 items passed, 1354 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   lock         there is no ../shared/lock, so nothing was compared
    SIGNOFF PASS ajaccio_bg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable, as in closing_d, since a clean clone has no copy of the locked
files beside it; the limits file that the configuration includes is the project's copy. The
mutant survivor is the one of closing_d (rtl/bg_queue.sv:163, reasoned unreachable in the
design review).

Own checks and views, from the same command (``make final-checks`` and ``make views``)::

    scan_shift_sim: 16 chains, longest 1403, 1470 shift cycles
    SCAN SHIFT PASS
    RESET SIM PASS
    check_floorplan: pass
    check_scan: pass
    check_grid: pass M5   9.8% of 7740 tracks (138 straps, limit 15%)
    check_grid: pass M6   8.9% of 1451 tracks (18 straps, limit 15%)
    check_grid: pass M7  13.3% of 5805 tracks (70 straps, limit 25%)
    check_vt: pass SLVT 19.1% of 93011 logic cells (limit 25%): LVT 24680, RVT 50562, SLVT 17769
      pass, nothing above M7 in ajaccio_bg
      lef ajaccio_bg 373.68 x 95.04 um, 386 signal pins (north 74 M5, south 258 M5, west 20 M4, east 34 M4), supply straps on M7: VDD 35, VSS 35
      lib slow 386 signal pins, supply pins VDD, VSS, 483 arc sets (Reg Clk to Q 286, hold 92, max clock tree path 3, min clock tree path 3, setup 99)
      instance at slow, worst setup slack 723.3 ps, hold slack 127.8 ps
      instance at fast, worst setup slack 745.3 ps, hold slack 24.8 ps
      block views pass
      spef 0 unannotated drivers with loads (at most 0), 3 with none (_28435_/Y, _50542_/Y, _50858_/Y), 0 partially unannotated

Hand-off figures
----------------

``make handoff-figures`` on this run's sign-off folder, after the run (scripts/handoff_figures.py,
scripts/ir_map.py): static drop VDD 18.10 mV (2.585%), VSS 20.50 mV (2.935%, 98% of the 3% limit),
worst at ``u_slice1/u_fifo/u_sram/u_macro``; power at TT on the workload 78.01 mW (111.4 mA at
0.70 V, 53.40 mW of it in the macros); clk_core insertion 381.7 ps at SS and 241.7 ps at FF,
clk_line 188.2 and 127.7 ps, clk_ring 185.5 and 115.7 ps; port registers off the mean at most
27.1 ps (clk_core), 34.8 ps (clk_line) and 10.1 ps (clk_ring) at SS. The drop picture
doc/images/ajaccio_bg_ir.png was drawn again from this run. The power split by clock domain
(``openroad -python scripts/power_by_domain.py build/flow/6_final.odb
build/signoff/full/power/instances.tsv``)::

    clk_core                    0.02399 ( 47.0%)
    clk_line                   0.000229 (  0.4%)
    clk_ring                  7.252e-05 (  0.1%)
    macros                       0.0264 ( 51.8%)
    reaches no register       0.0003084 (  0.6%)
    total                       0.05101 (total_w)

Not run or not checked
----------------------

- The routed picture (``make picture-routed`` on this run's GDS) came out byte for byte the same
  as closing_d's; the GDS itself was not compared, since closing_d's is not kept.
- The margins are those of closing_d: setup +2.3 ps at SS and hold +0.08 ps at FF in the sign-off
  run; nothing was done to widen them.
- The stage times are of one run on one machine; the ECO route stage shared its cores with a
  trial for about an hour.
