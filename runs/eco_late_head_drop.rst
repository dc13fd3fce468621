ECO of release 1.1: late heads dropped before their profile fetch
==================================================================

Release 1.1 changes the lane so that a head found late is dropped without a fetch and without
holding the lane (specification, section Late heads; design review, DR-22 to DR-26). Release 1.0's
RTL is locked, so the change is a patch (eco/late_head_drop/rtl.patch) that make applies to a copy
of the sources in build/eco/late_head_drop/src, and the ECO stage applies the same logic to the
signed-off routed database of release 1.0 (build/flow/6_final.odb, a copy of run closing_e's build at commit
221f265). The function figures come from runs on the sources of commit 8c5b90e, repeated in the
sign-off run of eco_d. The layout figures of the sections on eco_d come from that run (scripts of 4946c26); runs eco_e
and eco_f ran on working trees after d212426, as their sections tell, and their figures are
theirs.
Release 1.1 is not signed off: eco_d misses hold by 9.8 ps at FF, setup by 0.05 ps at SS, and
its own goal for nets routed again; the latest run, eco_f, misses hold by 1.04 ps on paths of
release 1.0 and the nets goal (3,770 against 3,000), and its trial route has shorts.

Patched copy
------------

The patch adds to each lane a copy of P for the eight control words of its port (32 registers,
written with every accepted control-word write, not reset), the registered start S' and late flag
of the head at the front, their two-cycle history, a registered drop flag and two registers of
PROFILE_SEL. The head at the front is fetched only once the test finds it on time, and is dropped
as soon as the test finds it late, in any state. Two earlier forms of the patch failed the bench
and were dropped:

- dropping only in the idle branch, and only heads whose words had not arrived, left the burst
  after seven late heads 2 units late in late_run on every port: a head that is on time when it
  reaches the front during the burst is fetched, and once late it waited for the idle branch.
- a one-cycle history dropped on-time heads in nine of the twelve bench runs, because the
  queue's copy of the front lags ``front_ok`` by one cycle.

