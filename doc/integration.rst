ajaccio_bg integration notes
============================

``ajaccio_bg`` is a hard block with a 4:1 outline, built on ASAP7 with a seven-layer stack. It uses
every layer from M1 to M7 inside its outline, so no chip wiring may cross it, and its GDS holds no
shape above M7. The size follows from the synthesized cell area (specification, section Floorplan)
and is given by the LEF of each hand-off. In run floorplan_r0 the core is 371.52 x 92.88 um inside
a margin of 1.08 um, an outline of 373.68 x 95.04 um.

Abutment and pins
-----------------

The long edges face the framer (north) and the four upstream PCS ports (south), and the register
ring enters and leaves on the west edge. Signal pins sit on routing tracks, four tracks apart.
Every port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load, as for an abutting
neighbour.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - edge
     - layer
     - pins
   * - north
     - M5
     - ``alloc_valid``, ``alloc_ready``, ``alloc_port[1:0]``, ``alloc_data[63:0]``,
       ``alloc_credit[3:0]``, ``clk_core``, ``rst_core_n``, within about 7 um of the centre
   * - south
     - M5
     - ``port0_data[63:0]`` to ``port3_data[63:0]`` west to east, bit 0 westmost, each in a group
       of 12.1 um, ``clk_line`` and ``rst_line_n`` at the centre
   * - west
     - M4
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``,
       ``clk_ring``, ``rst_ring_n``
   * - east
     - M4
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``

In run floorplan_r0 bit 0 of the four port buses lies at x = 17.964, 64.044, 267.996 and
321.516 um from the outline's lower left corner, and ``clk_core`` and ``clk_line`` at x = 186.876 um.

Inside the outline the two Alloc-ID banks stand upright against the north edge, either side of the
allocation pins with about 120 um between them. The ONU and profile memories stand on the south
edge at the centre, either side of ``clk_line`` and ``rst_line_n``, and each staging memory stands
on the south edge east of its port's pins. Their coordinates are in the specification (section
Floorplan).

Clocks and resets
-----------------

The three clocks are mutually asynchronous: ``clk_core`` at 1.1 GHz, shared with the framer,
``clk_line`` at 155.52 MHz, shared with the PCS ports, and ``clk_ring`` at 100 MHz. In scan shift
all three run at 100 MHz. The block's constraints assume that the neighbours use these shares of
each period.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - interface
     - neighbour's share
   * - ``alloc_*`` inputs
     - 380 ps from the framer's clock edge to the pin
   * - ``alloc_ready``, ``alloc_credit``
     - 400 ps from the pin to the framer's capture
   * - ``port*_data``
     - 2.9 ns of the 6.43 ns line period for the PCS
   * - ``ring_*``
     - 5.0 ns of the 10 ns ring period, in and out

The resets are active low and asynchronous, one per domain, and any of them may be pulsed alone
for any width. The framer must restart its credit counters when ``rst_core_n`` is asserted, since
the block forgets every structure it holds. After a core reset software reloads DISP, SALT, EQREF
and PROFILE_SEL of every port. After a core or a line reset it writes PHASE of every port, since
until then the ports carry zero words and structures for them are dropped (CNT_PHASE).

``clk_core`` may be stopped without a reset. The ports then fall to zero words once their staging
FIFOs are empty, and the lane positions stand still while the line runs on, so software writes
PHASE of every port after the clock runs again (interface description, section Core clock stop).

Framer rules
------------

The framer holds 8 credits per port after the core reset, spends one per structure offered for a
port, never offers for a port without a credit, and gets one back for each pulse of
``alloc_credit[p]``. It offers a burst's structures back to back, head first, and places each head
inside the lead window (interface description, sections Allocation link and Lead window). With
these rules kept the queues never fill and no port stalls another.

Register ring
-------------

The block is one node of the chip's register ring with ``NODE_ID`` = 8'h5A, a parameter of the top
module. It forwards every byte with one ring cycle of delay, also while its core or line domain is
in reset or ``clk_core`` is stopped, and only stops forwarding while ``rst_ring_n`` is asserted.
Frames to the node are answered busy (8'h02) and not executed while the node's link to the core is
in reset or still busy with the previous request, so software repeats them. The chip must give the
node an id that no other node on the ring uses.

Software that loads an Alloc-ID row writes 3M, 5M and 7M of the row's frame length L in bits
48:35, 34:20 and 19:5, with M = ceil(L/4) + 2, besides the context fields (interface description,
section Memory layouts). The block does not check them, and a row with wrong multiples gives wrong
bursts for its Alloc-ID.

Power
-----

The supply pins are the vertical VDD and VSS straps on M7. The chip grid connects to them on M7,
because the stack has no M8. The block holds its static drop to 3% per rail (21 mV at 0.70 V)
measured from its M7 pins, so the chip grid must stay within its own share of the chip's budget at
the pins. The block grid uses at most 25% of the M7 tracks and 15% of the M5 and M6 tracks.

Hand-off views
--------------

``make views`` writes the hand-off views of the final database into build/flow/views and reads
each one back with a tool that takes it. The summary of what was read is in
build/flow/reports/views.rpt.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``ajaccio_bg.gds``
     - the final GDS with nothing above M7; the SRAM cells are empty, since their views ship no
       layout
   * - ``ajaccio_bg.v``
     - the final netlist as the final stage writes it, without supply ports
   * - ``ajaccio_bg.spef``
     - parasitics extracted from the final database with the kit's rule file, which has one
       corner, so the file serves both timing corners
   * - ``ajaccio_bg.lef``
     - the abstract: outline, signal pins on their edge and layer, ``VDD`` and ``VSS`` as the M7
       straps, and every layer from M1 to M7 obstructed but for a gap of the layer's spacing
       around each pin shape
   * - ``ajaccio_bg_slow.lib``, ``ajaccio_bg_fast.lib``
     - timing model of the ``func`` mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with
       ``VDD`` and ``VSS`` as supply pins
   * - ``ajaccio_bg_func.sdc``, ``ajaccio_bg_shift.sdc``
     - each mode's constraints as read on the final database, with the reference register of
       every port budget named, so they read without the sign-off tool

The timing models are written from the ``func`` constraints without their driving cell, because
the model generator would add the clock port's driver to every arc. The chip's own driver takes
its place. Each corner is written in a session of its own, since with both corners loaded the
fast model takes the slow clock-to-output and hides the hold margin. Timing in these views that
involves the SRAMs rests on their typical-only models, so it is an estimate. The flow's tools take
their thread count from ``FLOW_THREADS``. The scan chains are stitched inside the block, 16 chains
from ``scan_in`` to ``scan_out``, with the chain order given by the netlist.
