Hand-off views
==============

``make views`` writes the block's hand-off views from the final database into build/flow/views
and reads each one back with a tool that takes it (doc/integration.rst, section Hand-off views,
lists the files). This record holds the first run, views_place, which was made on the placed
database because no routed database existed yet. Its timing figures say nothing about the block.
The closing run on 6_final.odb will replace them.

Run views_place
---------------

The target ran with four threads on the placed database of the rebuild at commit f434b42,
last at commit c387560 (``make views``) and b0a7492 (``make views-faults``), whose view writers
and checks give the same files and results. The placed stage writes no SPEF and no GDS, so stand-ins were given on the
command line::

    make views views-faults FLOW_THREADS=4 VIEWS_DB=.../3_place.odb VIEWS_NETLIST=.../3_place.v \
      VIEWS_SPEF=.../3_place_est_slow.spef VIEWS_GDS=.../3_place.gds

The SPEF came from ``estimate_parasitics -placement -spef_file`` on the placed database with the
flow's RC values. Its slow-corner file served both timing corners. The GDS was streamed from the
placed database's DEF by flow/stream_gds.py with the same arguments as ``make gds``. Writing and
reading the eight views took 9 min 53 s, of which the checks took 1 min 48 s.

What was read
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - view
     - read by
     - result in views_place
   * - ``ajaccio_bg.gds``
     - scripts/check_gds_layers.py (KLayout)
     - pass, nothing above M7
   * - ``ajaccio_bg.lef``
     - OpenROAD ``read_lef`` after the technology LEF
     - 373.68 x 95.04 um, 386 signal pins (north 74 and south 258 on M5, west 20 and east 34 on
       M4), each on its planned edge and layer, VDD and VSS as 35 M7 straps each, obstructions
       with the pins covering 100% of M1 to M6 and 97.8% of M7, no obstruction over a pin
   * - ``ajaccio_bg_slow.lib``, ``ajaccio_bg_fast.lib``
     - OpenROAD ``read_liberty``, one corner each, and ``link_design`` of a top with one instance
     - 386 signal pins as in the LEF, VDD and VSS as supply pins, 483 arc sets at each corner
       (286 clock-to-output, 99 setup, 92 hold, 3 and 3 clock tree path), all 386 instance pins
       connected, worst instance setup slack 875.6 ps slow and 904.4 ps fast
   * - ``ajaccio_bg_func.sdc``, ``ajaccio_bg_shift.sdc``
     - OpenSTA ``read_sdc`` on the hand-off netlist
     - 3 clocks each, no warning, no object missing
   * - ``ajaccio_bg.spef``
     - OpenSTA ``read_spef`` on the hand-off netlist
     - 85,407 nets, no loaded driver without parasitics, 1 driver without load (``_29104_/Y``)
   * - ``ajaccio_bg.v``
     - OpenSTA ``read_verilog`` and ``link_design``
     - 89,619 cells, 85,408 nets, 386 ports, ``TAPCELL_ASAP7_75t_L`` linked as a black box

The limit on drivers without parasitics (``VIEWS_UNANNOTATED``) is 0. A driver with no load is
listed but not counted, since it has no wire to extract. The summary of the run is in
build/flow/reports/views.rpt, and each check's log is build/flow/logs/views_*.log.

Corrections in the writers
--------------------------

Four views were wrong as the tools first wrote them, and the writers now correct them:

- ``write_abstract_lef -bloat_occupied_layers`` covers each used layer whole, also over the signal
  pins and the M7 straps. flow/views_lef.py cuts each pin shape out of its layer's cover with the
  layer's spacing for the pin's width all round (57 rectangles on M4, 661 on M5, 106 on M7).
- ``write_timing_model`` writes VDD and VSS as signal inputs. flow/views_model.tcl turns them into
  supply pins with a voltage map from the corner's nominal voltage.
- ``write_sdc`` keeps the load that ``set_load 5 [get_ports *]`` puts on the supply ports, which a
  netlist does not have. flow/views_sdc.tcl leaves those two lines out and stops on any other line
  that names a supply port.
- The timing models are written without the driving cell (it is taken out of a copy of the
  functional SDC under build/flow/views_work), in one session per corner.

The written SDC names the register nearest each clock's mean arrival as the reference pin of the
port budgets, 756 times in each mode, so it reads without the sign-off tool's procedures.

Planted faults
--------------

``make views-faults`` spoils one view at a time in a copy and runs its check, which must fail:

=============================================  ==========================================================
fault                                          how the check refused it
=============================================  ==========================================================
LEF cut in half                                ``LEFPARS-1`` parser error, ``ODB-0292``
fast Liberty cut in half                       ``STA-1866`` unterminated string constant
``alloc_data[64]`` in place of ``[0]`` in SDC  ``Warning 366 ... port 'alloc_data[64]' not found``
SPEF cut in half                               ``read_spef`` syntax error
SPEF cut at the net nearest its middle         35,379 loaded drivers without parasitics
GDS cut in half                                KLayout unexpected end of file
=============================================  ==========================================================

Unchecked and open
------------------

- The timing figures above come from clocks propagated through unbuilt clock nets and from
  placement estimates. The models' arcs, the slack of the instance and the SPEF's values are
  therefore not meaningful for views_place.
- No check compares the models' arcs with a flat timing run of the same database, and the fast
  model is judged faster than the slow one only by the instance's worst setup slack.
- scripts/check_gds_layers.py passed on the unrouted block, because the grid's vias count as
  routed vias. On views_place the GDS check shows only that nothing lies above M7.
- The abstract was read by OpenROAD alone. No chip-level route to its pins was tried.
- The written SDC was not timed against the original constraint files to show equal slack.
- Tap cells have no Liberty, so every consumer links them as black boxes.

Closing run
-----------

``make views`` ran inside ``make signoff`` on the closing run's final database (runs/closing_a.rst).
Its summary (build/flow/reports/views.rpt), in part::

    lef ajaccio_bg 373.68 x 95.04 um, 386 signal pins (north 74 M5, south 258 M5, west 20 M4, east 34 M4), supply straps on M7: VDD 35, VSS 35
    lef obstructions with the pins M1 100.0%, M2 100.0%, M3 100.0%, M4 100.0%, M5 100.0%, M6 100.0%, M7 97.8%
    lib slow 386 signal pins, supply pins VDD, VSS, 483 arc sets (Reg Clk to Q 286, hold 92, max clock tree path 3, min clock tree path 3, setup 99)
    top views_top links one ajaccio_bg with 386 signal pins, 0 unconnected, 386 ports
    instance at slow, worst setup slack 725.0 ps, hold slack 127.0 ps
    instance at fast, worst setup slack 745.8 ps, hold slack 25.1 ps
    sdc func 3 clocks (clk_core, clk_line, clk_ring), 0 warnings
    spef 0 unannotated drivers with loads (at most 0), 10 with none
    func at the slow corner on the SPEF, setup wns -70.6 ps, hold wns 10.0 ps
    sdc shift 3 clocks (clk_core, clk_line, clk_ring), 0 warnings
    shift at the slow corner on the SPEF, setup wns 652.0 ps, hold wns 22.5 ps

Every view passed its check. The func setup figure on the written SDC and SPEF equals sign-off's
(-70.6 ps). The instance slacks of the models count only the block's port budgets.
