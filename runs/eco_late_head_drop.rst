ECO of release 1.1: late heads dropped before their profile fetch
==================================================================

Release 1.1 changes the lane so that a head found late is dropped without a fetch and without
holding the lane (specification, section Late heads; design review, DR-22 to DR-26). Release 1.0's
RTL is locked, so the change is a patch (eco/late_head_drop/rtl.patch) that make applies to a copy
of the sources in build/eco/late_head_drop/src, and the ECO stage applies the same logic to the
signed-off routed database of release 1.0 (build/flow/6_final.odb, a copy of run closing_e's build at commit
221f265). The function figures come from runs on the sources of commit 8c5b90e. The layout
figures come from run eco_a, the one ECO stage that went through to a sign-off run, on a working
tree just before 8c5b90e whose scripts differ from it in three points listed under Run eco_a.
Release 1.1 is not signed off.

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
2. flow/eco_late_head_drop_synth.tcl maps each wrapper as the frozen synthesis script maps.
3. flow/eco_late_head_drop_apply.py moves the drivers of each lane's pop and late to new nets and
   their loads to the new OR gates, moves the lane's load of head_ok behind the new gate, creates
   the cells, makes the registers scan flops under the patched design's register names, puts each
   on a leaf of the register tree near it (at most two on one leaf) and on that leaf's scan
   enable, and splices each lane's new registers into one chain behind the nearest register.
4. flow/eco_late_head_drop_place.tcl takes out the fill and legalises the new cells with every
   cell of release 1.0 locked.
5. flow/eco_late_head_drop_access.tcl works out pin access on the placed block.
6. flow/eco_late_head_drop_route.tcl takes the wires off the touched nets and off the nets that
   eco/late_head_drop/unwire.txt names, gives the added nets guides by a global route that leaves
   wired nets alone, and routes the unwired nets in detail on the block whose other wires stay.
7. flow/eco_late_head_drop_vt.tcl extracts the route, times it and chooses Vt swaps of the added
   cells and of the cells on their nets on failing paths (reports/7_5_vt_swaps.rpt).
8. flow/eco_late_head_drop_final.tcl applies them to the routed database, fills, writes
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

Not run or not checked
----------------------

- No ECO stage with the scripts of 8c5b90e or later has reached its sign-off run. A run with
  the tap buffers, the leaf order and the split Vt stage was started on the same database and is
  not part of this record.
- The new registers are not spread over the chains, so check_scan fails.
- The hand-off views of release 1.1 (``make eco-views``) were not built, and the integration notes
  still describe release 1.0.
- One ``make signoff`` from a clean checkout, which now also runs release 1.1's ECO and sign-off,
  has not been run.
- The stale-fetch path of the early test (a late head fetched ahead behind a continuation) is not
  reached by any case; an RTL assertion watches it in every run.
- With all four ports ending long bursts in the same unit, each with a late head whose start lies
  in the last 7 units of its burst, the next burst leaves late on the patched copy (a sweep of
  late_long, not in the committed case).
- flow/eco_late_head_drop_final.tcl and _route.tcl repeat about twenty lines of flow/final.tcl and
  flow/eco_route.tcl, because changing those would change the inputs of release 1.0's stages.
