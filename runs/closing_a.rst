Closing run
===========

A clean checkout of commit 9b56a5b (RTL at 9e80b5f, outline fixed) was built with
``make route FLOW_THREADS=8`` in 203 minutes. The checkout was then moved to commit 0b9e6ef, whose
stage scripts up to the final stage are the same as 9b56a5b's (it adds the hand-off views, the
records and the ECO stage under ``make eco``, which the final stage does not read), and
``make signoff FLOW_THREADS=8`` built the final database and GDS, then ran the whole sign-off run
(``signoff run -j 8 --record``), ``make final-checks`` and ``make views`` side by side. The content
stamps kept every earlier stage.

Flow figures
------------

From the flow's own stage lines (slow corner setup, fast corner hold)::

    stage 3_place:       setup wns -0.018 ns, tns -0.110 ns; hold wns -0.012 ns; area 18339 um2
    stage 4_cts_tree:    setup wns -0.089 ns, tns -6.478 ns (slow); hold wns -0.076 ns (fast)
    stage 4_cts:         setup wns -0.066 ns, tns -0.569 ns (slow); hold wns -0.002 ns (fast); area 20186 um2
    stage 5_1_global_route: setup wns -0.114 ns, tns -11.672 ns (slow); hold wns -0.011 ns (fast)
    stage 5_2_global_route_repair: setup wns -0.104 ns, tns -1.030 ns (slow); hold wns 0.004 ns (fast); area 20270 um2
    stage 6_final:       setup wns -0.071 ns, tns -0.631 ns (slow); hold wns -0.003 ns (fast), 0.010 ns (slow); area 20270 um2

=============================  ==============  ==============
figure                         full_pass_a     closing run
=============================  ==============  ==============
cells after synthesis          81,548          81,031
clk_core mean latency at SS    about 500 ps    403 ps
hold buffers after the tree    13,138          10,858
hold buffers at global route   not kept        813
cells at the end               about 100,000   99,226
setup after global route fix   -82 ps          -104 ps
setup, final stage             -75 ps          -71 ps
hold, final stage              -12 ps          -3 ps
detailed route                 1 h 23 min      1 h 56 min, 0 violations, peak 14.9 GB
=============================  ==============  ==============

Placement put 695 buffers in a four-level scan_en tree for its 19,415 sinks and buffered every
input and output port. The tree stage split 237 leaf nets wider than 24 um with 404 driver copies.

Sign-off
--------

The whole sign-off run took 34 minutes at -j 8 and ended::

    SIGNOFF FAIL ajaccio_bg (not signed off): 25 passed; failed: electrical; open: slack, clocks

    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row ajaccio_bg:electrical: remove the row
    OPEN  slack        39 of 42 items passed
          fail setup/func/SS: -0.070553 ns, s0_port[0]$_DFF_P_/QN to acc_wdata[1]$_SDFF_PP0_/D;
               14 of 38913 endpoints miss, by 0.6314 ns in all
          fail hold/func/FF: -0.003466 ns, u_slice1/u_queue/g_slot[5].desc_q[70]$_DFF_P_/QN to
               u_slice0/u_lane/pattern_count[3]$_DFF_P_/SI; 15 of 38806 endpoints miss, by 0.02128 ns
          fail hold/shift/FF: the same path, 15 of 38793 endpoints
    OPEN  clocks       20 of 22 items passed
          fail slew/func/TT: 84.201 ps (at most 60), u_slice0/u_lane/pattern_preamble[45]$_DFF_P_/CLK;
               64 of 18775 pins over (the same in shift)

Every electrical item passes, so the data slew of 0.552 ns and the four unbuffered inputs of
full_pass_a are gone; only the stale pending row failed, and it is removed. lock, size, structure,
placement, design, bench, grid, crossings, equiv, coverage, lvs, power, parasitics, corners, macros,
gatesim, ir, exceptions, constrained, sdc, routing, drc, mutants, rtl and goals pass. Static drop
is 18.1 mV (2.59%) on VDD and 20.5 mV (2.93%) on VSS with the straps fed along their length;
power is 78.05 mW at TT. The figures are recorded in runs/signoff.csv, and
runs/closing_a_figures.txt holds the drop, power, insertion delay and port skew tables that
``make handoff-figures`` derived from the run (clk_core insertion 379.0 ps at SS and 240.1 ps at FF,
port registers within 42.3 ps of the mean against 45.4 ps).

