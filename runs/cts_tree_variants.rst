Clock tree variants on the frozen outline
=========================================

Each variant ran flow/cts.tcl and flow/cts_repair.tcl at 4 threads on one placed database
(RTL at d5c9e2c, outline fixed at 373.68 x 95.04 um). Variants A to C used the placement of
the first try at commit f434b42 (fanout limit 24); D and E used the placement with the limit of 32
and the scan_en tree (commit 9b56a5b's place.tcl), whose own setup slack with ideal clocks was
-28.6 ps (run place_fanout). Figures are the flow's stage lines (slow corner setup, fast
corner hold, placement parasitics, M5 clock wires) and the stage's own counts. The mean is the
mean clk_core latency at the register clock pins at SS from the port-register balance step.

Variants
--------

====  =====================================================================================
A     the builder as in full_pass_a (sink clustering on, BUFx12 LVT), then leaf nets whose
      register sinks span more than 24 um split by copying their driver per group
B     as A with the builder's clusters held to 16 sinks and 24 um
C     as B with every clock gate whose registers span more than 30 um (or exceed 32) copied
      per group of registers, placed at the group's centre, before the tree
D     as B on the second placement
E     as D with SLVT clock buffers (BUFx12_ASAP7_75t_SL)
G     E's tree with each scan chain reordered after it (flow/scan_reorder.py), so that the
      registers on one clock leaf follow each other in the chain
F     E's tree, then three rounds of leaf balance (flow/trial_leaf_balance.tcl): a leaf more
      than 20 ps after the mean is fed from one level higher, one more than 20 ps before it
      gets another SLVT buffer in front
====  =====================================================================================

Figures
-------

=======  =========  ===========  ===========  ==========  ==========  ============  ===========
variant  mean (ps)  tree setup   tree hold    cts setup   cts hold    hold buffers  leaf splits
=======  =========  ===========  ===========  ==========  ==========  ============  ===========
A        458.4      -112.8       -87.5        -59.0       -74.0       13,180        294 (488)
B        458.0      -106.3       -96.6        -75.0       -82.0       13,558        328 (577)
C        413.0      -457.2       -92.9        -88.0       -79.0       11,966        94 (188)
D        469.4      -137.1       -110.9       -75.0       -96.0       13,258        328 (577)
E        409.6      -98.7        -104.0       -29.0       -90.0       12,059        328 (577)
F        419.8
G        409.6      -98.7        -103.1       -25.0       -8.0        5,570         328 (577)
=======  =========  ===========  ===========  ==========  ==========  ============  ===========

Slack in ps. Leaf splits count the nets split and, in brackets, the driver copies added.

Variant A's worst setup path after the tree is full_pass_a's, ``acc_strobe`` to ``acc_wdata``.
Its launch register hangs on the builder's separate tree for the ungated registers, which sits
behind five balancing buffers at the port, and reaches its clock pin at 556 ps through 13
stages; the capture register sits behind a clock gate on the other branch of the port's first
fan-out and is clocked at 441 ps. There is no common path, so the 5% derate acts on both
latencies in full. The report_clock_skew lines of A give register latencies from 415 to 570 ps
at SS. scripts/clock_depth.tcl counted 10 to 15 stages between the port and the registers.

Clustering the builder's leaves tighter (B) did not shorten the tree and left 16 ps more setup
after repair. Copying the wide clock gates (C) cut the mean latency by 45 ps and the hold
buffers by 9%, but every copy takes its gate's enable, so the enable nets reach several gates:
the worst path after the tree was a reset release register into 19 copies of
``u_slice1/u_queue/u_gate_front`` at -457 ps, and repair left setup 29 ps worse than A. That is
why gate cloning lost on the frozen RTL in full_pass_b too.

SLVT clock buffers (E against D) took 60 ps off the mean latency at SS, 38 ps off the worst
setup after the tree and 46 ps after its repair, and 1,199 hold buffers. They went into the flow with A's builder settings and the leaf split.

Leaf balance (F) did not converge. Of 3,042 clk_core leaves, 421 sat more than 20 ps after the
mean and 433 more than 20 ps before it. After three rounds the early ones fell to 63, but the
late ones stayed at 345 and the latest leaf went from +89 to +360 ps, because a leaf fed from one
level higher hangs on a longer net whose driver then carries more load::

    balance: clk_core mean 409.6 ps, 3042 leaves, offsets -49.0 to 89.4 ps, over +20: 421, under -20: 433
    balance: clk_core mean 419.8 ps, 3042 leaves, offsets -65.3 to 360.5 ps, over +20: 345, under -20: 63

It was stopped before repair.

Hold buffers
------------

scripts/hold_slack.tcl on variant B after the tree (find_timing_paths at FF, one path
per endpoint, slack under 20 ps) gave where hold repair works::

    slack below 0       3,854 scan inputs (SI)    642 data inputs    624 macro inputs
    slack 0 to 10 ps    6,361 scan inputs           507 data inputs     41 macro inputs

Repair of B's tree with a hold margin of 5 ps instead of 10 found 7,998 endpoints under the
margin instead of 12,027, but still inserted 12,930 buffers against 13,558 (setup -75 ps, hold
-16 ps after repair). The buffer count follows the scan links between registers on different
branches, whose skew of up to 150 ps needs several buffers each, not the margin. The margin went
to 5 ps, the part that the block keeps for flat timing at the top.

Ordering each chain after the tree so that neighbours share a leaf (G) moved 16,761 scan inputs
and removed 32 buffers that had served only scan links. Repair then found 3,552 endpoints with
hold violations instead of 10,724 and inserted 5,570 hold buffers instead of 12,059, and left
hold at -8 ps instead of -90 ps, with setup 4 ps better. The scan structure check passed on the
reordered database (16 chains, no inversion besides QN), and the shift simulation passed on its
netlist after repair with the new chain description::

    compared 4749 scan_out bits over 1468 cycles, 0 mismatches; 18739 flops compared after each
    of the last 11 edges, 0 mismatches The reorder came after the closing
run had started, so that run does not have it.

Chain reorder through global route
----------------------------------

The reorder was then run on the closing run's own placement (RTL at 9e80b5f, flow of commit
5b160f3, 4 threads) through the tree, its repair and global route with repair, beside the closing
run (flow of 9b56a5b, 8 threads), which has no reorder. The reorder moved 16,720 scan inputs and
removed 9 buffers::

    =====================  ============================  ============================
    stage                  closing run                   with the reorder
    =====================  ============================  ============================
    4_cts_tree             setup -89 ps, hold -76 ps     setup -89 ps, hold -70 ps
    4_cts                  setup -66 ps, hold -2 ps      setup -66 ps, hold 0 ps
    hold buffers (tree)    10,858                        5,093
    5_1_global_route       setup -114 ps, hold -11 ps    setup -128 ps, hold -6 ps
    hold buffers (route)   813                           233
    5_2 repair             setup -104 ps, hold +4 ps     setup -102 ps, hold +5 ps
    cells, area            99,226, 20,270 um2            92,899, 19,808 um2
    global route wire      806,251 um                    838,532 um
    =====================  ============================  ============================

The reorder halves the hold buffers and takes 2.3% off the cell area at the same slack, for 4%
more global route wire from the longer scan links. It was not routed in detail.

Not run
-------

No variant went past the tree and its repair. A designed top structure (large buffers from the
clock pin to the clock gates and the free leaves, both built to the same depth) was not built.
