R90 pin-access trial of the Alloc-ID bank
=========================================

The floorplan of the specification (section Floorplan) turns both ``fakeram_256x128`` banks R90
along the north edge, pins facing south, on condition that the pins of one R90 bank route clean.
The trial failed. The detailed router stops in pin access on the first pin of the bank, before any
routing, so no placement with R90 banks can be routed by this flow.

Set-up
------

``make trial-r90`` runs ``flow/trial_r90.tcl`` in OpenROAD 26Q2 with 4 threads. The script reads
the seven-layer technology LEF derived by ``make tech``, the kit's LVT cell LEF and the kit's
``fakeram_256x128`` LEF, and writes a netlist of its own under ``build/trial_r90``. Every signal
pin of the bank has a cell below it:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - bank pins
     - count
     - connected to
   * - ``rd_out[127:0]``
     - 128
     - D of a read flip-flop (``DFFHQNx1_ASAP7_75t_L``)
   * - ``wd_in[127:0]``
     - 128
     - QN of a write flip-flop, fed from the read flip-flop of its bit
   * - ``addr_in[7:0]``, ``we_in``, ``ce_in``
     - 10
     - QN of a control flip-flop
   * - ``clk``
     - 1
     - ``BUFx4_ASAP7_75t_L`` from the ``clk`` port

The core is 120.096 x 59.94 um with a 1.08 um margin. The bank (84.0 x 16.72 um at R90) is placed
on the site and row grid against the north edge, 160 rows up, with a 2 um halo. The taps, the M1
and M2 rails, the M5, M6 and M7 straps and the turned-macro grid (M4 pins joined from the M6 straps
by stacked vias) use the commands and figures of the block's grid script. The 267 cells are placed
at a target density of 0.60 with one site of padding each side, and routed on M2 to M7 with a
global-route adjustment of 0.25.

Where the pins fall on the tracks matters, so the script prints it. Each signal pin is a 24 x 24 nm
M4 square on the macro edge. The bank in the block's current floorplan has its pin centres 24 nm
off the M4 tracks (48 nm pitch) and 42 nm (way 0) or 30 nm (way 1) east of an M5 track. The
default trial reproduces way 0 exactly (``TRIAL_SHIFT`` = 1 site).

Result
------

Global routing completed with no overflow. Detailed routing warned on every bank pin and stopped
in pin access::

    Total           967487         33879            3.50%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 20099 um
    [WARNING DRT-0418] Term bank/rd_out[0] has no pins on routing grid
    [INFO DRT-0165] Start pin access.
    [ERROR DRT-0073] No access point for bank/rd_out[0] (fakeram_256x128).
    trial: detailed route stopped: DRT-0073
    trial: FAIL, run time 16 s

DRT-0418 is given for all 267 signal pins. DRT-0073 is fatal, so the router names only the first
pin. The other 266 pins have the same 24 x 24 nm M4 shape on the same edge, so the same outcome is
expected of each, but the router did not report on them. No detailed-route iteration ran, so there
is no violation count. The power grid connected (PSM-0040 on VDD and VSS), and placement had no
failures.

Attempts
--------

Each attempt is one ``make trial-r90`` with the variables shown. The pin offsets are those of
``rd_out[0]`` from the nearest M4 track below it and the nearest M5 track west of it.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 30

   * - attempt
     - variables
     - M4 / M5 offset (nm)
     - outcome
   * - bank as way 0 of the block
     - (defaults)
     - 24 / 42
     - DRT-0418 on 267 pins, DRT-0073, 16 s
   * - bank as way 1 of the block
     - ``TRIAL_SHIFT=7``
     - 24 / 30
     - DRT-0418 on 267 pins, DRT-0073, 15 s
   * - pins on both track grids
     - ``TRIAL_DROP=4 TRIAL_SHIFT=2``
     - 0 / 0
     - no DRT-0418, DRT-0073, 15 s
   * - halo 5 um (placement and grid)
     - ``TRIAL_HALO=5``
     - 24 / 42
     - DRT-0418 on 267 pins, DRT-0073, 16 s
   * - signal layers M3 to M7
     - ``TRIAL_LAYERS=M3-M7``
     - 24 / 42
     - DRT-0418 on 267 pins, DRT-0073, 12 s
   * - mirrored turn
     - ``TRIAL_ORIENT=MXR90``
     - 24 / 18
     - DRT-0418 on 267 pins, DRT-0073, 13 s
   * - every grid position
     - 8 row steps x 8 site steps
     - all 64
     - DRT-0073 in all 64

