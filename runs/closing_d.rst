Closing run d
=============

Run closing_d continues the clean build of run closing_c (runs/closing_c.rst), whose stages up to
the ECO stage were built from committed files and came out byte for byte equal to closing_b's
routed block. The clone was brought to commit 19caf84, whose ECO route stage routes the whole
block again from the kept guides, and ``make signoff`` ran from there: its content stamps kept
every stage up to the ECO stage, so it began at the ECO route stage. Before the sign-off run
started, the clone was brought to e86ac30 and 61b0dfc (the stronger table case, the new
queue_full case, the review and specification entries), which touch no flow stage. The re-routed
block missed setup by 0.5 ps and hold by 0.3 ps, so a Vt pass on the re-routed block was added
(commit b5c9b56), built with ``make build/flow/5_3_eco_5_4_eco_route.odb``, and ``make signoff``
ran again, which rebuilt the final database, the GDS, the sign-off run, the own checks and the
views. This is not the single ``make signoff`` from one clean checkout that the closing procedure
asks for.

ECO route stage
---------------

The stage applied the ECO stage's 50 changes of closing_c (16 Vt swaps, 34 sizes on 30 cells),
legalised the resized cells with every other cell locked (16 moved), routed their 87 nets again
globally, then took the wires off all 93,661 wired signal nets and ran the detailed router once on
the guides kept in the database (5_4_eco_route.log, 14 threads)::

    eco_route: wires of 93661 signal nets taken off, routed again on the kept guides
    [INFO DRT-0199]   Number of violations = 33588.
    [INFO DRT-0199]   Number of violations = 5684.
    [INFO DRT-0199]   Number of violations = 4132.
    [INFO DRT-0199]   Number of violations = 255.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    eco_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire
    eco_route: sizes and clock moves stand

No access point was missing this time, since pin access ran on an unwired block. The marker counts
follow the block's own detailed route closely (33,613, 5,582, 4,157, 241, 28 and then 0), and the
wire length is 671,092 um against 671,016. The stage took 2 h 59 min, against 1 h 33 min for the
block's own detailed route: 2 h 49 min in the router, of which one late iteration on 7 markers
ran 32 minutes on one thread.

Timing after the re-route
-------------------------

The final stage's extracted timing of the re-routed block (6_final.log of the first final
database) and the sign-off run on it (stopped once its slack check had ended, to make room for
the Vt pass)::

    stage 6_final: setup wns -0.001 ns, tns -0.001 ns (slow); hold wns -0.000 ns (fast), 0.003 ns (slow); area 19821 um2
    OPEN  slack        39 of 42 items passed
          fail setup/func/SS: -0.000517 ns (at least 0), u_config.command_addr[0]$_DFF_P_/QN to ring_rdata[27]$_DFFE_PP_/D; 1 of 38913 endpoints miss
          fail hold/func/FF: -0.000257 ns (at least 0), u_config.g_port_counter[3].g_counter[1].value_q[23]$_SDFFE_PP0P_/QN to u_slice0/u_queue/g_slot[5].desc_q[84]$_DFF_P_/SI; 2 of 38806 endpoints miss
          fail hold/shift/FF: -0.000257 ns (at least 0), (the same path); 2 of 38793 endpoints miss

The three paths that closing_b missed now pass. The re-route took the ECO stage's estimate of
+1.7 ps setup and +0.1 ps hold to -0.5 ps and -0.3 ps, on paths that the ECO had not touched: the
worst setup path runs from the ring command address through a chain of placement buffers, most
of them LVT and RVT, to ring_rdata[27]. The other checks that had ended before the stop passed
(size, structure, placement, design, grid, bench with the new cases, crossings, equiv, coverage,
lvs, electrical, parasitics, corners, power).

Vt pass on the re-routed block
------------------------------

