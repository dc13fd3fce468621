ajaccio_bg specification
========================

ajaccio_bg is the upstream burst generator of a four-port XGS-PON multi-ONU tester. It takes
bandwidth-map allocation structures from the downstream framer, looks up the emulated Alloc-ID
and ONU state, and builds the upstream bursts of each port as the emulated ONUs would send them.
It is one flat block on ASAP7 with a seven-layer metal stack (M1 to M7), clocked at 1.1 GHz, with
eight SRAM macros. The plan called for about 50,000 cells. The first synthesis counted 86,461 cells
with 4-byte lanes (run place_first_pass) and 80,586 with 2-byte lanes. Much of that is flip-flops,
and the 512 DISP entries with their clock gates and the eight-entry queues are the largest groups.
The lanes therefore build 2 bytes a cycle, as the plan allows.

Everything seen at the ports and registers, including the burst format, is given in the
ajaccio_bg interface description. This document gives the internal structure and the sizes and
budgets derived from it. All times are in core cycles unless stated, and a unit is one 32-bit line
unit (4 bytes).

Function
--------

The framer offers one 64-bit allocation structure at most every other core cycle, tagged with its
port, on a valid/ready link with per-port credits. The parser checks the HEC and the fields. The
lookup pipeline finds the Alloc-ID context through a per-port perfect hash, reads the ONU context
it points to, divides the grant into frames and fragments, updates the Alloc-ID's frame position
and sequence count, and sends a descriptor to the port's queue. Each queue holds eight entries
ordered by their distance from the lane's current position. Each of the four lanes builds the
preamble, delimiter, burst header, XGEM headers, PRBS payload, RS(248,216) parity, trailer BIP and
scrambling, 2 bytes per core cycle (``LANE_BYTES`` = 2, one unit every two cycles), and writes
64-bit words into its staging FIFO. A lane thus builds 17.6 Gb/s against the 9.953 Gb/s line. The
line side drains each FIFO at one word per ``clk_line`` cycle. Configuration and context loads
arrive on an 8-bit register ring.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - module
     - domain
     - function
   * - ``bg_parser``
     - core
     - input register (edge 0), HEC check and field checks (edge 1)
   * - ``bg_lookup``
     - core
     - hash and DISP, Alloc-ID and ONU reads, tag compare, update loop, forwarding, write-back,
       descriptor
   * - ``bg_divider``
     - core
     - C and C - 2 divided by M, radix 8, over edges 4 to 6
   * - ``bg_burst_start``
     - core
     - PRBS start state of every descriptor that starts mid-frame, profile words for each lane's
       first queued head, shared profile SRAM port with the ring
   * - ``bg_desc_bus``
     - core
     - two register stages to every lane (edges 8 and 9), descriptors on even cycles and
       burst-start replies on odd cycles
   * - ``bg_queue`` (4)
     - core
     - eight entries per port, window check, ordering, PRBS state and ready flag per entry
   * - ``bg_lane`` (4)
     - core
     - burst assembly, ``bg_rs_encoder``, ``bg_scrambler``, ``bg_prbs``, packing into words
   * - ``bg_staging_fifo`` (4)
     - core to line
     - ``fakeregfile_64x64`` with Gray-coded pointers, fill target 8 words
   * - ``bg_line_port`` (4)
     - line
     - FIFO read side and output register
   * - ``bg_ring_node``
     - ring
     - ring frame protocol, four-phase handshake to the core
   * - ``bg_config``
     - core
     - registers, counters, credit return counters, memory commands and the pipeline drain

The lane hierarchy (``bg_port_slice`` with ``bg_queue`` and ``bg_lane``) is kept through
synthesis, because flat synthesis would merge equal registers across the four lanes.

Lookup pipeline
---------------

A structure is accepted only on an even core cycle. The phase bit toggles every cycle from the
release of the core reset, and the first cycle after release is even. Edges are counted from the
edge that accepts the structure. The Alloc-ID SRAM is read at edge 2 and written back at edge 9, an
odd number of edges apart, so reads and write-backs fall on opposite phases and the single-port
SRAM never sees both on one edge.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - work
   * - 0
     - structure captured in the input register
   * - 1
     - HEC and field checks, x = Alloc-ID + SALT, h1, h2, DISP lookup, slot registered
   * - 2
     - Alloc-ID SRAM read of row {port, slot[5:0]} in bank slot[6], C - 2 and the C < 3 flag
       registered
   * - 3
     - way select, tag compare, ONU SRAM read of row {port, ONU index from the Alloc-ID row}, M
       registered, 3M, 5M and 7M registered as read from the row
   * - 4
     - divider stage 1 (quotient bits 11:6), ONU fields registered
   * - 5
     - divider stage 2 (quotient bits 5:3), arrival offset StartTime + EqD + fiber - EQREF
   * - 6
     - divider stage 3 (quotient bits 2:0 and remainder), arrival modulo the frame, start state
       (p, seq) selected, orphan check
   * - 7
     - update loop, result pushed into the forwarding history, descriptor registered
   * - 8
     - descriptor bus, side stage
   * - 9
     - descriptor bus, lane stage, Alloc-ID row written
   * - 10
     - queue input register

The descriptor is in its queue's input register at edge 10. A structure offered on an odd cycle
waits one cycle, so from the first cycle of an offer to that register takes 11 or 12 cycles, which
meets the bound of 12 cycles in the requirements with none to spare. An RTL assertion in the top
module checks that every structure accepted at cycle t is dropped or at its queue input by
t + 11.

The hash path fills edge 1: a 14-bit add, the XOR for h1, a 128-way selection of 7-bit DISP
entries (the port is selected first, because it is known at the clock edge) and the XOR with h2.
The slot is therefore registered before the read. Edge 3 carries the Alloc-ID read into two
paths. The way is slot[6], registered at edge 1 and carried to edge 2, so the ONU address is the
ONU index field of the selected row behind a 2:1 way mux, with no tag compare in front. The divisor
M is one short add on L, and 3M, 5M and 7M are registered as read from the row, where software
writes them (interface description, section Memory layouts). They were first formed at edge 3,
each as a sum of three terms taken from L, and that path from the bank read missed setup by 140 ps
after repair at global route, the worst path of the block (run be_r90_pin_access). The tag compare
goes to a register and removes the structure at edge 7 if it fails.

