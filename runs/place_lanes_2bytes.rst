Placement with 2-byte lanes
===========================

The first synthesis counted 86,461 cells with 4-byte lanes (place_first_pass),
against about 50,000 planned. A synthesis of the same RTL with ``LANE_BYTES`` = 2
counted 80,586, which is nearer the plan, so the top's default became 2 as the
plan allows. The lanes then run at 2 bytes a cycle, 17.6 Gb/s each against the
9.95 Gb/s line. The bench passed 12 of 12 runs at the new default before this run.

This run is ``make place`` on that RTL, with the scan-enable fix of
place_scan_en_case. Cells by unit from the floorplan database
(build/flow/count_units.py, not committed)::

    lane 0   cells  12120 flops   2749 area   1955.5
    lane 1   cells  12155 flops   2749 area   1959.2
    lane 2   cells  12200 flops   2749 area   1960.6
    lane 3   cells  12228 flops   2749 area   1961.0
    shared   cells  31612 flops   7567 area   5124.7
    total    cells  80315 flops  18563 area  12960.8

The lanes still come to 48,703 cells against the planned 27,000 and the shared
logic to 31,612 against 23,000. Flip-flops are 23% of the cells: each queue
holds eight entries of 153 bits, and the perfect-hash table holds 512 entries of
7 bits with a clock gate each.

After detailed placement::

    worst slack max -12.18
    tns max -80.25
    worst slack min -15.91
    Design area 18352 um^2 54% utilization.

The failing endpoints are again ``u_lookup.s3_modulus_three`` and its kin: the
multiples of M are formed from the frame length in the cycle after the
Alloc-ID read (239.8 ps clock to output with the 10% derate). The lanes' RS
parity no longer appears among the worst paths. Global routing at placement
found no overflow (``Total 4568288 973359 21.31% 0 / 0 / 0``). SLVT is 16.9% of
the synthesized cells (scripts/check_vt.py). The straps take 8.9% of the M5
tracks, 9.0% of M6 and 13.1% of M7 (scripts/check_grid.py).

The floorplan check first failed on this database (``acc_addr[0]$_DFF_P_ SE is
not driven from scan_en``): repair_design had buffered ``scan_en`` as a chain of
68 BUFx16f, deeper than the check's trace of 32 levels. The trace now follows 256
levels and the check passes. The chain itself is harmless at the 100 MHz shift
clock but is left for the clock-tree stage to rebuild as a tree.

=============================  ================  ================
figure                         place_first_pass  this run
=============================  ================  ================
lane width (bytes a cycle)     4                 2
cells after synthesis          86,461            80,315
setup WNS, slow corner (ps)    -43.8             -12.2
setup TNS, slow corner (ps)    -222.8            -80.3
hold WNS, fast corner (ps)     -15.8             -15.9
global-route overflow          0                 0
design area (um2)              18,884 (53%)      18,352 (54%)
=============================  ================  ================

Not run at this stage: clock tree, hold repair, scan stitch, routing, DRC.
