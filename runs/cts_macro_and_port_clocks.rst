Clock tree, macro clock pins and port registers
===============================================

The clock tree is built by flow/cts.tcl on the placed database with a single
buffer type (BUFx12_ASAP7_75t_L), the clock wire estimate on M5, sink
clustering and level balancing. The twelve macro clock pins (the `clk` pins of
the four context memories, and `wclk` on clk_core and `rclk` on clk_line of
the four staging memories) are disconnected before the tree is built and each
is then driven by its own buffer just outside the macro's keep-out. Three runs
decided how those buffers and the registers on port paths are placed in the
tree. Latencies below are at the slow corner with placement parasitics, and
the mean is the mean over the registers, as the port budgets use it.

Tree on the first placement
---------------------------

The first run used the database of place_first_pass. The tree builder stopped
before it finished::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx10_ASAP7_75t_L.

The dummy loads that the builder adds for balance are now left out
(`-dont_use_dummy_load`). With that, clk_core has 650 trees, one for each of
the 638 clock gates, one for the 4,020 ungated registers and the root. The
register latencies came out as follows, with no macro pin on the tree::

    clk_core slow: n 18018 mean 491.1 min 444.2 p5 457.9 p95 518.9 max 533.7
    clk_line slow: n 370 mean 206.0 min 182.5 p5 183.4 p95 219.2 max 221.2
    clk_ring slow: n 163 mean 253.8 min 245.0 p5 246.9 p95 280.7 max 293.6

The ungated registers, which include every register on a clk_core port path,
sit on the late side: 64 of the 72 were 35 to 40 ps after the mean. The first
attempt to hang the macro buffers used `insert_buffer`, which stopped with
`[ERROR EST-0104] inconsistent parasitics state`, so the buffers are now
made with OpenDB. Leaf buffers were first taken as any buffer that drives a
non-buffer sink, which picked the buffers in front of the clock gates and put
the alloc bank 84 ps early. A leaf is now a buffer that drives a register.

First tree on the current placement
-----------------------------------

Each macro buffer was first hung beside the leaf buffer nearest to the pin
and moved a level up when it came out late. Registers on port paths more than
25 ps late were moved off their leaf buffer onto the net above it. That made
them later, not earlier, because 58 registers then shared one net with a
transition of 204 ps at the clock pin::

    cts: clk_core port registers at slow, worst 49.1 ps from the mean of 493.9 ps (limit 45.5), 72 moved up
    cts: clk_core port registers at fast, worst 54.7 ps from the mean of 291.0 ps (limit 45.5), 72 moved up

Repair then inserted 5,139 hold buffers, most of them on `alloc_data` paths
into these late input registers (hold WNS -97 ps before repair). After repair
its setup WNS was -94 ps (TNS -1.892 ns) and hold WNS -7 ps. Its global route
(-174 ps, TNS -23.346 ns, no overflow) was stopped during repair once the
second tree had replaced it.

Second and third trees on the current placement
-----------------------------------------------

The macro buffer is now moved up when late or down onto the leaf net when
early, and put back where the move made it worse. The late port registers
under one leaf buffer get a buffer of their own, fed from two levels above
the leaf, so one stage of the tree is saved and no net above it is loaded.

=====================  ============  ============  ============
figure (slow corner)   first tree    second tree   third tree
=====================  ============  ============  ============
macro pins, worst      -48.3 ps      +27.3 ps      +27.3 ps
clk_core port regs     +49.1 ps      +26.0 ps      +26.0 ps
clk_line port regs     +40.0 ps      -52.5 ps      +26.7 ps
clk_ring port regs     +44.9 ps      -32.7 ps      +25.7 ps
port clock buffers     none          14            10 of 14
=====================  ============  ============  ============

The limit is 5% of the period or 30 ps, read here as the larger of the two
(45.5 ps on clk_core, 321.5 ps on clk_line, 500 ps on clk_ring). In the
second tree the clk_line and clk_ring port registers came out early by more
than 30 ps, so they would have failed a reading of 30 ps alone. The third
tree puts a group back on its leaf where its own buffer moved it further from
the mean, and 4 of the 14 groups went back. Its port registers are within
30 ps of the mean at both corners on every clock (fast corner: +26.7, +22.1
and +23.6 ps). The third tree was built and measured only, with placement
parasitics. It was not repaired or routed, and the second tree is the one in
be_r90_pin_access. The tree stage took 3 min 40 s.