The divider works in radix 8 on both dividends, with all seven multiples compared in parallel at
each digit. The smallest M is 18 (L = 64), so the quotient of a 16-bit grant has at most 12 bits,
four digits. Stage 1 takes two of them, because the upper partial remainders are still narrow, and
stages 2 and 3 one each. For C - 2, stage 3 also delivers r - M, so that the loop's carry is a
sign bit.

Update loop and forwarding
--------------------------

The Alloc-ID context holds the frame position p (the next unit within the current frame of M
units, header included) and the frame sequence count seq. With F = ceil(L/4) payload units,
M = F + 2. A grant of C units starting mid-frame first spends two units on a continuation header,
so the divider forms (q, r) = divmod(C_eff, M) for both C_eff = C and C_eff = C - 2, and the loop
picks one. The loop is adds, compares and muxes on registered values:

- if p > 0 and C < 3, then p' = p and no frame completes (the grant is fill)
- otherwise C_eff = C - 2 if p > 0, else C, E = p + r, carry = (E >= M),
  p'' = E - M if carry, else E, frames = q + carry, and p' = 0 if p'' is 1 or 2, else p''
- seq' = seq + frames modulo 2^16

The lane walks the same grant unit by unit (interface description, section Allocation units). The
loop result must equal the walk's end state for every p, C and M.

Forwarding. The Alloc-ID row is read at edge 2 and written at edge 9, so the three structures
accepted 2, 4 and 6 cycles after a given structure read the row before that structure writes it.
The start state is therefore taken from the newest matching entry of a three-entry history of
update results, matched by the SRAM location {way, port, row}, and from the SRAM read when no
entry matches. The following rules hold:

- the history shifts on every update that passes edge 7 and takes its location, p' and seq'
- a structure dropped before edge 7 (HEC, malformed, miss, ONU invalid, orphan) adds no entry and
  writes nothing
- the write-back at edge 9 writes the newest history entry with the static fields of the row that
  the structure read, and no other entry is pushed before that write, because structures are at
  least two cycles apart
- the start state may be selected at edge 6 or at edge 7, because the previous update is pushed
  at its own edge 7, two cycles before the next structure's edge 7

Ring access to a context memory. A memory command that reads or writes the Alloc-ID SRAM, the ONU
SRAM or DISP holds ``alloc_ready`` low from the cycle after the command reaches the core. The
structure accepted in that cycle, if any, is processed before the access. The access waits until
every stage from edge 0 to edge 9 is empty, runs, and clears the forwarding history. A profile
memory command does not drain the pipeline (section Memories).

Drops after edge 9 (queue and lane) leave the context advanced, because the write-back precedes
insertion. A later structure of the same Alloc-ID continues from the advanced position.

Model of the update
~~~~~~~~~~~~~~~~~~~

``model/murphi/context_update.m`` is the lookup pipeline cycle by cycle with the Alloc-ID rows, the
three-entry history, the write-back seven edges after the read, the framer offering on even cycles,
and ring reads and loads that may arrive in any cycle and drain the pipeline. It is built at the
smallest size at which structures collide: one port, two Alloc-IDs with their own rows (M = 4 and M
= 5), one row invalid until the ring loads it, grants of 2, 3 and 7 units, and seq modulo 2 in the
pipeline. Idle fields are undefined, so that a read of one stops the model. It checks:

- ownership: the SRAM sees at most one access per edge, and a ring access runs only when every
  accepted update has been written
- data: every start state (p, seq) and every row written equals a sequential reference that takes
  the structures in acceptance order and walks each grant unit by unit, a ring read returns the
  reference row, and the SRAM equals the reference whenever nothing is in flight
- order: write-backs occur in acceptance order
- progress: a ring access completes within 10 cycles of its request, which also rules out a
  drain that never ends
- arithmetic: in its start state, the loop equals the unit walk for M = 3 to 20, every p, C = 1 to
  60 and seq on both sides of its wrap (modulo 256)

The model has no hash stage, so its edge numbers are one less than the pipeline's. It reads at
its edge 1, selects the start state at edge 5, runs the loop at edge 6 and writes back at edge 8.
Every distance from the read on is that of the pipeline (read to write-back seven edges, read to
selection four, read to loop five), so its results stand for the pipeline as built. Edges below
are the pipeline's.

Writing the model settled four points that the rules under Forwarding now state. The history
shifts only on kept updates, so its entries can outlive a ring load and it must be cleared at every
context memory command. A dropped structure adds no entry. The start state may be selected at
edge 6. The drain waits for ``alloc_ready`` to be low and for every stage to be empty, including
the stages before the Alloc-ID read.

``make model`` runs it with a time-out of five minutes. ``make model-faults`` plants each fault
below in a copy under ``build/murphi/faults`` and fails unless the model stops with the expected
error.

.. list-table:: Model runs (rumur 2025.02.02, four threads)
   :header-rows: 1
   :widths: 24 40 36

   * - model
     - result
     - counterexample
   * - as specified
     - no error, 28,261,060 states, 119 to 137 s
     -
   * - start state selected at edge 7
     - no error, 39,154,888 states, 204 s (a one-off run of a copy)
     -
   * - history of two entries
     - start state differs from the reference
     - ID 0 (C = 3), ID 1, ID 1 and ID 0 back to back. The fourth reads the row before the
       first's write and finds no history entry.
   * - history not cleared at a ring access
     - start state differs from the reference
     - ID 0 (C = 3), a ring load of ID 0, then ID 0. The stale entry wins over the loaded row.
   * - drain ignores the stages registered at edges 1 and 2
     - ring access meets a pipeline access
     - A ring load arrives in a cycle with ``alloc_ready`` high, a structure is accepted, and the
       access starts while that structure waits for its Alloc-ID read.
   * - ``alloc_ready`` not held low
     - ring access later than 10 cycles
     - A structure every other cycle keeps the pipeline from draining.
   * - a remainder of 2 units not treated as fill
     - update loop differs from the unit walk
     - found by the arithmetic check of the start state