In the first sign-off timing of the ECO, the test read PROFILE_SEL from its register beside the
burst-start unit and went straight into pop, which missed setup by 477 ps at SS (path from
``u_config.g_port[3].select_q`` through lane 3's test and pop to ``ctx_words[5]``). The patch
therefore takes PROFILE_SEL into a register beside each lane and registers the drop decision with
all but the last cycle's guards, so that only ``front_ok``, ``head_ok``, the event flags and the
idle branch's compare stand between registers and pop.

=======================================  ===================================================================
check                                    result on the patched copy (signoff/ajaccio_bg_late_head_drop.toml)
=======================================  ===================================================================
bench (``--only lock,design,bench``)     17 of 17 items, alloc_msps 550.05, line_gbps 9.953
coverage                                 lines 98.27%, branches 97.45%
mutants                                  29 of 30 over all modules, 20 of 20 in control logic
=======================================  ===================================================================

The mutants survivor is release 1.0's (bit 0 of the insertion index in ``bg_queue``). Five mutants
fell in the new logic (a bit of ``early_position``, ``select_prior`` stuck at 1, the late compare
inverted, the idle branch's guard stuck at 0, ``start`` stuck in pop) and every one was caught.
The new cases and their results on release 1.0's RTL (``make eco-frozen-fails``), on the patched
copy and on the deliberate fault early_test_shortest_preamble (``make eco-fault``):

==============  =================================================  ==============  ===========
case            what it replays                                    release 1.0     P = 1 fault
==============  =================================================  ==============  ===========
late_run        DR-22 on every port, N = 1 to 7, P of 1, 8, 16     fails (N = 3)   passes
late_long       DR-25, P = 16, four ports ending bursts together   fails           fails
late_reuse      DR-23, the next head in a dropped head's slot       fails           passes
late_behind     DR-24, an on-time head right behind a late one      fails           passes
late_switch     PROFILE_SEL switch, refused write, PHASE write      fails           fails
==============  =================================================  ==============  ===========

Each case fails on release 1.0 because a burst leaves late (scripts/late_burst_fail.py reads the
first failure). Every case passes on the patched copy.

ECO stage
---------

The stage (``make eco-stage``, mk/eco.mk) runs on release 1.0's routed database:

1. flow/eco_late_head_drop_logic.py finds, by name, the nets that the added logic reads in each
   lane: the outputs and next states of the lane's registers, the lane's ports from the queue,
   PROFILE_SEL's registers and the profile SRAM's write pins. It writes a wrapper of
   eco/late_head_drop/early_test.sv for each lane on those nets.
2. flow/eco_late_head_drop_synth.tcl maps each wrapper as the frozen synthesis script maps; the
   last gates of pop and late are instantiated cells of early_test.sv.
3. flow/eco_late_head_drop_leaves.tcl writes the clock arrival at FF of every clock net of release
   1.0 that reaches a register (7_2_leaves.txt), with the worst hold slack into its registers and
   the worst setup slack of the paths that they launch.
4. flow/eco_late_head_drop_apply.py moves the drivers of each lane's pop and late to new nets and
   the lane's load of head_ok behind the new gate, creates the cells at the weighted mean of their
   nets' other pins, adds tap buffers, makes the registers scan flops under the patched design's
   register names, and puts each on a leaf of the register tree and into a chain (section Run
   eco_b, changes 3 to 6); a leaf with less than 5 ps of hold or 8 ps of setup there takes none
   (section Run eco_e).
5. flow/eco_late_head_drop_place.tcl takes out the fill, legalises the new cells with every cell
   of release 1.0 locked, times the placed block with placement parasitics, resizes added cells
   only, repairs hold with buffers in front of added cells' inputs only (every other net and cell
   dont_touch, a margin of 3 ps), and legalises again.
6. flow/eco_late_head_drop_access.tcl works out pin access on the placed block.
7. flow/eco_late_head_drop_route.tcl takes the wires off the touched nets and off the nets that
   eco/late_head_drop/unwire.txt names, gives the added nets guides by a global route that leaves
   wired nets alone, and routes the unwired nets in detail on the block whose other wires stay.
   A route with every other net held (flow/trial_eco_held_route.py, sections Held route and Run
   eco_f) is a trial, not a stage: its result had shorts in LVS.
8. flow/eco_late_head_drop_vt.tcl extracts the route, times it and chooses Vt swaps of the added
   cells and of the cells on their nets on failing paths (reports/7_5_vt_swaps.rpt).
9. flow/eco_late_head_drop_final.tcl applies them to the routed database, fills, writes
   7_final.odb, .def and .v, then extracts 7_final.spef; the GDS is streamed as in release 1.0.

Run eco_a
---------

``make eco-stage`` on the working tree before 8c5b90e, then ``make -k eco-final-checks`` and
``signoff run signoff/ajaccio_bg_late_head_drop.toml -j 8`` (not recorded). Its scripts differ from
8c5b90e's in three points: no tap buffers on the nets from outside the slices, a chain row of new
registers ordered by place rather than by clock leaf, and one final session that chose the Vt swaps
after extraction and wrote the database after it. Stage lines::

    eco_apply: 1745 cells and 216 registers added, 12 pins moved, 111 clock leaves take new registers (at most 2)
    eco_place: 1961 added cells
    eco_place: legalisation moved the added cells by 1.9 um on average, 10.8 um at most
    eco_route: 2412 nets touched by the ECO, 3048 nets to route
    eco_route: detailed route took 1968 s
    eco_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire
    stage 7_4_route: setup wns -0.534 ns, tns -115.373 ns (slow); hold wns -0.013 ns (fast), 0.004 ns (slow); area 20072 um2
    eco_final: 638 Vt swaps
    stage 7_final: setup wns -0.098 ns, tns -5.587 ns (slow); hold wns -0.012 ns (fast), 0.004 ns (slow); area 20072 um2

Setup and hold of both modes at both corners (``make eco-final-checks``, flow/eco_late_head_drop_timing.tcl)::

    stage release10_func: setup wns 0.002 ns, tns 0.000 ns (slow); hold wns 0.000 ns (fast), 0.003 ns (slow)
    stage release10_shift: setup wns 0.680 ns, tns 0.000 ns (slow); hold wns 0.003 ns (fast), 0.022 ns (slow)
    stage eco_func: setup wns -0.098 ns, tns -5.587 ns (slow); hold wns -0.012 ns (fast), 0.004 ns (slow)
    stage eco_shift: setup wns 0.677 ns, tns 0.000 ns (slow); hold wns -0.012 ns (fast), 0.006 ns (slow)

=======================================  ==============  ==============
figure                                   release 1.0     eco_a
=======================================  ==============  ==============
cells added, removed                                     1,961, 0
registers added                                          216
nets routed again (stage), (sign-off)                    3,048, 63,205
setup WNS at SS, func                    +2.3 ps         -98.2 ps
hold WNS at FF, func and shift           +0.08 ps        -11.7 ps
cell area                                19,821 um2      20,072 um2
=======================================  ==============  ==============

The worst setup path before the swaps ran from ``phase`` through the driver of the profile SRAM's
write enable (``_29175_``, AOI21x1), which now also drove the four lanes' added logic: 92 fF and
1.43 ns of slew at SS, against its 23 fF limit. After the swaps the worst path ran from
``acc_wdata[0]`` (the SRAM's write data, loaded the same way) to a DISP entry. The hold misses are
links of the scan chain between new registers on different clock leaves
(``u_slice3/u_lane/copy_counts[28]`` to ``copy_counts[24]`` SI, -11.7 ps at FF). Since 8c5b90e,
flow/eco_late_head_drop_apply.py buffers each net from outside the slices once beside its driver
and orders each lane's row of new registers by clock leaf.

Run eco_b
---------

``make eco-stage`` with the scripts of bf193b6 (tap buffers on the nets from outside the slices,
each lane's chain row ordered by clock leaf, the Vt swaps chosen in their own session and applied
by the final stage before its extraction), into a build folder of its own on the same database.
It ended with the GDS; no sign-off run was made on it, since its own timing failed. Stage lines::

    eco_apply: 1763 cells and 216 registers added, 12 pins moved, 112 clock leaves take new registers (at most 2)
    eco_place: 1979 added cells
    eco_route: 2432 nets touched by the ECO, 3067 nets to route
    eco_route: detailed route took 2406 s
    eco_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire
    stage 7_4_route: setup wns -0.220 ns, tns -20.085 ns (slow); hold wns -0.013 ns (fast), 0.004 ns (slow); area 20075 um2
    eco_final: 49 Vt swaps applied
    stage 7_final: setup wns -0.055 ns, tns -0.840 ns (slow); hold wns -0.013 ns (fast), 0.004 ns (slow); area 20075 um2

The route ended clean, so the split of the Vt stage from the final write works. Reading its final
database with its SPEF:

- setup, -54.5 ps at SS: lane 1's ``position[0]`` (SDFHx1, 16 loads, 259 ps of slew) crossed
  three added gates (AOI211x1, OA211x2, OA211x2) before the new OR of pop, then release 1.0's
  pop logic to ``q0_length[11]``. The added AOI211x1 alone took 117 ps into a 12 fF wire.
  Release 1.0 had 47 to 92 ps of slack at pop in each lane; the new OR cost 18 and 26 ps of it in
  lanes 0 and 2.
- slew, 68 pins over 320 ps at SS: each tap buffer beside a driver outside the slices drove the
  loads of all four lanes along the block (417 ps at lane 0's copy registers), and lane 1's
  ``position[12]`` took 17 added loads (342 ps).
- hold, -12.7 ps at FF: scan links between new registers on leaves 19 ps apart in clock arrival
  (54 ps with OCV), and ``front_arrival`` into ``early_position`` (-6.7 ps), whose new register
  sat on a leaf 70 um from its buffer.
- chains: each lane's 54 registers still went into one chain.

Changes for the next run, each from one of these causes:

1. eco/late_head_drop/early_test.sv puts the lane's latest inputs at the last gate: pop and late
   are each one AO31x2 of the frozen driver, ``room``, the position's low bit (through one NAND2)
   and the rest of the drop, which comes from registers. Equivalence still proves it against the
   patched RTL (6 of 6, ``--only equiv`` on the placed netlist of eco_c).
2. In lane 3 of release 1.0 the driver of pop reads late, so the path crossed both new gates. That
   driver now reads the frozen late net: pop = F(late | drop) | drop equals F(late) | drop for any
   F.
3. A net from outside the slices goes through a BUFx12f beside its driver and one BUFx4f at the
   middle of each lane's loads; a net of a slice with more than four added loads through one
   BUFx4f beside its driver.
4. The first places are a weighted mean over all the cells on each added cell's nets (each net
   weighted by one over its other pins), iterated with the added cells free.
5. The place stage times the placed block with placement parasitics and resizes the added cells
   only (repair_timing with every cell of release 1.0 dont_touch and no buffering), then legalises
   again.
6. The added registers are spread over the 13 chains of ``clk_core`` so that they end 1,419 or
   1,420 long. Each goes behind a chained register within 40 um, on that register's leaf and scan
   enable, choosing a leaf no later at FF than the registers that feed it (flow/
   eco_late_head_drop_leaves.tcl writes every clock net's arrival on release 1.0). The chains in
   the middle of the block pass no lane, so the rest go there in rows with two slow buffers on each
   long link.

Run eco_c
---------

``make eco-stage`` with changes 1 to 6 of eco_b, except that a register chose, among the chained
registers within 40 um, the leaf with the earliest mean arrival. Stage lines::

    eco_apply: 152 added registers each behind a chained register within 40 um, 64 in 6 rows with buffered links
    eco_apply: 216 added registers behind 92 chained registers in 13 chains; clk_core chains 1419 to 1420 long
    eco_place: 2102 added cells
    stage 7_3_place: setup wns -0.053 ns, tns -3.085 ns (slow); hold wns -0.018 ns (fast), 0.011 ns (slow); area 20092 um2
    eco_route: 2655 nets touched by the ECO, 3272 nets to route
    eco_route: detailed route took 1677 s
    eco_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire
    stage 7_4_route: setup wns -0.041 ns, tns -0.917 ns (slow); hold wns -0.018 ns (fast), 0.004 ns (slow); area 20092 um2
    eco_final: 49 Vt swaps applied
    stage 7_final: setup wns -0.014 ns, tns -0.019 ns (slow); hold wns -0.014 ns (fast), 0.004 ns (slow); area 20092 um2

No pin over the slew limit. Release 1.0's database read with placement parasitics in the same
way gave -26.4 ps of setup, against +2.3 ps routed, so the place stage's figures read about 28 ps
pessimistic. The misses:

- hold, -14.5 ps at FF: ``front_arrival[10]`` (on the front queue's gated leaf, 214 ps) into
  lane 1's ``early_position[10]``, whose leaf (mean 241.7 ps) had its buffer 51.5 um away; the
  clock pin's own wire took 14.7 ps. The two added gates of the path were already at RVT.
- setup, -13.5 ps at SS: a counter of ``u_config`` launched from a leaf that had taken an added
  register far from its buffer, so that the leaf's other registers were clocked later.

The change for the next run: a register's arrival on a leaf counts as the leaf's mean plus
0.0055 ps per square um of distance from the leaf's buffer (calibrated on that pin), and the
registers with the earliest feeding clock choose first.

Run eco_d
---------

``make eco-stage`` with the scripts of this record's commit, into a build folder of its own on
the same database, then copied with its stamps into build/eco/late_head_drop for ``make
eco-signoff``. Stage lines::

    eco_apply: u_slice3/u_lane/_3973_, the frozen driver of u_slice3/u_lane/pop, reads the frozen late
    eco_apply: 18 nets from outside the slices through a root tap and 54 lane taps, 60 nets of the slices through a local tap
    eco_apply: 154 added registers each behind a chained register within 40 um, 62 in 6 rows with buffered links
    eco_apply: 216 added registers behind 96 chained registers in 13 chains; clk_core chains 1419 to 1420 long
    eco_apply: 1886 cells and 216 registers added, 13 pins moved, 114 clock leaves take new registers (at most 2)
    eco_place: 2102 added cells
    stage 7_3_place: setup wns -0.053 ns, tns -2.793 ns (slow); hold wns -0.016 ns (fast), 0.012 ns (slow); area 20092 um2
    eco_place: 58 added cells resized or swapped at placement
    eco_route: 2652 nets touched by the ECO, 3273 nets to route
    eco_route: detailed route took 1703 s
    eco_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire
    stage 7_4_route: setup wns -0.033 ns, tns -0.749 ns (slow); hold wns -0.010 ns (fast), 0.004 ns (slow); area 20092 um2
    eco_final: 18 Vt swaps applied
    stage 7_final: setup wns -0.000 ns, tns -0.000 ns (slow); hold wns -0.010 ns (fast), 0.004 ns (slow); area 20092 um2

The six rows went into chains 5, 6, 7 and 12, 21 to 79 um from their lanes. Setup and hold of
both modes at both corners (``make eco-final-checks``, flow/eco_late_head_drop_timing.tcl)::

    stage release10_func: setup wns 0.002 ns, tns 0.000 ns (slow); hold wns 0.000 ns (fast), 0.003 ns (slow); area 19821 um2
    stage release10_shift: setup wns 0.680 ns, tns 0.000 ns (slow); hold wns 0.003 ns (fast), 0.022 ns (slow); area 19821 um2
    stage eco_func: setup wns -0.000 ns, tns -0.000 ns (slow); hold wns -0.010 ns (fast), 0.004 ns (slow); area 20092 um2
    stage eco_shift: setup wns 0.674 ns, tns 0.000 ns (slow); hold wns 0.003 ns (fast), 0.022 ns (slow); area 20092 um2

The worst setup path is -0.05 ps at SS. The worst hold path, -9.8 ps at FF in func, is the start
link of the row in chain 5: ``u_lookup.disp[295]`` (on a gated leaf, 233.9 ps) through the two
link buffers into the SI of lane 1's ``copy_counts[3]``, the row's latest register, whose leaf
(clkbuf_leaf_56) has its buffer far enough that the clock pin's wire takes 12.4 ps. The row's
leaves are chosen among the eight leaves whose registers lie nearest, by the same arrival rule,
but the rule counts the distance from the leaf's buffer only as a cost, and none of those eight
was near. The next three hold paths are ``front_arrival`` into ``early_position`` at -2.6,
-1.9 and -1.3 ps.

Run eco_e
---------

Two changes after eco_d, both read off eco_d's sign-off paths:

1. Leaves. eco_d's setup miss at SS (-0.05 ps, ``u_slice2/ev_phase`` into
   ``u_config.g_port_counter[2].g_counter[1].value_q[30]``) launches from
   clkbuf_leaf_208_clk_core_regs, which took two added registers and was 3.3 ps later than in
   release 1.0, where the path had +4.4 ps. flow/eco_late_head_drop_leaves.tcl now also writes,
   for each clock net, the worst hold slack into its registers (FF) and the worst setup slack of
   the paths that they launch (SS), from release 1.0's database, and a leaf under 5 ps or 8 ps
   takes no added register: 18 of the 333 leaves of the register tree.
2. Hold at placement. After the sizing, the place stage runs ``repair_timing -hold`` with a
   margin of 3 ps while every cell of release 1.0 and every net that no added cell drives is
   dont_touch, so a buffer (named eco_hold_N) can go only between an added driver and added
   loads. It placed 10 buffers, and hold at placement rose from -16 to -6 ps.

``make eco-stage`` into a build folder of its own; the route was still eco_d's. Stage lines::

    eco_apply: 315 of 333 leaves of the core's register tree may take a register (18 kept off with hold under 5 ps or setup under 8 ps)
    eco_apply: 1886 cells and 216 registers added, 13 pins moved, 112 clock leaves take new registers (at most 2)
    stage 7_3_place: setup wns -0.053 ns, tns -2.781 ns (slow); hold wns -0.006 ns (fast), 0.012 ns (slow); area 20092 um2
    eco_place: 10 hold buffers on the added cells' nets
    eco_route: 2657 nets touched by the ECO, 3279 nets to route
    eco_route: detailed route took 1694 s
    eco_route: 0 router markers, 0 antenna violations, 0 signal nets with two or more pins and no wire
    stage 7_4_route: setup wns -0.036 ns, tns -0.767 ns (slow); hold wns -0.003 ns (fast), 0.004 ns (slow); area 20092 um2
    eco_final: 13 Vt swaps applied
    stage 7_final: setup wns 0.001 ns, tns 0.000 ns (slow); hold wns -0.003 ns (fast), 0.004 ns (slow); area 20092 um2

Setup met (+0.7 ps); eco_d's start-link miss was gone. Four hold paths at FF failed in the stage's
own timing, and eco_e was not signed off:

- ``front_arrival[0]`` into ``early_position[0]`` of lanes 0 and 3, -3.2 and -1.4 ps. The added
  register's D reads a frozen inverter's net directly, which the hold repair could not buffer,
  since only nets that added cells drive were free. The place stage now frees every net that an
  added cell drives or reads; release 1.0's cells stay dont_touch, so the repair still buffers
  only in front of added loads.
- ``front_onu_id[3]`` into ``u_lookup.disp[2918]`` (-1.2 ps) and ``g_slot[3].desc_q[119]`` into
  ``front_valid`` (-1.2 ps), paths of release 1.0 only. Timed on eco_d's database against
  release 1.0's, the first path's capture clock came 1.6 ps later through the clock trunk:
  clkbuf_4_0__f_clk_core and delaybuf_96_clk_core drove 1.0 and 1.5 fF more, though no added
  register sits behind them. The route had changed their wires (next section).

Held route
----------

eco_d's sign-off counted 6,822 nets with changed wires. Its DEF against release 1.0's (the
frozen check's two DEFs, compared net by net by a script in a scratch folder, not committed)
has 4,588 nets of release 1.0 with other wires, 3,418 of them neither touched nor on the unwire
list. Of those 3,418, 1,390 are clock nets: the root net ``clknet_0_clk_core`` lost the TAPER
mark on six segments at pins (so they now take the clock rule's width), and leaf nets were
rerouted in part; 1,644 changed only more than 15 um away from any added cell. The detailed
router routes the unwired nets first and leaves wired nets alone for three iterations, but from
the fourth it rips up every net of a marker (6,914 markers after the third iteration in eco_d).

The held route keeps those nets out of reach. Every routed net that is not to be routed has its
wire detached and kept in the block, its shapes (the wire path's segments and vias, and the
patches, read from the block's DEF since the path iterator leaves them out) written as special
wiring, its cells' pins taken off it, and, where it has a port, its guides taken off too. The
router reads such a net as fixed shapes. After the route each held net gets its wire, pins and
guides back, and the script compares every held wire with its shapes before the route. Trials on
a copy of eco_d's database after pin access (7_4_access.odb, in a scratch folder, 6 to 14
threads), in order:

- With the held nets' cells' pins on them, the router stopped in its first iteration with
  DRT-0053 (a worker's pin on a net it does not route), with the patches left out and with them.
- With the ports taken off too, the router crashed reading the design (a port without a net,
  in its handling of ports above the top layer); ports stay on their nets.
- With guides on a held net with a port, it stopped with DRT-0222 (the port not visited by a
  guide).
- Then it routed: 2,654 nets (the touched ones and the two of the unwire list; the scan enable
  tree is no longer unwired), 93,196 nets held with 1.9 million shapes and 139,662 patches, in
  about 20 s. After 10 iterations 677 markers were left (331 shorts, 174 end-of-line keep-outs,
  98 corner spacings, most on M2, between an added net and a held one), naming 351 nets of
  release 1.0. With no iteration limit the count fell by about 30 an iteration (580 after 15).
- Routing again only the nets that the markers named, the others held, left 125 markers after
  10 iterations, and a third such round 240: it does not converge.
- The router's normal repair pass on that result, no net held, stopped with DRT-1231 on
  ``u_lookup.disp[204]/SE``, the pin that made eco_d's stage unwire the scan enable tree.
- A repair of the third round's result with every net held except those with a shape within
  5 um of a marker (2,525 nets left free for 240 markers) ended with 0 markers in 447 s at 6
  threads, with every held wire back as before. Against release 1.0's DEF, 1,123 nets of release
  1.0 then had other wires (157 of them clock nets), against eco_d's 4,588, and 2,102 nets were
  new.

The trial script (flow/trial_eco_held_route.py) therefore routes in rounds: the touched nets for
20 iterations with every other net held, then, while markers are left, a repair with only the
nets near them free, run to the router's end. Run eco_f used it.

Run eco_f
---------

eco_e's netlist and placement inputs (7_1 and 7_2, whose scripts have since changed only in
comments) with the place stage that frees every net an added cell drives or reads for the hold
repair, and the held route. How it was run, since the route took shape during the run:

- ``make eco-stage`` into a build folder of its own ran the place stage, pin access and round 1
  of the route (20 iterations, the committed round 1 but for one printed line). Its first repair
  round, with every net within 5 um of a marker free, stopped after 316 s with DRT-1231 on
  ``u_slice3/u_queue/arrive_desc[96]/SE``, a pin of the scan enable tree.
- Round 2 was then run by hand, as mk/eco.mk now runs it, with 3 um, the scan enable tree held in
  full and that pin's net held: a second try stopped with DRT-1231 on
  ``u_slice2/u_lane/copy_counts[6]/SI`` (an added register's scan input); the third ended with one
  marker, a corner spacing between ``scan_en_tree_net_538`` and an added net, that the held tree
  could not give way to.
- Round 3, with the committed script (the tree held unless a marker names its net), ended clean,
  and flow/eco_late_head_drop_route.tcl wrote 7_4_route.odb. The committed round 2 frees the
  tree's nets that round 1's markers name, so it is not the round 2 that eco_f ran.
- ``make eco-stage ... -o 7_4_route.odb`` ran the Vt, final and GDS stages; the sign-off ran as
  ``signoff run signoff/ajaccio_bg_late_head_drop.toml -j 8 --record --out
  build/signoff/eco_full`` on a copy in build/eco/late_head_drop, and the project's own checks
  and the views by the commands of ``make eco-final-checks`` and ``make views`` with the ECO's
  folder, not through ``make eco-signoff`` (whose stage would have run again from its changed
  scripts).

Stage lines::

    eco_place: 12 hold buffers on the added cells' nets
    stage 7_3_place: setup wns -0.053 ns, tns -2.781 ns (slow); hold wns 0.001 ns (fast), 0.012 ns (slow); area 20092 um2
    eco_route: round 1: 2659 nets touched by the ECO, 2661 nets to route
    eco_route: 93201 routed nets held, 1909239 shapes, in 18 s
    eco_route: detailed route took 1955 s
    eco_route: round 1: 916 router markers left with the other nets held, 0 signal nets with two or more pins and no wire
    eco_route: 85661 routed nets held, 1707768 shapes, 10201 left free near the markers, in 16 s
    eco_route: detailed route took 1192 s
    eco_route: round 2: 1 router markers left with the other nets held, 0 signal nets with two or more pins and no wire
    eco_route: 95507 routed nets held, 2016257 shapes, 355 left free near the markers, in 16 s
    eco_route: detailed route took 94 s
    eco_route: 3 rounds; 0 router markers in 7_4_route_held3_drc.rpt, 0 antenna violations, 0 signal nets with two or more pins and no wire
    stage 7_4_route: setup wns -0.040 ns, tns -0.904 ns (slow); hold wns -0.001 ns (fast), 0.004 ns (slow); area 20092 um2
    eco_final: 15 Vt swaps applied
    stage 7_final: setup wns 0.001 ns, tns 0.000 ns (slow); hold wns -0.001 ns (fast), 0.004 ns (slow); area 20092 um2

Against release 1.0's DEF (the same scratch comparison as above), 1,699 nets of release 1.0 have
other wires after the route (eco_d: 4,588), 233 of them clock nets, and 2,114 nets are new. The
added paths all meet hold; the four hold misses at FF in the stage's timing (-1.0 to -0.5 ps)
are paths of release 1.0 alone: ``g_slot[3].desc_q[119]`` into ``front_valid`` of lane 1,
``u_lookup.s5_onu_id[0]`` into ``fetch_preamble[63]``, ``front_onu_id[3]`` into
``u_lookup.disp[2918]`` and ``word_q[79]`` into ``lane_desc[439]``, none of whose cells the Vt
pass may change.

Equivalence
-----------

The equiv check proves the ECO netlist against files.synth register by register. Against the
frozen script's synthesis of the whole patched copy it proved every register but ``s1_bad`` (the
parser's HEC flag, which the ECO does not touch), which stayed undecided at the prover's conflict
limit: the top module came out of that synthesis with 32,751 cells against release 1.0's 32,181,
and its HEC parity trees are decomposed differently, which the prover cannot match. files.synth
is therefore scripts/eco_synth_netlist.py's netlist: release 1.0's synthesised netlist with every
module of the port slices taken from the frozen script's synthesis of the patched copy, the
slices' new ports connected in the top module and an inverter for each PROFILE_SEL bit. Against
it every register is proved (``--only equiv`` on the patched netlist before placement,
6 of 6 items), and against eco_a's final netlist in its sign-off run. The rtl check compares the
final netlist with the patched RTL itself (7 of 7 in eco_a).

Sign-off of eco_a
-----------------

::

    SIGNOFF FAIL ajaccio_bg_late_head_drop (not signed off): 23 passed; failed: frozen, routing, drc, lvs, slack, electrical, goals, record; not applicable: antenna, rebuilt, levels

Passed: lock, size, structure, design, bench (17 of 17), placement, coverage, grid, crossings,
power, parasitics, corners, equiv (6 of 6), ir, gatesim (24 of 24), macros, rtl (7 of 7),
exceptions, constrained, clocks, sdc, mutants and faults (the shortest-preamble fault caught).
The failures and their causes:

- routing, drc, lvs: 23,479 Min_Area markers on M2 and more on M3 to M6, corner spacing, V1
  enclosure in the GDS, and 23 database wires missing from the GDS. The sign-off notes that no
  wire has a patch: the final session extracted before it wrote the database and DEF, which drops
  the router's patches. Since 8c5b90e, flow/eco_late_head_drop_vt.tcl chooses the swaps in a
  session of its own and the final stage applies them to the routed database as read and writes
  it before its extraction, as release 1.0's final stage does.
- goals: nets_rerouted 63,205 against 3,000, most of them the same dropped patches.
- slack, electrical: the fan-out of the SRAM's write pins and PROFILE_SEL to the four lanes
  (above); 269 pins over the slew limit at SS, all on those nets and the added cells behind them.
- frozen: the except entry FILLER* matched no change (fill counts in no kept item); removed.
- record: no row of this configuration in runs/signoff.csv, since the run was not recorded.

The project's own checks on eco_a: scan shift through all 16 chains passed (longest 1,511, 1,578
shift cycles), the four-state reset simulation passed, utilization 52.3% and the floorplan check
passed, and check_scan failed: ``clk_core chain lengths 1402 to 1511, not balanced``, since each
lane's 54 new registers went into one chain. The stage does not yet spread them over the chains.

Sign-off of eco_d
-----------------

``make eco-signoff`` on eco_d's database (signoff run with ``--record``, then the project's own
checks and the views)::

    SIGNOFF FAIL ajaccio_bg_late_head_drop (not signed off): 24 passed; failed: routing, drc, lvs, electrical, record; open: slack, goals; not applicable: antenna, rebuilt, levels

routing, drc, lvs, electrical and record failed only on their pending rows from eco_a, which
matched nothing any more ("nothing fails under the pending row ...: remove the row"); every item
of those checks passed: 0 opens, shorts and rule violations in routing, the DRC deck's item
(258 rules run), 0 database wires missing from the GDS, LVS with 0 opens and shorts over 95,855 nets, no pin over the slew or
capacitance limits (worst slew 285.6 ps against 320 at SS). Those rows are removed. The figures
of the other checks:

=======================================  ==============  ==============
figure                                   release 1.0     eco_d
=======================================  ==============  ==============
cells added, removed, resized                            2,102, 0, 7
nets with changed wires (sign-off)                       6,822 (goal 3,000)
setup WNS at SS, func                    +2.3 ps         -0.05 ps (1 endpoint)
hold WNS at FF, func and shift           +0.08 ps        -9.8 ps (8 endpoints, -17.4 ps)
clock pin slew at TT                     25.7 ps         58.7 ps (limit 60)
port skew, clk_core at SS                                30.3 ps (limit 45.5)
equiv, rtl                                               6 of 6, 7 of 7
bench, gatesim, coverage, mutants                        17 of 17, 24 of 24, 98.27%/97.45%, 29 of 30 and 20 of 20
shortest-preamble fault                                  caught by late_long
power at TT, workload                    78.01 mW        78.65 mW
static IR drop                           2.93%           2.94% (20.6 mV)
frozen pins, order, outline,                             0 changes each
placement, clock tree
cell area                                19,821 um2      20,092 um2
=======================================  ==============  ==============

The clock pin slew at TT is now 58.7 ps at ``u_slice1/u_lane/copy_counts[7]``, 1.3 ps inside the
60 ps limit: an added register far from its leaf's buffer, as in the hold miss. The project's own
checks on eco_d's netlist and database passed: scan shift through all 16 chains (longest 1,420,
1,487 shift cycles), the four-state reset simulation, utilization 52.3% and the floorplan check,
check_scan (chains of ``clk_core`` 1,419 to 1,420), the grid check (M5 9.8%, M6 8.9%, M7 13.3% of
tracks) and SLVT 19.4% of 95,113 logic cells. ``make eco-views`` wrote the eight views of eco_d's
database and read each back (build/eco/late_head_drop/flow/reports/views.rpt: LEF with 386 pins
and the M7 straps, Liberty at SS and FF with 483 arc sets, both SDCs with 0 warnings, SPEF with no
unannotated loaded driver).

The open items stand in signoff/pending. A trial after eco_d chose each row register's leaf among
the eight leaves whose buffers lie nearest, instead of whose registers lie nearest, and was
stopped after its place stage: the same start link read -16.4 ps there (eco_d -16.1 ps), so the
leaf choice is not the cause. The row starts with its latest register, behind a chained register
on a gated leaf about 50 ps earlier, and the two link buffers give about 32 ps at FF. The next
run is to start each row behind a register no earlier than the row's first, or to size the start
link's delay from the two arrivals; the trial's change is not kept. The unwire list of the
scan-enable tree (619 nets beyond the touched ones) is to be judged against the nets routed
again.

Sign-off of eco_f
-----------------

``signoff run signoff/ajaccio_bg_late_head_drop.toml -j 8 --record`` on eco_f's database::

    SIGNOFF FAIL ajaccio_bg_late_head_drop (not signed off): 26 passed; failed: routing, lvs; open: slack, goals; not applicable: antenna, rebuilt, levels, record

- routing and lvs failed on the held route: 23 shorts on M2 and single spacing markers, and 16
  shorts in the GDS (LVS reports 10 groups), every one with a net of the scan enable tree: its
  wire over the pin of an added register (``u_slice1/u_lane/copy_counts[15]`` and
  ``scan_en_tree_net_171``), over an added or touched net, over another net of the tree on V2,
  or too near VSS on M3. Those wires were held, and the router ended with no marker, so it
  appears not to report a conflict between a held net's shapes and a cell's pin off its net.
  eco_d's route, which unwired the scan enable tree against DRT-1231, had none of these. A held
  route has to free every net with a shape on or beside an added cell's pins before round 1;
  that is the next trial, and the stage keeps its own route until one passes.
- slack: setup met (+1.2 ps at SS); hold -1.04 ps at FF in func and shift at 4 endpoints,
  -2.7 ps in all, each a path between cells of release 1.0 (section Run eco_f). Every path
  through an added cell met hold.
- goals: nets_rerouted 3,770 against 3,000 (eco_d 6,822). The touched nets alone are 2,659, since
  the router routes a net in full once it has a new pin, so the goal leaves about 340 nets for the
  repair of the markers that the added cells' places leave.
- Passed: lock, size, placement, structure, design, bench (17 of 17), crossings, grid, frozen
  (0 changes to pins, pin order, outline, placement and clock tree), coverage, parasitics,
  electrical, corners, equiv (6 of 6), constrained, exceptions, clocks, sdc, power (78.64 mW),
  ir (2.94%), gatesim (24 of 24), macros, drc, mutants, rtl (7 of 7), faults. cells_added 2,114
  (12 of them hold buffers), removed 0, resized 9. The run wrote its figures to runs/signoff.csv.

The project's own checks on eco_f's netlist and database, by the commands of ``make
eco-final-checks``, passed: scan shift through all 16 chains (longest 1,420, 1,487 shift
cycles), the four-state reset simulation, the floorplan check, check_scan (chains of
``clk_core`` 1,419 to 1,420), the grid check and SLVT 19.4% of 95,125 logic cells. Timed before
and after the ECO (flow/eco_late_head_drop_timing.tcl)::

    stage release10_func: setup wns 0.002 ns, tns 0.000 ns (slow); hold wns 0.000 ns (fast), 0.003 ns (slow); area 19821 um2
    stage eco_func: setup wns 0.001 ns, tns 0.000 ns (slow); hold wns -0.001 ns (fast), 0.004 ns (slow); area 20092 um2
    stage eco_shift: setup wns 0.672 ns, tns 0.000 ns (slow); hold wns 0.003 ns (fast), 0.022 ns (slow); area 20092 um2

The views were not written for eco_f, since its database fails routing and LVS.

Not run or not checked
----------------------

- No ECO stage has closed timing, so release 1.1 is not signed off (sections Sign-off of eco_d
  and Sign-off of eco_f).
- The committed stage (eco_e's leaves and eco_f's place stage with the route of eco_d and eco_e)
  has not run from end to end as it stands; eco_f's route is the trial script's, and eco_f ran as
  told in its section, partly by hand.
- Runs eco_b, eco_c and eco_d ran in build folders of their own on the same database of release
  1.0; eco_d's results were copied with the stage's stamps into build/eco/late_head_drop for its
  sign-off. No run has yet gone from a clean checkout through ``make eco-stage``.
- One ``make signoff`` from a clean checkout, which now also runs release 1.1's ECO and sign-off,
  has not been run.
- The stale-fetch path of the early test (a late head fetched ahead behind a continuation) is not
  reached by any case; an RTL assertion watches it in every run.
- With all four ports ending long bursts in the same unit, each with a late head whose start lies
  in the last 7 units of its burst, the next burst leaves late on the patched copy (a sweep of
  late_long, not in the committed case).
- flow/eco_late_head_drop_final.tcl and _route.tcl repeat about twenty lines of flow/final.tcl and
  flow/eco_route.tcl, and _place.tcl the six set-up lines of flow/cts_repair.tcl (parasitics,
  layers, dont_use, SDC), because changing those would change the inputs of release 1.0's stages.
- The place stage's timing uses placement parasitics for every net, the clock's too, and reads
  about 28 ps pessimistic on release 1.0's own database; it is used to compare, not to sign off.
- The ECO picture (``make picture-eco``) was not made for this record.
