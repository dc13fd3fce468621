Back end on the R90 floorplan
=============================

This run took the placed database of the 2-byte lanes (3_place.odb, setup WNS
-12.2 ps with ideal clocks) through `make gds` with FLOW_BUILD set to a build
folder of its own: the clock tree of the second kind in
cts_macro_and_port_clocks, timing repair, global routing with repair, and
detailed routing. Detailed routing stopped in pin access, so fill, the final
database, the GDS and the sign-off run were not reached.

Stages
------

Setup is at the slow corner and hold at the fast one. Every figure is from the
stage's own `stage` line in its log.

==========================  =========  =========  =========  ========  =========  ========
stage                       setup WNS  setup TNS  hold WNS   overflow  area um2   run time
==========================  =========  =========  =========  ========  =========  ========
placement (ideal clocks)    -12.2 ps   -0.080 ns  -15.9 ps   0         18,352     not timed
tree built, before repair   -123 ps    -4.751 ns  -76 ps     not run   19,288     3 min 55 s
after repair (4_cts)        -121 ps    -2.033 ns  -8 ps      not run   19,704     10 min 14 s
global route                -167 ps    -25.072 ns -47 ps     0         19,704     2 min 31 s
after repair at global      -140 ps    -3.114 ns  +6 ps      see below 19,815     16 min 42 s
detailed route              stopped    stopped    stopped    stopped   not run    40 s
==========================  =========  =========  =========  ========  =========  ========

Repair after the tree inserted 5,387 hold buffers, and 1,282 more at global
route. Global routing found no overflow on any layer::

    M2              725571        334428           46.09%             0 /  0 /  0
    M5              821361         59638            7.26%             0 /  0 /  0
    M6              608616        130963           21.52%             0 /  0 /  0
    M7              571908          2769            0.48%             0 /  0 /  0
    Total          4568278       1096516           24.00%             0 /  0 /  0

The incremental global route after repair printed no congestion table, so
its overflow is not recorded. check_antennas found no violation, since the
kit's technology has no antenna rules.

Detailed routing
----------------

The router warned on every macro pin and stopped in pin access on the first
pin of each Alloc-ID bank::

    [WARNING DRT-0418] Term u_slice2/u_fifo/u_sram/u_macro/rdata_out[41] has no pins on routing grid
    [ERROR DRT-0073] No access point for g_alloc_way\[0\].u_sram.u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for g_alloc_way\[1\].u_sram.u_macro/rd_out[0] (fakeram_256x128).

This is the outcome of the R90 pin-access trial (trial_r90), which the
floorplan had to pass before it could turn the banks. The back end cannot
route this floorplan, and no change in the back-end scripts is made for it.

Setup paths
-----------

The worst paths after repair at global route all start at the Alloc-ID banks
and end in `u_lookup.s3_modulus_*`, as at placement. The bank's clock arrives
late at global route, where the placement estimate had it 10 ps after the
register mean::

     15   51.87   60.33   46.84  474.82 ^ clkbuf_3_6_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
      1   25.84   43.25  111.21  586.03 ^ macro_clkbuf_1/Y (BUFx12_ASAP7_75t_L)
                  34.95    6.63  592.66 ^ g_alloc_way[1].u_sram.u_macro/clk (fakeram_256x128)
                               -140.26   slack (VIOLATED)

The macro buffer takes 111 ps with 26 fF at global-route parasitics, so the
balance that the tree stage makes on placement parasitics does not hold. The
tree stage should balance the macro buffers on global-route parasitics, or a
larger buffer should drive the pin.

Not run
-------

Detailed-route DRC, fill, the final database, extraction, the GDS and the
sign-off run. The final stage and the GDS stream were tried on the unrouted
4_cts.odb of the first tree instead (filler placement, global_connect, DEF,
stream, layer check): 459,190 fill cells, both supplies connected, and the
stream and scripts/check_gds_layers.py passed with the grid's vias alone.
