R90 pin-access trial of the Alloc-ID bank
=========================================

The floorplan of the specification (section Floorplan) turns both ``fakeram_256x128`` banks R90
along the north edge, pins facing south, on condition that the pins of one R90 bank route clean.
The trial failed. The detailed router stops in pin access on the first pin of the bank, before any
routing, and it did so at every position that the site and row grid allows. The floorplan
therefore cannot rely on R90 banks.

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

The core is 120.096 x 62.1 um with a 1.08 um margin. The bank (84.0 x 16.72 um at R90) is placed
on the site and row grid against the north edge, 168 rows up, with a 2 um halo. The taps, the M1
and M2 rails, the M5, M6 and M7 straps and the turned-macro grid (M4 supply pins joined from the
M6 straps by stacked vias) use the commands and figures of the block's grid script. The 267 cells
are placed at a target density of 0.60 with one site of padding each side, and routed on M2 to M7
with a global-route adjustment of 0.25.

Each signal pin is a 24 x 24 nm M4 square on the macro edge, so the script prints where the pins
fall against the M4 and M5 tracks (both 48 nm apart). The banks of the block's current floorplan
have their pin centres 24 nm above an M4 track, and 42 nm (way 0) or 30 nm (way 1) east of an M5
track. The default trial has the offsets of way 0.

Result
------

Global routing completed with no overflow. Detailed routing warned on every bank pin and stopped
in pin access::

    Total          1010616         34340            3.40%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 20363 um
    [WARNING DRT-0418] Term bank/rd_out[0] has no pins on routing grid
    [INFO DRT-0165] Start pin access.
    [ERROR DRT-0073] No access point for bank/rd_out[0] (fakeram_256x128).
    trial: detailed route stopped: DRT-0073
    trial: FAIL, run time 17 s

DRT-0418 is given for all 267 signal pins. DRT-0073 is fatal, so the router names only the first
pin. The other 266 pins have the same 24 x 24 nm M4 shape on the same edge, so the same outcome is
expected of each, but the router did not report on them. No detailed-route iteration ran, so there
is no violation count and no count of unconnected pins. The grid connected (PSM-0040 on VDD and
VSS), and placement had no failures.

Attempts
--------

Each attempt is one ``make trial-r90`` with the variables shown. The offsets are those of the
centre of ``rd_out[0]`` above the nearest M4 track and east of the nearest M5 track.

.. list-table::
   :header-rows: 1
   :widths: 30 28 14 28

   * - attempt
     - variables
     - M4 / M5 offset (nm)
     - outcome
   * - bank as way 0 of the block
     - (defaults)
     - 24 / 42
     - DRT-0418 on 267 pins, DRT-0073, 17 s
   * - bank as way 1 of the block
     - ``TRIAL_SHIFT=7``
     - 24 / 30
     - DRT-0418 on 267 pins, DRT-0073, 16 s
   * - pins on both track grids
     - ``TRIAL_DROP=4 TRIAL_SHIFT=2``
     - 0 / 0
     - no DRT-0418, DRT-0073, 13 s
   * - halo 5 um (placement and grid)
     - ``TRIAL_HALO=5``
     - 24 / 42
     - DRT-0418 on 267 pins, DRT-0073, 11 s
   * - signal layers M3 to M7
     - ``TRIAL_LAYERS=M3-M7``
     - 24 / 42
     - DRT-0418 on 267 pins, DRT-0073, 14 s
   * - mirrored turn
     - ``TRIAL_ORIENT=MXR90``
     - 24 / 18
     - DRT-0418 on 267 pins, DRT-0073, 14 s
   * - every grid position
     - ``TRIAL_DROP`` 0 to 7, ``TRIAL_SHIFT`` 0 to 7
     - all 64 pairs
     - DRT-0073 in all 64 runs

A row moves the pins by 30 nm against the M4 tracks and a site by 6 nm against the M5 tracks, so
the 64 runs of the last row hold every pair of offsets that the site and row grid allows.

Placing the pins on both track grids removed DRT-0418 but not DRT-0073. The halo and the layer
range left the outcome unchanged, which is expected because both act after pin access. In the
router's source, planar access on a RECTONLY layer such as M4 is taken only in the preferred
direction, which at R90 runs east or west along the macro edge inside the M4 obstruction. A V4
via on the 24 nm pin is the only other access, and the router found none valid.

The cause was probed further with three run-time copies of the macro LEF under
``build/trial_r90/diag`` (``TRIAL_MACRO_LEF``). They change the macro, so none of them is a fix.
Each still gave DRT-0073 at R90:

- every signal pin moved 24 nm into the macro,
- the same with the M4 obstruction cut back to 100 nm from the pin edge,
- every signal pin moved 100 nm in, with the obstructions on M1 to M4 cut back to 200 nm.

The rule that rejects the via was not found. The router's pin-access debug output names only the
requirement that was unmet (at least 3 sparse access points).

Upright control
---------------

The same script with the bank upright at the east edge of a 120.096 x 86.94 um core, pins facing
west (``TRIAL_ORIENT=R0 TRIAL_SHIFT=0``), shows that the set-up itself routes:

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 34

   * - run
     - added variables
     - M4 offset (nm)
     - outcome
   * - pins on the M4 tracks
     - ``TRIAL_DROP=6``
     - 0
     - PASS, 0 violations, every net routed, 50 s
   * - offset of the block's upright macros
     - ``TRIAL_DROP=2``
     - 24
     - DRT-0255 on 11 nets, 29 s
   * - pins 12 nm below a track
     - (none)
     - 36
     - DRT-0255 on 11 nets, 34 s

The passing run::

    [INFO DRT-0078]   Complete 301 pins.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 6230 um.
    Total number of vias = 2313.
    trial: PASS, violations 0, every net routed yes, run time 50 s

The failing upright runs stop with lines such as::

    [ERROR DRT-0255] Maze Route cannot find path of net read_data[1] in worker of routeBox ( 103740 0 ) ( 107730 3990 ).

Upright pin access therefore needs the pin centres on M4 tracks. The pins of the kit's macros lie
at multiples of 48 nm from the macro origin and the M4 tracks at 12 nm plus multiples of 48 nm,
so the lower edge of an upright macro must lie on a multiple of 48 nm. On the 0.27 um rows from the
1.08 um margin that is a row index of 4 modulo 8. The floorplan database of the flow at the time
of this run (``build/flow/2_floorplan.odb``, core 369.36 x 92.34 um) has every upright macro off
the tracks, the staging and ONU macros by 24 nm and the profile macro by 18 nm.

Not run or not checked
----------------------

- The R90 bank was never detailed-routed, so there is no violation count or open-pin count for it.
- The upright control was run with one bank in a small core, not with the block's floorplan, and
  only with a 36 nm M5 offset. An 18 nm M4 offset (the profile macro) was not run.
- The trial repeats the block's grid commands rather than reading the block's grid script, so a
  later change to that script is not followed here.
- The clock net is routed as a signal net with 267 sinks and no tree.
