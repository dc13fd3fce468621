First full pass to GDS and the whole sign-off run
=================================================

Two clean checkouts were built with ``make gds FLOW_THREADS=8`` on the frozen RTL (d5c9e2c):

- full_pass_a, commit 7e6bcbd: the flow as it stands (its flow/ folder and Makefile.flow are
  the same as at f0aea30). It reached the GDS in 10,859 s.
- full_pass_b, commit 6fecb0f: the same stages with clock gates of more than 48 registers
  cloned before the tree (runs/cts_gate_clones.rst) and a post-route ECO stage. It started from
  full_pass_a's synthesis, floorplan and placement (same content stamps), was routed, and stopped
  in the ECO stage.

The whole sign-off run (``signoff run signoff/ajaccio_bg.toml -j 8 --record``) was made on
full_pass_a's database, netlist and GDS. The project's own checks were run on the same files.

Flow figures
------------

From the flow's own stage lines (flow/report.tcl, slow corner setup, fast corner hold)::

    full_pass_a  4_cts_tree        setup wns -0.082 ns, tns -1.530 ns; hold wns -0.072 ns
    full_pass_a  4_cts             setup wns -0.034 ns, tns -0.280 ns; hold wns -0.059 ns
    full_pass_a  5_2_grt_repair    setup wns -0.082 ns, tns -0.977 ns; hold wns -0.019 ns
    full_pass_a  6_final           setup wns -0.075 ns, tns -0.781 ns; hold wns -0.012 ns; area 21000 um2
    full_pass_b  4_cts_tree        setup wns -0.323 ns, tns -4.499 ns; hold wns -0.079 ns
    full_pass_b  4_cts             setup wns -0.065 ns, tns -0.651 ns; hold wns -0.060 ns
    full_pass_b  5_3_eco_routed    setup wns -0.111 ns, tns -0.891 ns; hold wns -0.011 ns

Repair after the tree inserted 13,138 hold buffers in full_pass_a and 12,129 in full_pass_b
(``RSZ-0032``), both ending with ``RSZ-0064``. The gate cloning that took 1,416 hold buffers in
its trial on the older RTL did not carry over, and it left the frozen RTL 31 ps worse after the
tree and 36 ps worse routed, so it was taken out.

Detailed routing of full_pass_a ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:42:18, elapsed time = 01:23:23, memory = 15235.61 (MB), peak = 15935.08 (MB)
    check_gds_layers: pass, nothing above M7 in ajaccio_bg

Post-route ECO
--------------

The ECO stage (extraction, both corners on the SPEF, repair, incremental placement and routing of
what changed) never got past its first move on full_pass_b's routed block::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'acc_strobe$_DFF_P_/QN'
    and net '_06940_' at grid (200925, 53865): found route to 1 pins, expected 3

The same error came with the guides kept in the database and with the global routes rebuilt on
the routed block (which also gave ``EST-0026`` on the scan-enable nets). With placement estimates
and the incremental route started after the repair, OpenROAD crashed (signal 11) before the
extraction. The stage was taken out of the flow, so the sign-off figures below are those of the
routed block as detailed routing left it.

Sign-off
--------

Everything passes but three checks, and the record check passes once runs/signoff.csv holds the
run's row::

    FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 24 pins over; worst place9122/A 0.5519 ns (at most 0.32)
          fail port_buffers: 4 ports meet logic with no buffer or pad between:
               ring_in_data[2], ring_in_data[5], rst_core_n, rst_line_n
    OPEN  slack        37 of 42 items passed
          fail setup/func/SS: -0.074866 ns, acc_strobe$_DFF_P_/QN to acc_wdata[2]$_SDFF_PP0_/D;
               16 of 38865 endpoints miss, by 0.7805 ns in all
          fail hold/func/FF: -0.011556 ns, u_lookup.disp[2670]$_DFF_P_/QN to
               u_lookup.disp[890]$_DFF_P_/SI; 4 of 38758 endpoints miss
    FAIL  clocks       20 of 22 items passed
          fail slew/func/TT: 190.9 ps (at most 60), lane_desc[181]$_DFF_P_/CLK; 289 of 18751 pins over

lvs, drc, routing, ir, power, equiv, rtl, gatesim, crossings, macros, corners, sdc, exceptions,
constrained, bench, coverage and mutants pass. The lvs check traces the GDS's metal to the cells'
pins and extracts no device, since the kit has no LVS deck, and the macros are black boxes.

Causes
------

Worst setup path (sign-off report, func, SS). The launch register sits on clk_core's free
branch behind five delay buffers and the capture register behind a clock gate, so the capture
clock arrives 83 ps earlier. On the data side one buffer drives 64 loads over a long net::

     64   59.93   21.78   29.20  870.47 v place8572/Y (BUFx10_ASAP7_75t_SL)
      1    0.60   31.87  184.45 1054.92 v _35783_/Y (OA211x2_ASAP7_75t_SL)
                 10.21    0.04 1366.12 v acc_wdata[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                -74.87   slack (VIOLATED)

Clock slew. Of the 2,686 nets that drive register clock pins, 47 exceed 60 ps at TT. Their sinks
span 35 to 119 um (median 83 um, routed 90 to 170 um), against a median of 13 um on the rest.
They are driven by the upper-level buffers of small clock-gate subtrees and of clk_ring, which
drive registers directly without a leaf stage. The worst hold endpoint is on one of them
(``u_lookup.disp[890]/CLK``, 104 ps slew at FF).

Data slew and port buffers. The 24 pins over 0.32 ns are long nets between small buffers that
placement inserted (place9123 to place9122, both BUFx2, from ``u_desc_bus.g_side[0].word_q[91]``).
The flow runs no ``buffer_ports``, and the four inputs named never received a buffer from repair.

Next fixes, not yet run: buffer every input port at placement, split leaf clock nets longer than
about 25 um by copying their driver, split the 64-load net by a fanout limit, and repair design
rules at global route with a slew margin.

Own checks on full_pass_a
-------------------------

The commands of ``make final-checks``, run by hand on full_pass_a's files, all passed::

    compared 4749 scan_out bits over 1468 cycles, 0 mismatches; 18739 flops compared after each
    of the last 11 edges, 0 mismatches
    scan_shift_sim: pass
    reset_sim: pass
    check_floorplan: pass
    check_scan: pass
    check_grid: pass M5   9.8% of 7740 tracks (138 straps, limit 15%)
    check_grid: pass M6   8.9% of 1451 tracks (18 straps, limit 15%)
    check_grid: pass M7  13.3% of 5805 tracks (70 straps, limit 25%)
    check_vt: pass SLVT 14.0% of 535223 cells (limit 25%): LVT 133904, RVT 326492, SLVT 74827

check_vt counts every cell of the final netlist, the fill and tap cells included, so its share is
lower than the 16.3% of the synthesized netlist. ``make signoff`` itself was not run from the
head, since the head's flow would route again for three hours: the sign-off run and these checks
were started by hand on full_pass_a's build folder.