The last row was run with ``pin_access`` alone on the bank and the netlist, without taps, grid or
placed cells (a scratch script under ``build/trial_r90/sweep``). Rows move the pins by 30 nm and
sites by 6 nm against the 48 nm pitch of M4 and M5, so the 64 positions are every position that
the site and row grid allows.

Moving the pins onto both track grids removed DRT-0418 but not DRT-0073, and neither the halo nor
the layer range changed the outcome, since both act after pin access. The router takes only
right-way planar access on M4 (the layer is RECTONLY and RIGHTWAYONGRIDONLY), which at R90 would
run east or west along the macro edge through the M4 obstruction. A V4 via on the 24 nm pin is the
only other access, and the router found none valid.

The cause was probed further with three run-time copies of the macro LEF under
``build/trial_r90/diag``. They change the macro and are no fix. Moving every signal pin 24 nm
into the macro, then also cutting the M4 obstruction back to 100 nm from the edge, and finally
moving the pins 100 nm in with the obstructions on M1 to M4 cut back to 200 nm all still gave
DRT-0073 at R90. The exact rule that rejects the via was not found, because the router's pin
access debug output names only the unmet requirement (at least 3 sparse access points).

Upright control
---------------

The same script with the bank upright at the east edge of a 120.096 x 86.94 um core, pins facing
west (``TRIAL_ORIENT=R0``), shows that the set-up itself routes:

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - run
     - variables
     - M4 offset (nm)
     - outcome
   * - R0, pins on the M4 tracks
     - ``TRIAL_ORIENT=R0 TRIAL_DROP=6``
     - 0
     - PASS, 0 violations, every net routed, 43 to 50 s
   * - R0, offset of the block's upright macros
     - ``TRIAL_ORIENT=R0 TRIAL_DROP=2``
     - 24
     - DRT-0255 on 11 nets, 37 s
   * - R0, pins 12 nm below a track
     - ``TRIAL_ORIENT=R0``
     - 36
     - DRT-0255 on 11 nets, 40 s

The passing run::

    [INFO DRT-0078]   Complete 301 pins.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 6230 um.
    Total number of vias = 2313.
    trial: PASS, violations 0, every net routed yes, run time 50 s

The failing upright runs stop with lines such as::

    [ERROR DRT-0255] Maze Route cannot find path of net read_data[0] in worker of routeBox ( 103740 0 ) ( 107730 3990 ).

Upright pin access therefore needs the pin centres on M4 tracks. The kit's macro pins lie at
multiples of 48 nm from the macro origin, and the M4 tracks at 12 nm plus multiples of 48 nm, so
the macro's lower edge must be a multiple of 48 nm. On the 0.27 um rows from the 1.08 um margin
that is a row index of 4 modulo 8. The current floorplan database (``build/flow/2_floorplan.odb``)
has every upright macro off the tracks: the staging and ONU macros by 24 nm and the profile macro
by 18 nm. The upright runs did not test the M5 offset, which was 36 nm in all three.

Not run or not checked
----------------------

- The R90 bank was never detailed-routed, so there is no violation count or open-pin count for it.
- The upright control was run with one bank in a small core, not with both banks in the block's
  floorplan, and not with 18 nm offsets (the profile macro).
- The trial repeats the block's grid commands rather than reading the block's grid script, so a
  later change to that script is not followed here.
- The clock net is routed as a signal net with 267 sinks, with no tree.