The model leaves out the ONU SRAM, the descriptor and everything behind the queue input, the other
three ports, the hash and its stage (a row per Alloc-ID, no SALT or DISP), drops after the tag
compare (they act before edge 7 as the miss does), the core reset, and the ring crossing (a
command simply appears in some cycle). It uses small positions and a two-valued seq in the
pipeline, so the loop's arithmetic at real sizes (M up to 4,096, seq of 16 bits) rests on the
separate check of its start state and on the testbench.

Alloc-ID table
--------------

Each port owns 128 slots, 64 rows in each of the two banks, so the two banks hold the 512 contexts
of the requirements. An Alloc-ID is placed by a per-port perfect hash that software loads over
the ring:

- x = (Alloc-ID + SALT[port]) modulo 2^14
- h1 = x[6:0] ^ x[13:7] (7 bits)
- h2 = x[13:7] (7 bits)
- slot = h2 ^ DISP[port][h1], way = slot[6], row = slot[5:0]

DISP is 128 registers of 7 bits per port and SALT a 14-bit register per port, both 0 after core
reset. Because x[6:0] = h1 ^ h2, the pair (h1, h2) gives x back, so two Alloc-IDs of one port
never share both. Members of one h1 group have distinct h2 and therefore distinct slots under any
displacement. The loader groups a port's Alloc-IDs by h1 and, largest group first, gives each group
a displacement that sends all its members to free slots, trying another SALT when a group cannot be
placed. The row keeps the full 14-bit tag, so an Alloc-ID that was not loaded misses and is counted.

.. list-table:: Loader runs (reference model, test_loader_statistics)
   :header-rows: 1
   :widths: 50 50

   * - Alloc-ID set
     - result
   * - 200 random sets of 128 Alloc-IDs
     - 200 placed, every one with SALT 0
   * - 1 to 64 and 1,025 to 1,088
     - placed with SALT 0
   * - two pairs 14'h2002 apart
     - placed

The first form of the hash had a 6-bit h1, which left x and x ^ 14'h2002 in one slot under every
SALT, and 9.5% of 200 random sets could not be loaded (ajaccio_bg design review, change C-1).

Memories
--------

Every macro sits behind a wrapper, and chip enables are forced to 0 while ``scan_en`` is 1. The
SRAMs have typical-only timing views, so every timing figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - wrapper
     - macro (size, um)
     - rows x bits
     - use
   * - ``bg_sram_alloc`` (2)
     - ``fakeram_256x128`` (16.72 x 84.0)
     - 256 x 128
     - Alloc-ID contexts (bank = way), read at edge 2 and written at edge 9
   * - ``bg_sram_onu``
     - ``fakeram_256x64`` (16.72 x 42.0)
     - 256 x 64
     - ONU contexts, 64 per port, read at edge 3
   * - ``bg_sram_profile``
     - ``fakeram7_128x64`` (16.72 x 21.6)
     - 128 x 64
     - two copies of four profiles per port, three words each, burst-start fetches on even edges
       and ring commands on odd edges
   * - ``bg_sram_staging`` (4)
     - ``fakeregfile_64x64`` (8.36 x 28.0)
     - 64 x 64
     - staging FIFO words, written on ``clk_core``, read on ``clk_line``

Row layouts are in the interface description (section Memory layouts). Read data appear after the
edge that samples a read, and a write replaces the whole row. The kit's own models do not all
behave so (the SRAM models OR a write into the row, ``fakeram7_128x64`` is only a stub and
``fakeregfile_64x64`` has the wrong ports), so all four macro types have behavioural models in
``models/``.

Profiles. All three profile words of a burst (control, preamble, delimiter) are fetched together
for the lane's first queued head, from the port's active copy at the time of the request. The
burst-start unit serves the four lanes in turn, one fetch of three reads in 8 cycles, so a request
is answered within 36 cycles including the bus. The lookup pipeline does not read the profile SRAM.

PRBS start state. For every descriptor that starts mid-frame (p > 0) the burst-start unit makes
the payload PRBS state at unit w = p - 2 with a pipelined jump, and the queue entry becomes ready
when it arrives. A descriptor with p = 0 starts from the seed and is ready at once. The jump takes
an input register and six stages of two conditional matrix products each, so a reply enters the
descriptor bus seven cycles after its descriptor. Descriptors enter on even cycles and replies on
odd cycles, and the two share the bus wires.

Time base and ordering
----------------------

Each lane keeps ``pos``, the position of the next unit it writes, from 0 to 38,879 (one 125 us
frame of 19,440 line words). A unit lasts 3.215 ns on the line (half of a 6.43 ns line word). The
lane writes a word only while the synchronized FIFO fill is below the target of 8 words (16
units), writing idle words when no burst is due. Its position therefore runs ahead of the port
output by the FIFO fill, the words in the read stage and on the port and the units in the lane, at
most 24 units, and advances at the line rate on average, 0.283 unit per core cycle. While it
refills the FIFO it moves at its own rate, 0.5 unit per core cycle with ``LANE_BYTES`` = 2.

The queue takes a head only when d = (A - pos) modulo 38,880 at insertion satisfies
64 <= d < 32,768, where A is the arrival position of the FS header. The edges are derived as
follows.

Lower edge, 64 units. The burst starts at S = A - (2P + 2), which is 34 units before A for the
longest preamble (P = 16 words) and the delimiter. The head's profile words must be in the lane
before pos reaches S. A fetch is answered within 36 cycles, and in that time pos moves by no more
than the lane's rate allows, 18 units, even while the FIFO refills. That leaves
64 - 34 - 18 = 12 units to spare. With ``LANE_BYTES`` = 4 the lane could move 36 units in a fetch,
and the bound was the line advance of 10.2 units plus the refill step of 16 units, which left 3.
The pipeline and bus latency (12 cycles, 3.4 units) passes before insertion and is part of the
framer's lead (below), not of d.

While a head at the front waits for its words, the lane writes idle units as long as the early test
(section Late heads) places the head's start beyond the position of the next unit. The lane holds
and writes nothing only while that test has not settled or the start is due, so a late fetch delays
the lane instead of making the head late. The FIFO fill hides about 35 cycles of hold at the
port. A head that the early test finds late is dropped before its fetch, so a run of late heads
after a long burst does not hold the lane (section Late heads, design review DR-22).

