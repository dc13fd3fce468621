Placement with scan_en under case analysis
==========================================

The first placement of the full RTL (1_synth.v of 71,371 cells, 16,571 flip-flops
swapped to SDFH) ran `make place` with the functional constraints as sign-off
reads them, that is with `scan_en` and `scan_mode` held at 0 by case analysis.
Global placement converged, the detailed placer moved no cell by more than a few
microns, and global routing found no overflow. Setup timing, however, was far
outside anything the logic could explain::

    Iter  | ... |    WNS    |   StTNS    |  EnTNS   | Viol | Worst
       0* | ... | -6488.845 | -2085671.0 | -19096.7 |   41 | g_alloc_way\[0\].u_sram.u_macro/ce_in
    final | ... | -6300.606 | -2035245.9 | -14825.2 |   29 | g_alloc_way\[0\].u_sram.u_macro/ce_in
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -6219.51

The worst path ran through an AOI221 that gates the memory enable::

    Fanout   Cap    Slew    Delay   Time
         1   5.05 59930.46  40.55  946.46 v _38238_/Y (AOI221x1_ASAP7_75t_SL)
         1  20.93  2522.47 6059.28 7005.74 v place4272/Y (BUFx6f_ASAP7_75t_SL)

    _38238_/C scan_en slew_max=203433.281250

Diagnosis
---------

After the scan swap, `scan_en` drives the SE pin of every scan flip-flop, about
16,600 loads on one net. Because the net is constant under case analysis, the
repair commands leave it unbuffered, yet the timer still carries its 203 ns
transition into every gate that it feeds, here the SRAM enables of both
allocation banks and the staging memories (`ce & ~scan_en`, `wen_in`). The 41
failing endpoints are all such macro inputs.

Fix
---

The placement stage now removes the case analysis on `scan_en` and `scan_mode`
right after reading the SDC, so that repair buffers them like any other net and
shift paths get repaired later. The sign-off modes keep their case analysis.

Results
-------

===============================  ===================  ==================
figure                           scan_en held at 0    scan_en left free
===============================  ===================  ==================
setup WNS, slow corner (ps)      -6,219.5             see place_first_pass
setup TNS, slow corner (ps)      -14,475              see place_first_pass
hold WNS, fast corner (ps)       -15.9                see place_first_pass
global-route overflow            0                    see place_first_pass
design area (um2, with macros)   16,851 (52%)         see place_first_pass
===============================  ===================  ==================

Clocks are ideal at this stage, and the hold figure (staging memory `wdata_in`)
is left to repair after clock-tree synthesis. DRC was not run at placement. The
global routing that gave the overflow figure took 10 min 52 s with four threads.
