Fanout limit at placement
=========================

Two placements of one scan-stitched database (RTL at d5c9e2c, outline fixed), both with the
ports buffered at their pins, the scan_en tree and a slew and load margin of 20% in repair,
differed only in ``set_max_fanout``. 4 threads, slow corner setup and fast corner hold with ideal
clocks, from the stage's own report lines.

=====  ==========  ========  =========  ======================  ==========
limit  setup (ps)  tns (ns)  hold (ps)  repair_design buffers   area (um2)
=====  ==========  ========  =========  ======================  ==========
24     -53.7       -0.646    -11.9      1,258 in 682 nets       18,571
32     -28.6       -0.210    -11.9      758 in 453 nets         18,538
=====  ==========  ========  =========  ======================  ==========

With 24 the worst path (``s0_port[0]`` to ``u_lookup.s1_slot[5]``) carried one fanout buffer and
three rebuffers in a row on a net of the lookup's hash logic. The limit went to 32 at placement
and at global route. The worst path of full_pass_a, the access strobe's 64-load net, is also
covered by the register copies in the RTL (commit 9e80b5f), so no net of that kind is left for
the limit.