Upper edge, 32,768 units. The queue orders heads by signed distance A - pos mapped to -6,112 to
32,767, so that distances fit a 16-bit signed compare. A head thus has 6,112 units (19.6 us) to
become late while it waits behind a burst in progress before its distance would wrap. Continuations
are left out of the compare. A continuation carries its head's A, and one that waits at the front
for the end of a long allocation (GrantSize allows 65,535 units) lies far behind pos, where its
distance would wrap and a new head would be placed in front of it.

Continuations of a dropped head. The queue keeps which counter, if any, took the port's last head
(three flops per port, rewritten by every head that reaches the queue). A continuation that
arrives while it is set is dropped and counted with its head. The framer sees the whole burst lost
under one cause, and no part of it is attached to another burst. Inserting the continuation
instead would put it behind the port's most recently inserted entry, which can end another ONU's
burst (ajaccio_bg design review, finding DR-18). Leaving it for the lane to drop as late would count
a window or phase fault as a late structure, and would still attach it whenever an entry is queued.

A head that the lane drops late, also during another burst, loses its continuations to CNT_LATE at
the front outside a burst. The queue marks them so that no burst in progress takes them in. It
marks the continuations queued right behind the head when it leaves, and those that arrive while
it is still the port's most recent head. A continuation that arrives after its head's burst has
ended and another head has started is marked as well, so it cannot join that head's burst. The
marks take one flop per entry, and the slot of the port's most recent head with two flags.

Framer lead. The framer sees the line position X of the port output, not pos. An offer at X
reaches the queue when pos is about X + 16 + 3.4 units (FIFO fill and pipeline), so the lead
A - X is d plus about 20 units. The FIFO fill and the synchronizers make pos uncertain by a few
units, which is why the outcome within 24 units of either edge is free (interface description,
section Lead window).

Late heads
~~~~~~~~~~

The lane judges a head at its front before fetching the head's profile words.
Each lane keeps a P copy, the P - 1 field of the port's eight control words (two copies of four
profiles, 32 flip-flops). Every accepted write of a control word (word 0 of a profile row) writes
the field into the copy in the cycle in which it writes the SRAM. Like the SRAM, the copy is not
reset, so the profiles must be written before the first head arrives.

While the front entry is also the first queued head (``head_slot`` equals ``front_slot``), the
lane forms S' = A - 2P - 2 with P from the copy that PROFILE_SEL selects and the head's profile
index. The test is registered as the compare of a fetched head is, S' in one register stage and
the late flag against ``pos`` in the next, and the flag is used only under the same guards:
``front_ok`` and ``head_ok``, no fetch, pop or PHASE event and no change of PROFILE_SEL in the
cycle before, and a two-cycle history. The history is needed because the queue's copy of the
front lags ``front_ok`` by one cycle. The lane then acts on the test in every state, also while a
burst is in progress:

