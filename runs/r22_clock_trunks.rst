====================================================
r22: top rebuilt with clock trunks on M4 and M5
====================================================

Run r22 rebuilt the top from its tree stage to its GDS on a copy of r20's
build, in a clone of main at commit 16f25a8. It was the first whole build
with the tree stage of a342056 (early leaves that also feed a late clock
gate are split), the clock trunks on M4 and M5 (16f25a8) and the clock
ECO stage (2fe29a7). It ran as ``make ipe_top-grt`` and then ``make
ipe_top-gds ipe_top-route-image`` (8 threads, the router 14). The tile's
views were written again, because the clone's scripts were newer than
them. The top's stamps found the same content, so the top's synthesis to
chains stages were not redone.

Tree and global route
---------------------

.. code-block:: text

   After repair (tree stage)
     slow setup WNS    10.2 ps  TNS       0.0 ps   hold WNS    11.6 ps  TNS       0.0 ps
     slow tile clock pins 267.8 to 269.1 ps, neighbours within  1.0 ps
     slow top flops 446.0 to 543.0 ps over 10249 flops
   Repair pass 1: worst setup slack -37.4 ps
   Repair pass 2: worst setup slack 10.0 ps
     slow setup WNS    10.0 ps  TNS       0.0 ps   hold WNS    21.0 ps  TNS       0.0 ps
     fast setup WNS   153.1 ps  TNS       0.0 ps   hold WNS    10.0 ps  TNS       0.0 ps
     slow tile clock pins 248.0 to 265.0 ps, neighbours within 13.3 ps
     slow top flops 454.1 to 562.1 ps over 10249 flops

Global routing had no overflow. Its guides put the H-tree's trunk on M4
on both sides (187.5 um of M4 guides), every branch level on M4, and the
leaf nets to the tiles on M7 (about 210 um each) with 5 to 51 um of M6.

Detailed route and ECOs
-----------------------

Violations after each iteration (14 threads): 31,820, 5,575, 4,467, 366,
49, 27, 27, 3, 1, 0. The route took 3 h 26 min, at most 29.8 GB. The route
ECO found no marker, and the timing ECO read setup +20.8 ps at SS and hold
+6.4 ps at FF on the extracted top and passed it on unchanged. The clock
ECO swapped one leaf buffer to SLVT:

.. code-block:: text

   4 clock pins over 57.0 ps at TT before the ECO
     u_output_stage/g_buffer[0].g_slot[2].entry[58]$_DFF_P_/CLK   58.31 ps ->  57.17 ps: clkbuf_0_u_output_stage\/g_buffer\[0\].g_slot\[2\].entry_clock_copy4 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   1 drivers swapped to SLVT; 1 clock pins over 57.0 ps at TT after the ECO
   Routed top after the clock ECO
   worst slack max 20.8
   worst slack min 6.4

The final stage, the GDS and the picture followed without a warning.

.. image:: images/ipe_top_route_r22.png

Flat timing at SS, func mode
----------------------------

``make -k flat-timing model-vs-flat scan-flush-top`` began beside the
top's sign-off. Only the SS run in func mode had ended when both were
stopped (see below):

.. code-block:: text

   FIGURE flat_setup_ss_func_clk 18.6
   FIGURE flat_hold_ss_func_clk 15.5
   FIGURE flat_setup_ss_lane_hops 340.3
   FIGURE flat_setup_ss_uturn 198.1
   FIGURE flat_setup_ss_chain_ends 247.3
   FIGURE flat_clock_latency_ss 525.2
   FIGURE flat_clock_skew_ss 106.4
   MISS skew across the top is 106.4 ps at SS, over 100 ps
   FIGURE flat_clock_neighbours_ss 19.3
   FIGURE flat_lane_group_spread_ss 10.4
   MISS lane skew group spread is 10.4 ps at SS, over 10 ps
     clock pin tile  3  262.7 ps, tile  4  243.4 ps, apart  19.3 ps
     clock pin tile  7  232.4 ps, tile  8  232.6 ps, apart   0.1 ps
     clock pin tile 11  234.7 ps, tile 12  254.0 ps, apart  19.3 ps

.. list-table:: Flat timing at SS, func mode
   :header-rows: 1

   * - Figure
     - r20
     - r22
   * - Setup, whole engine
     - +5.9 ps
     - +18.6 ps
   * - Top root to any flop
     - 530.4 ps
     - 525.2 ps
   * - Skew across the top (at most 100 ps)
     - 129.7 ps
     - 106.4 ps
   * - Chain neighbours' clock pins (within 20 ps)
     - 38.5 ps
     - 19.3 ps
   * - Tiles' clock pins (plan: at most 245 ps)
     - 214.2 to 266.4 ps
     - 232.4 to 267.3 ps
   * - Lane skew group (within 10 ps)
     - 10.4 ps
     - 10.4 ps

The neighbour skew now passes at SS, by 0.7 ps. The east half of the
H-tree (tiles 4 to 11) still reaches its tiles 10 to 35 ps before the
west half; with the trunk on M4 on both sides, the cause of what is left
was not read.

Not run
-------

The session's time limit came 5 h 48 min in, while the top's recorded
``signoff run signoff/ipe_top.toml -j 10 --record`` had passed its first
ten checks (lock to grid) and the flat runs at FF, in shift mode, the
model comparison and the scan flush had not ended. Both were stopped, so
r22 has no sign-off result, no FF or shift flat figures, no model
comparison, no scan flush and no physical checks. The sign-off standing
in the README is r21's, on r20's routed top.
