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
west half; its cause is read in r23 (runs/r23_clock_skew.rst).

Sign-off and the other runs, next session
-----------------------------------------

At the session's time limit, the top's sign-off had passed its first ten
checks and the flat runs at FF, in shift mode, the model comparison and the
scan flush had not ended. All were stopped. The next session ran them again
on the same build, in a clone of main at 3cd56a5, whose flow files are
those of 16f25a8.

``signoff run signoff/ipe_top.toml -j 8 --record`` (47 min, beside the flat
runs) gave:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 316 s
           fail SS: 6202 of 53934 loaded nets have no or partial parasitics (unrouted or open?): forward_lane\[1000\], ... [open: tool: ...]
   PASS  electrical   13 of 13 items passed, 316 s
   PASS  slack        36 of 36 items passed, 322 s
   PASS  clocks       16 of 16 items passed, 772 s
   PASS  lvs          7 of 7 items passed, 816 s
   PASS  ir           2 of 2 items passed, 984 s
   PASS  routing      6 of 6 items passed, 1476 s
   PASS  mutants      2 of 2 items passed, 1841 s
   PASS  drc          3 of 3 items passed, 2820 s
   figures: ... cell_area_um2=7682.3 wire_length_um=5.5801e+05 power_mw=167.36 period_ns=1 setup_slack_ns=0.020677 hold_slack_ns=0.006355 timed_endpoints=56177
   SIGNOFF OPEN ipe_top (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +20.7 ps at SS (scan_in[56] to g_tile[9]'s scan_in[2]) and hold
+6.4 ps at FF (word_valid[61] to word_valid[21]'s scan input). The worst
clock-pin slew at TT is 57.168 ps, on the pin that the clock ECO had
moved. The one open item is the 'tool:' parasitics row, with the same
6,202 abutted lane nets.

Flat timing (``make -k flat-timing model-vs-flat``, 3 threads each):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup, func (clk)
     - +18.6 ps
     - +163.0 ps
   * - Hold, func (clk)
     - +15.5 ps
     - +2.4 ps (inside tile 13, a scan path)
   * - Hold, shift (clk)
     - +25.1 ps
     - +6.4 ps
   * - Lane hops, U-turn, chain ends (DR-9)
     - setup +340.3, +198.1, +247.3 ps
     - hold +87.8, +138.7, +36.9 ps
   * - Top root to any flop
     - 525.2 ps
     - 334.2 ps
   * - Skew across the top (at most 100 ps)
     - 106.4 ps (miss)
     - 68.7 ps
   * - Chain neighbours (within 20 ps)
     - 19.3 ps
     - 16.2 ps
   * - Lane skew group (within 10 ps)
     - 10.4 ps (miss)
     - 7.5 ps

The model comparison found 50 of 27,778 tile port checks beyond 10 ps at
SS and 46 at FF, worst +31.44 ps setup and -24.26 ps hold at
g_tile[7].u_tile/upd_out[26], all at the U-turn pins of tiles 7 and 8.
``make scan-flush-top`` shifted 1,903 cycles through 115 chains of 56,515
flops with 0 errors, and ``make check-physical`` passed every check: 443 of
443 lane pin pairs, outline 2.026, 57.56%, 83.35% of M6 tracks free, 6,202
of 6,202 hops abutting, channel 7.560 um, SLVT 9.45% in the tile and 16.83%
at the top, and IR sums of 1.019% (VDD) and 2.144% (VSS).