The ECO stage's script, run on the ECO route stage's database with its own extraction
(5_5_eco_vt.log), kept four Vt swaps and needed no size::

    stage 5_3_eco_5_4_eco_route_start: setup wns -0.001 ns, tns -0.001 ns (slow); hold wns -0.000 ns (fast), 0.003 ns (slow)
    eco round 1: setup wns 2.3 ps, tns 0.0 ps, 0 failing (slow); hold wns 0.1 ps, tns 0.0 ps, 0 failing (fast); 2 setup and 2 hold swaps kept of 16 tried, 155 s
    eco: setup wns -0.5 to 2.3 ps, tns -0.5 to 0.0 ps (slow); hold wns -0.3 to 0.1 ps, tns -0.4 to 0.0 ps (fast)

=====================================  ==============  ===========  =============
cell                                   from            to           check
=====================================  ==============  ===========  =============
ring_rdata[27]                         SDFHx1 L        SDFHx1 SL    setup
_44247_                                INVx1 R         INVx1 L      setup
u_slice0/u_queue/g_slot[5].desc_q[84]  SDFHx1 L        SDFHx1 R     hold
u_lookup.s4_start[0]                   SDFHx1 L        SDFHx1 R     hold
=====================================  ==============  ===========  =============

The final stage applies them to the re-routed database, whose wiring they keep.

Sign-off
--------

The first sign-off run on the final database with the Vt pass (``make signoff``, -j 8, 54 minutes
for all three targets) passed every check but failed slack on its pending row alone::

    FAIL  slack        42 of 43 items passed
          fail pending/*: nothing fails under the pending row ajaccio_bg:slack: remove the row
    SIGNOFF FAIL ajaccio_bg (not signed off): 26 passed; failed: slack; ...

Its own checks and views passed (scan shift through 16 chains with 4,757 scan_out bits and no
mismatch, four-state reset, floorplan, scan, grid, SLVT 19.1% of 93,011 logic cells, block views).
With the row removed (commit c4eda37), the whole sign-off run was repeated on the same database
(``signoff run signoff/ajaccio_bg.toml -j 8 --record --out build/signoff/full2``, the recipe of
``make signoff-run`` with its own output folder, 48 minutes)::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ajaccio_bg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================  ==============  ===============
figure (sign-off)                  closing_b       closing_d
=================================  ==============  ===============
setup WNS, func, SS                -21.3 ps        +2.3 ps
setup WNS, shift, SS               not recorded    +673.3 ps
hold WNS, func and shift, FF       +0.2 ps         +0.08 ps
clock skew (sign-off figure)       not recorded    147.2 ps
clock pin slew, worst              pass            25.7 ps
power at TT, workload              77.99 mW        78.01 mW
static drop, VDD and VSS           18.1, 20.5 mV   18.1, 20.5 mV
wire length                        671,016 um      671,093 um
mutants caught, all and control    29/30, 18/20    29/30, 20/20
=================================  ==============  ===============

The lock check was not applicable, since the clean clone has no copy of the locked files beside
it; the limits file it includes is the project's copy. The bench's runs took 49 s in all, over the
40 s that the sign-off advises, because of the longer table case.

Not run or not checked
----------------------

- The run was not one ``make signoff`` from a clean checkout. The clean build's stages up to the
  ECO stage were made at commits eb6f8f2 and 2f593d1 (runs/closing_c.rst), the ECO route stage at
  19caf84, the Vt pass at b5c9b56, and the final database, GDS and sign-off at b5c9b56 with the
  bench of 61b0dfc. At the measured stage times (synthesis to global route 68 minutes, detailed
  route 2 h 2 min from the stage's start, ECO stage 43 minutes, ECO route 2 h 59 min, Vt pass 12
  minutes, final and GDS about 15 minutes, sign-off about 50 minutes) one run from a clean
  checkout takes about 8 h 10 min on this machine.
- The hold margin left is 0.1 ps in the flow's own timing; slack moves of a few tenths of a
  picosecond between the flow and sign-off were seen in earlier runs.
