Upright floorplan with the banks on the tracks
==============================================

The R90 trial (trial_r90) showed that no turned ``fakeram_256x128`` bank can be reached by the
detailed router, and that an upright bank routes clean once its M4 pin centres lie on M4 tracks.
The core sized for 52% is already 92.88 um tall with this run's netlist, so both 84.0 um banks
stand upright without changing the utilization target. The utilization miss foreseen by the
specification (section Floorplan) for upright banks does not occur, because the synthesized cells
are far larger than the plan's estimate, and no further attempt was needed.

Layout
------

The two banks bound the lookup channel. Bank 0 (way 0) is mirrored (MY) so that its pins face
east, and bank 1 stands R0 with its pins facing west. Both are against the north edge, where their
address, enable and clock pins (the top 6 um of the macro) meet the parser and hash logic under
the allocation pins. Their read data pins fill the lower half of each bank, and the tag bits
(``rd_out[127:113]``) end about 46 um above the south edge.

The ONU memory (R0, pins west) and the profile memory (MY, pins east) stand back to back on the
south edge at the centre of the channel. The ONU address pins sit 39 to 41 um up, level with the
banks' tag pins, so the tag compare and way select lie between bank 0 and the ONU memory. A 4 um
slot between the two memories is left free of cells, and ``clk_line`` and ``rst_line_n`` enter
through it. Above 45 um the channel is open from bank to bank. Each staging memory stands R0 on
the south edge in its lane's column, pins facing west towards its port's pins.

Macro positions from ``build/flow_fp/logs/2_2_macros.log`` (core 371.52 x 92.88 um from
(1.08, 1.08)):

.. list-table::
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

The columns, as shares of the core width, are the ring node and configuration (0 to 4%), lane 0
(4 to 16.4%), lane 1 (16.4 to 28.7%), bank 0, the lookup channel between the pin edges (33.8 to
66.2%, 120.4 um), bank 1, lane 2 (71.3 to 85.7%) and lane 3 (85.7 to 100%). The channel was sized
for the shared logic. Its 5,125 um2 of cells (place_lanes_2bytes) fill about 57% of the channel
after the keep-outs and the two memories are taken out. The lanes then fill their columns to about
43 to 50%.

Every macro keeps its 2 um keep-out. A bank has 138 inputs, and five hold buffers on each
(``HB1xp67``, 0.058 um2) take 40 um2 along the 44 um of its input pins, a strip under 2 um wide at
the placement density beyond the keep-out. A staging memory's 142 inputs need about 41 um2 along
18 um of pins, and the 13 um between the port pins and the memory hold it. Only M5 to M7 cross a
macro, and the banks leave M6 as the one horizontal layer across them. About 1,190 M6 tracks cross
each bank once the straps are taken out.

Pins on the tracks
------------------

Every signal pin of the four macro types is a 24 x 24 nm M4 square on one vertical edge, with its
centre 12 nm plus a multiple of 48 nm above the macro's lower edge and 12 nm in from the pin edge.
The M4 tracks lie at 12 nm plus multiples of 48 nm, and the M5 tracks likewise in x.
``flow/place_macros.py`` therefore moves each macro from its planned corner by the smallest step
that puts the first pin's centre on an M4 track in y and on an M5 track in x, keeping the macro in
the core. Macros are no longer held to the site and row grid. Their keep-outs cover the rows that
they cut.

``scripts/check_floorplan.py`` now requires every signal pin shape of every macro to lie on a
track of its own layer, and prints each macro's offset from the M5 tracks. It also requires the
banks to be R0 or MY against the north edge with every pin on the edge facing the channel, the
channel centred within 2 um, and the ONU and profile memories upright, on the south edge and inside
the channel.

Trials
------

``make trial-floorplan`` runs ``flow/trial_r90.tcl`` once for each macro named by a pattern in
``FLOORPLAN_TRIALS``. Each run takes the macro's master, orientation, position, and the block's
die and core from the floorplan database, writes a netlist with a flip-flop on every signal pin
and one clock buffer, and then builds taps, grid, placement and routing as the R90 trial does.
``TRIAL_MOVE`` moves the macro by a given number of nm for offset tests. The runs below used a
copy of this run's floorplan (``build/trial_floorplan/run2``), 4 threads each.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 14 34

   * - macro
     - orient
     - M4 / M5 offset (nm)
     - violations by iteration
     - outcome
   * - bank 0
     - MY
     - 0 / 0
     - 18, 0
     - PASS, 6,532 um, 106 s
   * - bank 1
     - R0
     - 0 / 0
     - 101, 0
     - PASS, 6,516 um, 97 s
   * - ONU
     - R0
     - 0 / 0
     - 16, 0
     - PASS, 1,926 um, 99 s
   * - profile
     - MY
     - 0 / 0
     - 21, 0
     - PASS, 1,379 um, 97 s
   * - staging, lane 0
     - R0
     - 0 / 0
     - 108, 1, 0
     - PASS, 2,201 um, 112 s

