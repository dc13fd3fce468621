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

The Makefile builds the hand-off views from the routed database: GDS (nothing above M7), LEF with
the pins and the M7 supply straps, Liberty for the ``func`` mode, the netlist, SPEF, and the SDC of
the ``func`` and ``shift`` modes. Timing in these views that involves the SRAMs rests on their
typical-only models, so it is an estimate. The flow's tools take their thread count from
``FLOW_THREADS`` (4 by default). The scan chains are stitched inside the block, 16 chains
from ``scan_in`` to ``scan_out``, with the chain order given by the netlist.
