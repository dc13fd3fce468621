First placement pass
====================

This run took the full RTL through `make place`: synthesis at the slow corner
(86,461 cells, 18,551 flip-flops, 18.5% SLVT), a core of 378.00 x 94.50 um sized
for 52% with every flip-flop counted as its scan twin, the eight macros and the
ports placed by the floorplan scripts, 18,539 flip-flops swapped to SDFH, the
grid on M1 to M7, taps, timing-driven global placement with repair, and detailed
placement. The test controls were left free in the flow (see
place_scan_en_case). Clocks are ideal.

Cells by unit after synthesis, from the instance names of the floorplan
database:

==========  ======  ==========  ==========
unit        cells   flip-flops  area (um2)
==========  ======  ==========  ==========
lane 0      13,295  2,747       1,924
lane 1      13,330  2,747       1,928
lane 2      13,217  2,747       1,915
lane 3      13,296  2,747       1,924
shared      33,323  7,563       4,773
total       86,461  18,551      12,463
==========  ======  ==========  ==========

The lanes come to 53,138 cells against the planned 27,000, and the shared logic
to 33,323 against 23,000. Both are estimates of the plan, and the total stays
inside the limit of 100,000 cells.

Timing repair after global placement left 12 failing endpoints::

       0* | ... |  -196.411 |    -5790.9 |    -5826.6 |     45 | u_lookup.s3_modulus_three\[11\]$_DFF_P_/D
    final | ... |   -39.104 |      -15.2 |     -152.7 |     12 | u_lookup.s3_modulus_five\[11\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

After detailed placement::

    worst slack max -43.83
    tns max -222.76
    worst slack min -15.84
    Design area 18884 um^2 53% utilization.

Every failing setup path starts at an Alloc-ID bank (239.8 ps clock to output
with the 10% derate) and ends in `u_lookup.s3_modulus_*`, so the grant
arithmetic that follows the read in the same cycle is the limit, not the wire
across the strip. The hold figure is the staging memories' `wdata_in` against
the lane's write register, which hold repair after the clock tree will fix.

Global routing of the placed database found no overflow::

    M2              769014        337961           43.95%             0 /  0 /  0
    M5              865156         28984            3.35%             0 /  0 /  0
    M6              637670        106274           16.67%             0 /  0 /  0
    M7              600126          1301            0.22%             0 /  0 /  0
    Total          4816807       1027388           21.33%             0 /  0 /  0

The placer's own estimate stayed above its target (`Minimum observed routing
congestion: 1.0299`) while the router had room on every layer, so routability
is not the limit at this stage. The straps take 8.9% of the M5 tracks, 8.7% of
M6 and 13.0% of M7 (scripts/check_grid.py on 2_floorplan.odb).

=============================  ===================  ==================
figure                         place_scan_en_case   this run
=============================  ===================  ==================
cells after synthesis          71,371               86,461
setup WNS, slow corner (ps)    -6,219.5             -43.8
setup TNS, slow corner (ps)    -14,475              -222.8
hold WNS, fast corner (ps)     -15.9                -15.8
global-route overflow          0                    0
design area (um2)              16,851 (52%)         18,884 (53%)
SLVT share after placement     11.7%                15.7%
=============================  ===================  ==================

The two runs read different RTL, which changed between them, so only the
scan_en fix is compared. Not run at this stage: clock-tree synthesis, hold
repair, scan stitching, routing, DRC. The early sign-off check on 3_place.odb
passed lock, placement (taps), constrained, sdc and exceptions (SIGNOFF
PARTIAL), with the scan inputs not yet driven.