Each pass ends with every net routed and no DRT-0418. The M5 offset was tested on the first
floorplan of this work (same macro layout on the previous netlist, core 369.36 x 92.34 um), where
the same five macros also passed at 0 / 0:

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - run
     - variables
     - M4 / M5 offset (nm)
     - outcome
   * - bank 1, moved east
     - ``TRIAL_MOVE="24 0"``
     - 0 / 24
     - PASS, violations 35, 1, 0, 120 s
   * - bank 0, moved west
     - ``TRIAL_MOVE="-24 0"``
     - 0 / 24
     - PASS, violations 13, 0, 122 s
   * - bank 1, moved north
     - ``TRIAL_MOVE="0 24"``
     - 24 / 0
     - DRT-0418 on 267 pins, DRT-0255 on 12 nets, 110 s

The M5 offset therefore does not decide pin access, while the M4 offset does, in the block's own
outline as in the trial's small core::

    [ERROR DRT-0255] Maze Route cannot find path of net wd_in_net[33] in worker of routeBox ( 243390 55860 ) ( 247380 59850 ).
    trial: FAIL, run time 110 s

The check holds the M4 rule only. The placement still puts the pins on M5 tracks, which costs
nothing. The trial script now writes its netlist from the macro's own pins, so the control
flip-flops of the bank are fed from other read flip-flops than in trial_r90. The R90 default and
the upright control were run again with it and gave the recorded outcomes (DRT-0073 at 24 / 42 nm,
and PASS with 0 violations in 37 s at ``TRIAL_ORIENT=R0 TRIAL_DROP=6``).

Floorplan check
---------------

``make FLOW_BUILD=build/flow_fp check-floorplan`` on this run passed, with the scan, grid and
SLVT checks that it also runs::

    utilization 52.4% (cells, taps and macros over the core; target 52 +- 2)
    core 371.52 x 92.88 um, aspect 4.00:1
    g_alloc_way\[0\].u_sram.u_macro MY: 267 of 267 signal pins on their tracks, M5 offset 0 nm
    u_sram_profile.u_macro MY: 138 of 138 signal pins on their tracks, M5 offset 0 nm
    check_floorplan: pass

The check was seen to fail on three bad inputs. The R90 floorplan (``build/flow/2_floorplan.odb``)
gave 28 faults, among them ``is R90, not R0 or MY`` and ``rd_out[0] is 24 nm off the M4 tracks``
for each bank. A copy of this floorplan with the lane 2 staging memory moved up 24 nm gave
``u_slice2/u_fifo/u_sram/u_macro/rdata_out[0] is 24 nm off the M4 tracks`` and nothing else. A copy
with bank 1 turned MY in place gave ``rd_out[0] does not face the lookup channel`` and nothing
else. The copies were made by a scratch script under ``build/flow_fp/bad``.

The grid joins every macro's M4 supply pins from the M5 straps with one upright macro grid, and
the turned grid is gone. The pins of every macro received V4 vias (327 to 330 per net on a bank,
18 to 38 on a staging memory), ``check_power_grid`` found every shape connected on VDD and VSS, and
the PDN-0110 warnings of the earlier floorplan no longer appear.

Placement
---------

``make FLOW_BUILD=build/flow_fp place`` ran on the netlist of the RTL that carries 3M, 5M and 7M
in the Alloc-ID row (81,548 cells), 4 threads::

    worst slack max -4.10
    tns max -6.44
    worst slack min -11.91
    Design area 18566 um^2 54% utilization.
    Total          4624381       1065180           23.03%             0 /  0 /  0

The worst setup paths are a lane 2 event counter in the configuration block (-4.10 ps) and the
hash path from ``s0_port`` to ``u_lookup.s1_slot`` (-2.30 ps). None of them starts or ends at a
macro. The worst hold paths end at the staging memories' write pins (-11.91 ps, ideal clocks,
before hold repair).

For a comparison of floorplans alone, the first placement of this work used the previous netlist
(80,315 cells), which was also placed with the R90 floorplan and the same placement scripts in
``build/flow_scan``:

=============================  ================  ================  ================
figure                         R90               upright           upright
cells after synthesis          80,315            80,315            81,548
=============================  ================  ================  ================
setup WNS, slow corner (ps)    -17.12            -9.77             -4.10
setup TNS, slow corner (ps)    -83.66            -54.45            -6.44
hold WNS, fast corner (ps)     -12.12            -12.02            -11.91
global-route overflow          0                 0                 0
M6 usage at global route       19.47%            24.41%            21.71%
design area (um2)              18,369 (54%)      18,399 (54%)      18,566 (54%)
=============================  ================  ================  ================

On the same netlist the upright floorplan gained 7.4 ps of WNS and 29 ps of TNS. The higher M6
usage is the traffic that now crosses the banks.

Not run or not checked
----------------------

- No stage after placement was run on this floorplan, so the banks' pins were routed only in the
  trials, each macro alone with its own flip-flops, not among the block's cells.
- The trials route the macro clock as a signal net and do not test the south edge slot.
- The M6 crossing of the banks was judged from global-route usage only.
- The first global placement of this work ended with exit status 1 and no error in its log, after
  writing its database. It was run again and completed. The cause is not known.
- The figures of the R90 column come from a run that is not recorded in runs/, read from its log.