- the head is fetched only once the test finds it on time (dS' >= 0)
- the head is dropped in the next free unit slot once the test finds it late (dS' < 0), or once
  its start lies before the end of the burst in the burst's last parity units, whether or not its
  words have arrived. The drop counts under CNT_LATE, returns the credit and applies
  the continuation rule of DR-18, exactly as a late drop after a fetch does.
- in the idle branch, a head whose fetched words have passed their own compare is started or
  dropped by that compare
- in the idle branch, a head still waiting for its words lets the lane write an idle unit while
  S' lies beyond the position of that unit

A head that the test finds on time is fetched and judged again on its fetched words, so a change
of PROFILE_SEL between the test and the fetch can still drop it late after the fetch. This is the
freedom that the interface description gives heads queued at a switch (section Concurrent
requests). The test and the fetch read the same copy whenever PROFILE_SEL is steady.

Heads that come due during a long burst are thus dropped while it runs, one every 4 cycles at
most, and the head behind them is tested and fetched before the burst ends. The last parity units
of a burst end it at pos + ``parity_left``, so a head whose start lies there is dropped up to
8 units before pos reaches that start, and the next head's test and fetch run while the parity is
written. Four ports that end long bursts in the same unit, each with a late head in the last
7 units of its burst and a head due right after it, start the next bursts at their S although the
four fetches queue at the profile memory (bench case late_tail). A head fetched ahead behind a
continuation that turns out late is dropped at once, and its fetch runs out unused, which holds
the port's next fetch for up to 36 cycles.

A head queued behind the continuation of a long allocation can reach the front more than 6,112
units after its start, where S - pos, mapped, would lie far ahead. Each queue slot therefore keeps
a passed bit. One slot a cycle is compared in two register stages: pos - A is taken for the slot
in one cycle and tested in the next, and the bit is set when that difference lies in 1 to 6,112
(1 to 6,111 across the frame wrap). This is at most 8 units after pos passed A, since each slot
is taken once in 8 cycles and pos moves by one unit a cycle at most. An insertion clears its
slot's bit, and a PHASE write or a lane reset clears every bit. After a PHASE write of V the slots
are taken again in the 8 cycles from the first with pos = V, while pos moves on by up to 7 units:
a head whose A lies 1 to 6,104 units behind V is passed, one 6,113 units or more behind it is not,
and one 6,105 to 6,112 units behind it may be either.
The test above and the idle branch's compare take a head with the bit as late, and the queue
inserts every new head behind it (interface description, section Queue and lane; bench case
late_queued).

The test's history and its copy of PROFILE_SEL are reset with the lane (core or line reset), and
the test then waits three cycles. The ring reset does not reach it. The P copy keeps its contents
through every reset.

A fetch is never issued for a slot in the cycle in which that slot is popped (design review,
DR-23), because the head at the front is fetched only when the test finds it on time and dropped
only when it finds it late. An RTL assertion in ``bg_lane`` checks this in every run.

Clocks and resets
-----------------

The three clocks are mutually asynchronous. In ``func`` they run at 909 ps (``clk_core``), 6.43 ns
(``clk_line``) and 10 ns (``clk_ring``). In ``shift`` all three run at 10 ns.

Every reset passes a ``bg_reset_sync``: two flops with asynchronous clear from the active-low
input and synchronous release after two edges of the destination clock. The output is forced
inactive while ``scan_mode`` is 1, and these flops are not scanned. Where two domains meet, a
crossing reset takes the AND of both raw active-low inputs as its clear, so a pulse of any width on
either input clears both sides of every crossing it touches. All other flops reset synchronously
from these outputs.

The line side of a staging FIFO leaves reset on its own clock, also while ``clk_core`` is stopped,
when the FIFO's write pointer still holds its old value, since it is cleared only at a core edge.
Every reset that clears the line side also holds ``core_line_rst`` until two core edges after its
release, and the first of them clears the pointer. After its reset the line side therefore takes
the FIFO as empty, which holds the port output at zero, until it sees ``core_line_rst`` low through
a ``bg_sync`` of its own, read from the second line edge after its reset on.

.. list-table::
   :header-rows: 1
   :widths: 18 10 30 42

   * - reset (active high inside)
     - clock
     - clear input
     - resets
   * - ``core_rst``
     - core
     - ``rst_core_n``
     - all core logic, counters, registers, credit counters
   * - ``core_line_rst``
     - core
     - ``rst_core_n & rst_line_n``
     - FIFO write side, lane output state, ``pos``, ``phase_valid`` of all four ports
   * - ``core_ring_rst``
     - core
     - ``rst_core_n & rst_ring_n``
     - core side of the ring handshake, memory command in progress
   * - ``line_rst``
     - line
     - ``rst_line_n & rst_core_n``
     - everything in the line domain
   * - ``ring_rst``
     - ring
     - ``rst_ring_n``
     - ring node forwarding
   * - ``ring_core_rst``
     - ring
     - ``rst_ring_n & rst_core_n``
     - ring side of the handshake, RDR

.. list-table:: Crossings
   :header-rows: 1
   :widths: 35 65

   * - crossing
     - scheme
   * - staging FIFO pointers (core to line and back)
     - Gray code, two-flop synchronizers (``bg_sync``)
   * - ``core_line_rst`` to each FIFO's line side
     - ``bg_sync``; the line side waits for it low after its own reset
   * - ring requests and answers
     - four-phase req/ack, command and answer held while qualified, ``bg_sync`` on req and ack
   * - reset inputs
     - ``bg_reset_sync`` per destination domain and per crossing reset

Ring link after a reset. The ring side raises a request only for a frame that it accepts, and it
accepts one only while the link is idle and ``ring_core_rst`` is inactive from byte 4 of the frame
to its status byte. Otherwise it answers 8'h02 and does nothing, because ``ring_core_rst`` holds the
request low and a frame taken then would be lost. The ring side clears its request only at its next ring edge, up to 10 ns after a
reset pulse, so the core side ignores the request for 32 core cycles (29 ns) after
``core_ring_rst`` ends and then starts any request that is still raised. An earlier form waited to
see the request low after the reset instead. It locked the link when a ring reset came while the
core clock was stopped, because the ring side accepted a frame before the core clock ran again and
that request never went low.

Clock tree
----------

``clk_core`` reaches 18,212 scan flip-flops, 646 clock gates and the clock pins of the eight SRAM
macros in a strip of 372 x 93 um. The tree's target follows from what its latency costs. Past the
common point of two registers, the 5% derate on both clock paths takes about a tenth of their
latency from setup and from hold, so a latency of 400 ps costs about 40 ps of the 909 ps period
and of every hold check between branches, against about 25 ps at 250 ps.

The target is a mean insertion delay of at most 300 ps at SS in seven stages: the port, four
levels of SLVT ``BUFx12`` that carry the clock along the strip to about 1,500 taps with a fan-out
of six to eight, then a clock gate or a leaf buffer, and the registers. A stage of ``BUFx12_SL``
with 10 to 15 fF of wire and pins takes 22 to 30 ps at SS, and the longest of the four trunk
levels crosses about 100 um of M5, so the trunk takes about 150 ps, a clock gate or a leaf about
40 ps, and the port about 45 ps. Gated and free registers sit at the same depth, each leaf's
registers lie within 24 um (half perimeter), and a clock gate whose registers spread further is
placed next to them or split.

The flow meets only part of this. It builds the tree with OpenROAD's builder, splits every leaf
net wider than 24 um by copying its driver, and uses SLVT clock buffers. In run closing_i the
registers sit at a mean of 447.7 ps at SS in sign-off's measure (447.7 ps on placement estimates after
the tree as well), 10 to 15 stages deep as counted on the same builder's
tree in run cts_tree_variants, because the builder puts the
ungated registers on a tree of their own behind up to seven balancing buffers and builds three to
four stages below every wide clock gate. Since run closing_b the flow also moves every leaf
driver to the centre of its registers, orders the scan chains by leaf after the tree, and delays
the capture registers of the setup misses left after the tree by buffers beside them where the
paths they launch and the hold at their inputs leave room (useful skew, flow/useful_skew.tcl).
Global routing takes off the non-default rules (double spacing) that the builder gives the root
net of every tree and subtree, since with them it routed such nets on detours that read up to
134 ps over their estimate (run closing_i). The final ECO stage gives a port register whose clock
comes later than the port skew band, and the launch register of a path still under its target,
a clock buffer of its own fed from two levels above its leaf, and its second pass tries the same
move at the clock gate in front of a launch register. The designed trunk has not been built, so
the registers behind a clock gate come the gate and its own buffers after the others (run
closing_l: the ``salt`` registers about 65 ps after the mean).

Floorplan
---------

The outline is 4:1 with the long edges north (framer) and south (PCS ports). Utilization counts
macros and cells (with every flop as its scan twin) against the core area, and starts at 52%.

.. list-table:: Macro area
   :header-rows: 1
   :widths: 40 15 20 25

   * - macro
     - count
     - each (um)
     - area (um2)
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - 2,808.96
   * - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - 702.24
   * - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 361.15
   * - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - 936.32
   * - total
     - 8
     -
     - 4,808.67

The outline is fixed at the one of the RTL freeze: a die of 373.68 x 95.04 um (35,514.5 um2),
with a core of 371.52 x 92.88 um (6,880 sites of 0.054 um by 344 rows of 0.27 um) inside a margin
of four rows (1.08 um). It was sized from the frozen netlist of run floorplan_r0 (81,548 cells) as
(A_cells + 4,808.67) / 0.52 with height H = sqrt(area / 4) rounded to whole rows and width 4H
rounded to sites, where A_cells is the synthesized cell area with every flip-flop counted as its
scan twin; that core holds about 13,100 um2 of cells at 52%, and the floorplan check measured
52.4% with the tap cells. The floorplan stage no longer derives the outline from the netlist of
each run, so that changes of synthesis or repair settings do not move it; it prints the starting
utilization, and the floorplan check holds both the outline and 52 +- 2% utilization. The plan
estimated 7,000 to 8,000 um2 of cells, which would have given a core of 301.32 x 75.33 to
314.28 x 78.57 um.

Bank orientation. The 256x128 banks are 84.0 um tall upright, and a 52% core is at least that tall
once A_cells exceeds 84.0 x 84.0 x 4 x 0.52 - 4,808.67 = 9,868 um2. The plan's estimate fell
below that. Upright banks would have forced a core of 337 x 84.24 um, which 7,000 to 8,000 um2 of
cells fill to only 41.6 to 45.1%, so the plan turned the banks R90 and kept upright banks in a
taller core as the fallback. The R90 banks cannot be routed. A trial that routed one R90 bank
alone stopped in pin access (DRT-0073) at every one of the 64 positions that the site and row grid
allows (run trial_r90), and the back end of the R90 floorplan stopped the same way (run
be_r90_pin_access). The fallback's utilization miss did not arise, because the synthesized cells
are far larger than the plan's estimate. The 52% core is already 92.88 um tall, and both banks
stand upright against the north edge with the utilization target unchanged.

Lookup channel. The lookup pipeline reads a bank at edge 2 and writes it at edge 9 through its 267
signal pins, and every signal pin of the kit's macros lies on one vertical edge. Each bank
therefore turns its pin edge towards the lookup logic: bank 0 (way 0) is mirrored (MY) with its
pins east, bank 1 (way 1) stands R0 with its pins west, and the lookup channel lies between the two
pin edges. A bank is 90% of the core height, so one placed inside the channel would cut the lookup
logic in two, while as the channel's walls both banks face one region. The banks stand against the
north edge because their address, enable and clock pins are in the top 6 um of the macro, next to
the parser and hash logic under the allocation pins at the centre of the north edge. The read
data pins fill the lower half of each bank, and the tag bits (``rd_out[127:113]``) end about
46 um above the south edge.

The ONU memory (R0, pins west) and the profile memory (MY, pins east) stand back to back on the
south edge at the centre of the channel. The ONU address pins are 39 to 41 um up, level with the
banks' tag pins, so the tag compare and way select of edge 3 lie between bank 0 and the ONU
memory. A 4 um slot between the two memories is left free of cells, and ``clk_line`` and
``rst_line_n`` enter through it. Above 45 um the channel is open from bank to bank.

West to east the core is cut into columns by share of its width:

.. list-table:: Columns
   :header-rows: 1
   :widths: 40 20 40

   * - column
     - share of the width
     - width (um)
   * - ring node and configuration
     - 0 to 4%
     - 14.9
   * - lane 0
     - 4 to 16.4%
     - 46.1
   * - lane 1
     - 16.4 to 28.7%
     - 45.7
   * - bank 0
     - 28.7 to 33.8%
     - 18.9
   * - lookup channel, between the pin edges
     - 33.8 to 66.2%
     - 120.4
   * - bank 1
     - 66.2 to 71.3%
     - 18.9
   * - lane 2
     - 71.3 to 85.7%
     - 53.5
   * - lane 3
     - 85.7 to 100%
     - 53.1

The channel is sized for the shared logic. It covers 11,180 um2, and about 9,400 um2 remain once
the banks' keep-outs and the two memories with their keep-outs are taken out. The shared logic's
5,125 um2 of cells (run place_lanes_2bytes) fill that to about 54%, and less where the ring node
and configuration take their own column. The lanes fill their columns to about 43 to 50% (run
floorplan_r0).

Each staging memory stands R0 on the south edge, its west edge at 60% of its lane's column, with
its pins facing west towards its port's 64 pins, which start 2 um inside the column. The line port
reads the memory and drives those pins, so the read path stays inside the column.

Hold buffers. Every macro has a 2 um keep-out, and the room for about five hold buffers
(``HB1xp67``, 0.058 um2) per macro input lies just beyond it. A bank's 138 inputs need 40 um2 along
the 44 um of its input pins, a strip under 2 um wide at the placement density. A staging memory's
142 inputs need about 41 um2 along 18 um of pins, and the 13 um between the port pins and the
memory hold them.

Signals cross the macros on M5 to M7. M5 and M7 run north to south, so M6 is the one layer that
crosses a bank from west to east, with about 1,190 free tracks per bank once the straps are taken
out.

Pins on the tracks. Every signal pin of the four macro types is a 24 x 24 nm M4 square, with its
centre 12 nm plus a multiple of 48 nm above the macro's lower edge and 12 nm in from the pin
edge. The M4 tracks lie at 12 nm plus multiples of 48 nm, and the M5 tracks likewise in x. The
pins are thus on the M4 tracks only when the macro's lower edge is on a multiple of 48 nm, which on
the 0.27 um rows from the 1.08 um margin is one row in eight. An upright macro with its pins 24 nm
off the M4 tracks fails detailed routing with DRT-0255, while a 24 nm offset against the M5 tracks
routes clean (runs trial_r90 and floorplan_r0). Each macro is therefore moved from its planned
corner by the smallest step that puts its first pin's centre on an M4 track in y and on an M5
track in x, inside the core. Macros are not held to the site and row grid, and their keep-outs
cover the rows that they cut. The floorplan check requires every signal pin of every macro on a
track of its own layer, the banks R0 or MY against the north edge with their pins facing the
channel, the channel centred within 2 um, and the ONU and profile memories upright on the south
edge inside the channel.

.. list-table:: Macro positions (run floorplan_r0, core from (1.08, 1.08))
   :header-rows: 1
   :widths: 34 20 8 38

   * - instance
     - macro
     - orient
     - lower left to upper right (um)
   * - ``g_alloc_way[0].u_sram.u_macro``
     - ``fakeram_256x128``
     - MY
     - (109.928, 9.936) to (126.648, 93.936)
   * - ``g_alloc_way[1].u_sram.u_macro``
     - ``fakeram_256x128``
     - R0
     - (247.008, 9.936) to (263.728, 93.936)
   * - ``u_sram_onu.u_macro``
     - ``fakeram_256x64``
     - R0
     - (168.096, 1.104) to (184.816, 43.104)
   * - ``u_sram_profile.u_macro``
     - ``fakeram7_128x64``
     - MY
     - (188.840, 1.104) to (205.560, 22.704)
   * - ``u_slice0/u_fifo/u_sram/u_macro``
     - ``fakeregfile_64x64``
     - R0
     - (43.584, 1.104) to (51.944, 29.104)
   * - ``u_slice1/u_fifo/u_sram/u_macro``
     - ``fakeregfile_64x64``
     - R0
     - (89.424, 1.104) to (97.784, 29.104)
   * - ``u_slice2/u_fifo/u_sram/u_macro``
     - ``fakeregfile_64x64``
     - R0
     - (298.080, 1.104) to (306.440, 29.104)
   * - ``u_slice3/u_fifo/u_sram/u_macro``
     - ``fakeregfile_64x64``
     - R0
     - (351.360, 1.104) to (359.720, 29.104)

``make trial-floorplan`` routes a macro alone at its position and orientation in the block's
outline, with a flip-flop on every signal pin. Banks 0 and 1, the ONU and profile memories and
lane 0's staging memory each passed with no violation and every net routed (run floorplan_r0). The
staging memories of lanes 1 to 3 have the same orientation and track offsets but were not routed
alone. No stage after placement has run on this floorplan, so the banks' pins have been routed only
in these trials. Placement on it ends at -4.10 ps setup WNS, -6.44 ps TNS and -11.91 ps hold WNS
before hold repair, with no global-route overflow and 18,566 um2 of cells (run floorplan_r0). None
of the worst setup paths starts or ends at a macro.

.. list-table:: Pins
   :header-rows: 1
   :widths: 12 16 72

   * - edge
     - layer
     - pins
   * - north
     - M5
     - ``alloc_*`` (72), ``clk_core`` and ``rst_core_n`` at the centre, inside the lookup channel
   * - south
     - M5
     - ``port0_data`` to ``port3_data`` west to east, each from 2 um inside its lane's column,
       west of its staging memory, ``clk_line`` and ``rst_line_n`` at the centre, in the slot
       between the ONU and profile memories
   * - west
     - M4
     - ``ring_*`` (18), ``clk_ring``, ``rst_ring_n``
   * - east
     - M4
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - top
     - M7
     - VDD and VSS straps

Signal pins are four tracks apart (0.192 um). In run floorplan_r0 the 74 north pins span 14.2 um
at the centre of the 120 um channel, and each port's 64 pins span 12.1 um.

Power grid
----------

The grid has M1 rails on every row, M2 follow-pins, M5 vertical and M6 horizontal straps, and M7
vertical straps that are the block's supply pins. Nothing is drawn above M7. The stock stack would
put the upper grid on M8 and M9, so here the grid takes tracks from the same layers that carry the
descriptor bus, the RS parity trees and the four 64-bit output buses. On a front-side stack the
supply network takes a large share of the routing resources and its resistance sets the IR drop
(Backside Power Delivery Explained: Why Power Is Moving to the Other Side of the Wafer, section Why
it exists and how it works). Moving it to the back of the wafer would relieve both (Scaled FinFETs
Connected by Using Both Wafer Sides for Routing via Buried Power Rails, abstract), which this kit
does not offer. The grid is therefore limited to 15% of the M5 and M6 tracks and 25% of the M7
tracks, and it is sized from the block's own power estimate within those shares.

The static drop limit is 3% per rail, 21 mV at the typical corner's 0.70 V, measured from the M7
pins. The chip grid above the pins has its own share of the chip's budget, because the drops of the
two levels add. The macros are counted at the powers below. The logic's power comes from the power
analysis with the activity of the workload run.

.. list-table:: Macro power at 0.70 V
   :header-rows: 1
   :widths: 40 15 20 25

   * - macro
     - count
     - power (mW)
     - current (mA)
   * - ``fakeram_256x128``
     - 2
     - 6 each
     - 8.6 each
   * - ``fakeram_256x64``
     - 1
     - 4
     - 5.7
   * - ``fakeram7_128x64``
     - 1
     - 3
     - 4.3
   * - ``fakeregfile_64x64``
     - 4
     - 2 each
     - 2.9 each
   * - total
     - 8
     - 27
     - 38.6

Macro supply pins are on M4. Every macro stands upright, so its M4 supply pins run west to east
under the M5 straps, and one macro grid joins them from the M5 straps by V4 vias within the 2 um
keep-out. The final grid adds M5 straps at a 2.16 um pitch over each macro, so that every M4
supply pin meets a strap about every 2 um, and its M7 straps are 0.64 um wide on a 7.2 um pitch
(the floorplan's were 0.544 um on 10.8 um); power grid and static drop, section Grid, gives the
reason and the shares. In run floorplan_r0 every macro's supply pins received vias (327 to 330 per net on a
bank, 18 to 38 on a staging memory) and the grid check found every shape connected on VDD and VSS.
The track shares and the drop are recorded by the project's own grid script and by the sign-off
run.

Timing
------

The slow corner is SS at 0.63 V and 100 C with 5% OCV, and hold is also checked at FF. Setup
uncertainty is 27 ps on the core clock, 190 ps on the line clock and 300 ps on the ring clock, and
hold uncertainty is 8 ps on all. The SRAMs' typical-only views take a 10% derate, which gives about
240 ps clock to output and 55 ps setup. Every budget that uses these two figures is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - path
     - budget
     - derivation (ps unless stated)
   * - input register through hash and DISP to the slot register (edge 1)
     - 882 ps less clock to output and setup
     - 909 - 27
   * - slot register to the Alloc-ID SRAM address and enables (edge 2)
     - 827 ps less clock to output
     - 909 - 55 - 27
   * - Alloc-ID read, way mux and ONU index to the ONU SRAM address (edge 3), estimate
     - 587 ps less skew
     - 909 - 240 - 55 - 27
   * - Alloc-ID read to the tag compare and the M register (edge 3), estimate
     - 642 ps less setup
     - 909 - 240 - 27
   * - divider stage, radix-8 digits of C and C - 2 (edges 4 to 6)
     - 882 ps less clock to output and setup
     - 909 - 27
   * - update loop, register to register (edge 7)
     - 882 ps less clock to output and setup
     - 909 - 27
   * - history register to the Alloc-ID SRAM data (edge 9)
     - 827 ps less clock to output
     - 909 - 55 - 27
   * - descriptor bus stage, about 60 um of wire
     - 882 ps less clock to output and setup
     - 909 - 27
   * - ``alloc_*`` inputs to the input register
     - 502 ps
     - 909 - 380 - 27
   * - ``alloc_ready`` and ``alloc_credit`` register to pin
     - 482 ps
     - 909 - 400 - 27
   * - staging read to the line output register
     - 6.24 ns less the macro's clock to output
     - 6,430 - 190
   * - ``port*_data`` register to pin
     - 3.34 ns
     - 6,430 - 2,900 - 190
   * - ``ring_*`` in and out, including the rewrite multiplexer in front of ``ring_out_*``
     - 4.70 ns
     - 10,000 - 5,000 - 300
   * - any path in ``shift``
     - 9.70 ns
     - 10,000 - 300

Every input is captured in a register with no logic in front and every output comes from a register,
except ``scan_out``. The ring inputs also pass through the status and read-data multiplexer straight
into the ``ring_out_*`` registers, because an input register in front would add a second ring cycle
to the forwarding delay. Each macro clock pin (25 fF, as much as 48 register clock pins) is driven
by its own buffer at the pin, fed from a leaf net and balanced to the registers after the tree is
built, so that it keeps the 60 ps clock slew limit and does not clock the macro early. There is no
multicycle or false path inside a clock. The crossings between the three clocks are the only paths
that are not timed, and they are listed under Clocks and resets.

Test
----

The design is full scan. Flip-flops are mapped to scan-replaceable cells, swapped to ``SDFHx*`` by
an OpenDB script after the floorplan, and stitched by location after global placement into 16
chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. A chain never mixes clock domains, so no lockup
latch is needed, and never ends on the first stage of a synchronizer. At least one chain serves
each domain and the rest serve the core domain, balanced in length. ``SDFH`` has only a QN output,
so the chains invert. Only the reset synchronizer flops are not scanned, because the kit has no scan flop
with an asynchronous clear.

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind ``bg_clock_gate``, with SE tied to
``scan_en``. SRAM chip enables are held at 0 while ``scan_en`` is 1. In ``func`` the constraints
hold ``scan_en`` and ``scan_mode`` at 0 by case analysis, in ``shift`` at 1. With ``scan_mode`` at 1
every reset synchronizer output is inactive, so the resets are controlled from the pins.

Verification figures
--------------------

The self-checking testbench runs the cases basic, workload, reset_core, reset_line, reset_ring,
errors, same_alloc, ring_load, wrap, credits, queue_full, table and short_reset in twelve runs.
The run of credits plays queue_full after it, each case from its own reset of all three domains.
In queue_full the queue of each port is filled with eight heads before the framer offers a head
and its continuation with no credit left. Both are dropped at the full queue, and CNT_FULL reads 2
on all four ports. Port 2 is served on time while ports 0, 1 and 3 are overrun, and is overrun
afterwards. Every credit pulse is still counted against the structures outstanding, and a later
head with its continuation is accepted on each port once the credits are back. The workload run
keeps all four ports busy with back-to-back bursts and the allocation link at full rate, gives the
activity for power, and prints two figures.

Every unit of every port word is compared with the bursts of the reference model. After each
PHASE write of value V, the first non-zero word of a port is mapped to a lane position, which must
lie within 24 units of V + 2N, N line cycles after the write was answered (interface description,
section Lead window), and must be even, because bits 63:32 carry the even position (section Port
outputs and burst format). Every later word is checked at its exact position from there, so each
burst start S = A - 2P - 2 is checked exactly against the others. In ``make bench`` on the DR-18 fix
every mapping lay 20 or 22 units behind V + 2N.

The testbench does not check the following:

- pos itself, which is internal. The port output is held to V + 2N within 24 units (interface
  description, section Lead window).
- the absolute arrival position A to better than that bound. A shift common to every burst of a
  port since its last PHASE write (for example an EQREF applied a few units off on every ONU)
  passes while the mapping stays within 24 units, because only positions relative to the first
  burst are exact.
- the payload units of the entries that were queued on a port when a structure was dropped at its
  full queue, with the trailer BIP and the parity of the codewords that hold them. The interface
  description does not guarantee them once the credit rule is broken (section Concurrent
  requests). The position, preamble, delimiter, burst header and XGEM headers of those bursts are
  checked.
- a late head that was fetched ahead behind a continuation and is then dropped by the early test
  while its fetch is in flight. No case reaches it from the ports; the RTL assertion on fetch and
  pop of one slot watches that path in every run.
- the guard on a change of PROFILE_SEL, which acts within the one or two cycles around a switch
  that the interface leaves free.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - figure
     - definition
     - goal
   * - ``alloc_msps``
     - structures accepted per microsecond over a train offered every cycle that ``alloc_ready``
       is high and a credit is held
     - 550 or more (one structure every other cycle at 1.1 GHz)
   * - ``line_gbps``
     - lowest over the ports of the burst data rate on the port outputs across back-to-back bursts
     - 9.95 or more (64 bits at 155.52 MHz is 9.953 Gb/s)

RTL freeze
----------

Release 1.0's RTL is the state of commit 9e80b5f. Release 1.1 adds the late head drop (section
Late heads, design review DR-22 to DR-26) and ten repairs of the function and of the test
structure, each with a bench case or check that fails without it (design review DR-27 to DR-31 and
the commit messages); its queues' passed-bit compare runs in two register stages for the core
clock (section Late heads; slack check of run closing_h). It is laid out from its own RTL. Before release 1.0, the freeze at d5c9e2c (the Alloc-ID row with 3M, 5M and 7M,
which removed the block's worst path) was lifted for three changes: the queue drops a
continuation whose head it dropped (design review finding DR-18), ``bg_queue`` asserts that a
continuation never attaches behind position 7 (the reasoning behind a surviving mutant), and the
access strobe and select are made in register copies (worst setup path of run full_pass_a,
change C-14). A later change to rtl/ needs a reason from a timing or sign-off report, a design
review finding or a failing test, and the reason goes into its commit message and the design
review table.