Own checks
----------

``make final-checks`` on the same final netlist and databases, all passed::

    compared 4749 scan_out bits over 1468 cycles, 0 mismatches (16 chains)
    scan_shift_sim: pass
    reset_sim: pass
    check_floorplan: pass
    check_scan: pass
    check_grid: pass M5   9.8% of 7740 tracks (138 straps, limit 15%)
    check_grid: pass M6   8.9% of 1451 tracks (18 straps, limit 15%)
    check_grid: pass M7  13.3% of 5805 tracks (70 straps, limit 25%)
    check_vt: pass SLVT 18.0% of 99226 logic cells (limit 25%): LVT 24627, RVT 56771, SLVT 17828
    check_gds_layers: pass, nothing above M7 in ajaccio_bg

ECO stage on the routed block
-----------------------------

The ECO stage (flow/eco.tcl) ran once on the closing run's 5_route.odb in a folder of its own (4
threads, 14.5 minutes), on the block's own extraction with the flow's rules::

    stage 5_3_eco_start: setup wns -0.071 ns, tns -0.631 ns (slow); hold wns -0.003 ns (fast)
    eco round 1: setup wns -49.9 ps, tns -439.9 ps, 14 failing (slow); hold wns 0.3 ps, 0 failing (fast); 19 setup and 17 hold swaps kept of 61 tried, 103 s
    eco round 5: setup wns -48.7 ps, tns -335.3 ps, 12 failing (slow); hold wns 0.3 ps, 0 failing (fast); 0 setup and 0 hold swaps kept of 13 tried, 102 s
    eco: 46 cells swapped
    stage 5_3_eco: setup wns -0.049 ns, tns -0.335 ns (slow); hold wns 0.000 ns (fast), -0.001 ns (slow)

So Vt swaps take 22 ps off the worst setup path and clear the hold misses in the flow's timing.
Its result was not taken through the final stage, the GDS or sign-off in this run, so the sign-off
figures above are those of the routed block without it.

What limits setup
-----------------

The worst setup path is the one of every pass so far in a new form: ``s0_port[0]``, a lookup
register, through the configuration read mux to ``acc_wdata``. At global route its launch
register was clocked at 460 ps on the builder's tree of ungated registers (six balancing buffers
at the port, then a port register buffer of 83 ps), and the capture register at 396 ps behind the
clock gate of ``u_config.g_stage[0]``, on the other branch of the port's first fan-out::

     2   16.06  102.19   44.60   44.60 ^ clk_core (in)
     1    2.67   18.64   35.26   79.86 ^ delaybuf_103_clk_core/Y (BUFx12_ASAP7_75t_SL)
     ...
     2    1.24   20.73   83.36  460.16 ^ port_clkbuf_6/Y (BUFx12_ASAP7_75t_SL)
     ...
     6    5.95   14.51   21.78 1302.83 ^ clkbuf_2_1__f_u_config.g_stage[0].gclk_word/Y (BUFx12_ASAP7_75t_SL)
                                 -104.32   slack (VIOLATED)

The 64 ps of skew and the derate on 860 ps of uncommon clock path cost more than the miss. The
access strobe copies removed the 64-load net of full_pass_a's worst path; the data path is now
logic (22 stages). The designed trunk of the specification, with gated and free registers at one
depth, is the fix at the cause.

The worst clock pin slew (84.2 ps on ``u_slice0/u_lane/pattern_preamble[45]``) is on a leaf of 7
registers within 10 um whose driver stands 85 um away: the leaf split moves a driver only on the
nets it splits. The hold misses are scan links between registers on different branches, which
the chain reorder after the tree removes (runs/cts_tree_variants.rst).

Not run or not checked
----------------------

- The chain reorder after the tree (runs/cts_tree_variants.rst) came after this run had started.
- The ECO result was not signed off.
- The designed clock trunk of the specification was not built.
