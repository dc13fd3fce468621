Clock gates cloned by location before the tree
==============================================

Run on the placed database of route_first_pass (RTL before d5c9e2c, upright
floorplan), tree and repair only, 4 threads, against the tree of
route_first_pass on the same database.

What the first tree showed
--------------------------

scripts/clock_depth.tcl (it walks each register's clock pin back to the
port) counted, in the tree of route_first_pass, the stages and the delay
buffers that the builder added for latency balancing on each register's
clock path. clk_core registers sat 11 to 17 stages deep, at 450 to 550 ps at
the slow corner (mean 498.8 ps). Registers with no balancing buffer on their
path all sat behind a few wide clock gates, for example::

    471.2 ps lane_desc[206]/CLK  4 stages below u_desc_bus.g_lane[1].u_gate.u_icg
    480.7 ps u_slice0/u_lane/u_rs/parity[8]/CLK  3 stages below u_slice0/u_lane/u_gate_chunk/u_icg

61 of the 646 clock gates drive more than 64 registers (8,436 registers in
all, up to 314 behind one gate, spread over up to 147 x 62 um). Each such
gate gets a tree of three to four stages of its own below it, and the
builder then pads every other branch, the ungated registers included
(seven delay buffers in front of `clkbuf_regs_0_clk_core`), to that depth.
The worst setup path at global route (-87 ps, `s0_port[0]` to
`acc_wdata[4]`) launched at 554 ps and captured at 491 ps, and with the
5% derate on both clock paths past their common point, every stage of
latency costs setup and hold on paths between branches.

The change
----------

flow/cts.tcl now clones every clock gate with more than 48 registers before
the tree is built: its registers are halved along the longer side of their
box until each group has at most 32, and each group gets a copy of the gate
(same master, with the original's clock, enable and test inputs) at the
group's centre; the original keeps the first group. The placement is then
legalized. 63 gates became 356.

Figures
-------

Latency of the clk_core registers, slow corner, placement parasitics, from
the same counting script::

    route_first_pass: mean 498.8 ps, 11 to 17 stages, 450 to 550 ps
    cts_gate_clones:  mean 420.4 ps, 10 to 12 stages, 350 to 450 ps
                      (fast corner mean 294.0 to 244.7 ps)

From the flow's own stage lines (flow/report.tcl)::

    route_first_pass  4_cts_tree  setup wns -0.111 ns, hold wns -0.085 ns (fast)
    route_first_pass  4_cts       setup wns -0.056 ns, tns -0.427 ns; hold wns -0.071 ns; 12,429 hold buffers
    cts_gate_clones   4_cts_tree  setup wns -0.224 ns, hold wns -0.062 ns (fast)
    cts_gate_clones   4_cts       setup wns -0.043 ns, tns -0.311 ns; hold wns -0.047 ns; 1,416 hold buffers

Before repair the worst setup endpoint is a clone's enable
(`u_slice1/u_queue/u_gate_front/u_icg_clone1/ENA`): the enable net now
reaches several gates. Repair takes it to -43 ps, 13 ps better than
route_first_pass. Hold repair after the tree stopped with RSZ-0064 at
-47 ps (TNS -11.4 ns, the worst an `alloc_data` input into a port register
55 ps after the mean at the fast corner); repair at global route takes the
rest, as it did in route_first_pass.

Decision: kept. The sign-off check `equiv` handles cloned clock gates as
enables (signoff help logic, equiv); whether it proves this netlist is known
only from the whole sign-off run.

On the frozen RTL the cloning did not hold up: full_pass_b, built with it, was 31 ps worse than
full_pass_a after the tree and 36 ps worse routed, with about as many hold buffers, so it was
taken out of flow/cts.tcl (runs/full_pass.rst).
