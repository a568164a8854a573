====================================================
r25: the engine rebuilt on the lane-group tile
====================================================

Run r25 builds both levels at commit a912c07, the first build with the
tile's lane-group ECO (646130d), the clock ECO's skew pass (9b42f98) and
the empty recipes of a912c07. It ran as ``make ipe_top-gds
ipe_top-route-image TOP_ROUTE_THREADS=14`` in a clone of main, on a copy
of r23's build whose files were all given one date, so that make went by
the stages' content stamps. The first part of this record was written
while the top's detailed route ran. The route, the stages after it, the
top's recorded sign-off and the project's checks finished later and are
recorded under "Completion" below, at commit 2711187 (a912c07's flow
files and the die-area goals of the locked limits).

Tile
----

The hold ECO, fill, final and GDS stages and the four views were redone.
The tile's final database, DEF and netlist are byte for byte those of r24
(only the GDS differs, in its header), so r24's figures hold: lane skew
group 8.6 ps at SS and 6.4 ps at FF, five leaf buffers moved, 19 cells
to RVT by the hold repair, setup +9.1 ps and hold +6.1 ps in the stage's
own timing. A single ``make ipe_tile-views`` redid the Liberty views at
SS, TT and FF (one corner per session), the parasitics, the netlist and
the GDS in one run, which a912c07's empty recipes allow.

``signoff run signoff/ipe_tile.toml -j 2 --record`` (39 min, beside the
top's route) gave:

.. code-block:: text

   figures: ... cell_area_um2=3309.7 wire_length_um=1.2979e+05 power_mw=7.9963 period_ns=1 setup_slack_ns=0.009383 hold_slack_ns=0.006076 timed_endpoints=12484
   SIGNOFF PASS ipe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Against r20's recorded figures, setup moved from +9.392 to +9.383 ps and
power from 7.993 to 7.996 mW; hold is +6.076 ps as before.

Top to global route
-------------------

The top's synthesis and scan stages ran again, since both take the tile's
views; the netlist differed only in its source paths, and the scan
database came out byte for byte r23's, so the floorplan to chains stages
were not redone. The tree stage's tree database (top_6_trees.odb) is
r22's byte for byte; its repair and global route read the new tile views
and gave r22's figures to the tenth of a picosecond:

.. code-block:: text

   After repair (tree stage)
     slow tile clock pins 267.8 to 269.1 ps, neighbours within  1.0 ps
     slow top flops 446.0 to 543.0 ps over 10249 flops
     slow tile flops at about 492.3 to 493.7 ps (view insertion 224.6 ps), spread over both levels  97.0 ps
   Repair pass 1: worst setup slack -37.4 ps
   Repair pass 2: worst setup slack 10.0 ps
     slow setup WNS    10.0 ps  TNS       0.0 ps   hold WNS    21.0 ps  TNS       0.0 ps
     fast setup WNS   153.1 ps  TNS       0.0 ps   hold WNS    10.0 ps  TNS       0.0 ps
     slow tile clock pins 248.0 to 265.0 ps, neighbours within 13.3 ps
     slow top flops 454.1 to 562.1 ps over 10249 flops

Global routing had no overflow. The global-route database differs from
r22's, so the detailed route started again at 17:35.

Detailed route
--------------

Violations after each iteration (14 threads), at 20:05, 2 h 30 min in:
31,820, 5,575, 4,467, 366, 49, 27, 27, the same as r22's first seven
iterations. The route was still running when this record landed; r22's
route needed three more iterations (3, 1, 0) and 3 h 26 min in all. The
route ECO, timing ECO, clock ECO, final and GDS stages, the top's
sign-off, the flat runs, the model comparison, the scan flush and the
physical checks of r25 were not run in this session. ``make ipe_top-gds``
in the same clone and build resumes it from the last stage whose database
was written.

Completion
----------

The detailed route ended at 20:52 with no violation after ten iterations,
the counts of r22. Its database came out byte for byte r23's, so the
content stamps kept r23's route ECO, timing ECO and final databases; the
clock ECO ran again and wrote the same database, and the GDS and the
picture were redone. The top of r25 is therefore r23's top, on a tile
whose database is r24's.

.. list-table:: Detailed route, 14 threads
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
   * - 0
     - 31,820
     - 28 min 20 s
   * - 1 to 3
     - 5,575, 4,467, 366
     - 34 min 43 s, 25 min 0 s, 21 min 7 s
   * - 4 to 6
     - 49, 27, 27
     - 8 min 14 s, 5 min 59 s, 4 min 31 s
   * - 7 (stubborn tiles)
     - 3
     - 63 min 10 s, 29.8 GB peak
   * - 8 and 9
     - 1, 0
     - 41 s, 5 min 19 s

Every marker of the DRC report after iteration 5 lies on a clock net
that carries the tree builder's non-default rule (double spacing) to the
clock pins of 15 to 24 registers: 25 M2 spacing markers and one cut
spacing marker on ``clknet_0_u_output_stage/g_buffer[0].g_slot[7].entry_clock_copy1``
and its neighbours in the output stage, one at a sweep register of the
path builder. The tree stage lets a late clock gate drive its registers
directly on its tree's root net, which keeps the rule; 208 nets of r25's
tree did so. The seventh iteration, a third of the route's time, went to
those markers.

``signoff run signoff/ipe_top.toml -j 8 --record`` (about 50 minutes):

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 381 s
           fail SS: 6202 of 53934 loaded nets have no or partial parasitics (unrouted or open?): forward_lane\[1000\], ...
   figures: bench_recompute_cycles=40 synth_cells=44543 die_area_um2=1.1694e+05 core_area_um2=1.1666e+05 cell_area_um2=7682.3 wire_length_um=5.5801e+05 power_mw=167.43 period_ns=1 setup_slack_ns=0.021124 hold_slack_ns=0.006355 timed_endpoints=56177 exceptions=25 excepted_endpoints=339 max_delays_ns=1
   SIGNOFF OPEN ipe_top (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults, record

The parasitics row was tried again with signoff 1.6d and gives the same
result. The die-area goal of the locked limits (at most 118,000 um2)
passes at 116,939 um2.

``make -k flat-timing``, ``make -k model-vs-flat``, ``make
scan-flush-top``, ``make scan-flush-tile`` and ``make check-physical``
ran on the finished build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func and shift at SS and FF
     - FLAT TIMING PASS in all four runs. SS func: setup +18.2 ps, top
       root to flop 510.5 ps, skew 90.8 ps, chain neighbours 13.5 ps, lane
       group 8.6 ps. FF func: hold +2.4 ps, lane hops +92.1 ps, U-turn
       +138.7 ps, chain ends +33.5 ps, skew 64.6 ps, lane group 6.4 ps.
       Shift: setup +829.8 ps at SS, hold +6.4 ps at FF.
   * - Tile clock pins (flat timing of commit 8112759's script, func)
     - latest 255.4 ps at SS against 595 - 225.5 - 30 = 339.5 ps, and
       190.5 ps at FF against 595 - 139.7 - 30 = 425.3 ps
   * - Model against flat
     - MODEL VS FLAT FAIL: 50 of 27,778 checks beyond 10 ps at SS and 46
       at FF, worst +31.44 ps setup at SS at ``g_tile[7].u_tile/upd_out[26]``
       and -21.54 ps hold at FF at ``upd_out[99]``, all at the U-turn
   * - Scan flush
     - tile 6 chains and 2,890 flops, top 115 chains and 56,515 flops, 0
       errors
   * - Physical checks
     - pass: 443 of 443 lane pin pairs, 6,202 hops, channel 7.56 um, M6
       83.35% free, SLVT 9.46% (tile) and 16.87% (top), IR sums VDD
       1.019% and VSS 2.144%

Model against flat at the U-turn
--------------------------------

The worst setup pin at SS, ``upd_out[26]`` of tile 7 into tile 8, timed
both ways with ``report_checks -through`` on the same top netlist and
parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Flat
     - Model
   * - Tile 7 clock pin to its output
     - 350.4 ps to the output buffer ``output820`` (BUFx4), 38.21 fF
     - 361.10 ps to the pin, 38.21 fF, 91.3 ps edge
   * - U-turn net
     - 105.98 ps from ``output820/Y`` to tile 8's first cell
       ``hold6770`` (BUFx2), 321.5 ps edge there
     - 76.36 ps pin to pin, 240.5 ps edge at ``upd_in[26]``
   * - Arrival at tile 8
     - 703.04 ps at ``hold6770/A``
     - 684.12 ps at the pin
   * - Tile 8 input to register, setup
     - 288.53 ps to D (``hold6770`` alone 89.61 ps at a 321.5 ps edge),
       setup 18.82 ps, so required 1055.16 ps at ``hold6770/A``
     - setup table 118.74 ps at a 240.5 ps input edge, required 1067.68 ps
       at the pin
   * - Slack
     - 352.12 ps
     - 383.56 ps

The 31.4 ps lie at the two ends of one long net. The model arrives
18.9 ps early, because flat timing drives the tile's internal wire, the
U-turn and tile 8's internal wire as one RC tree from ``output820``,
while the model stops at the pin with a lumped load. It is 12.5 ps late
on the capture side, because tile 8's table was measured with an ideal
240 ps ramp at the pin, while flat timing degrades the edge to 321.5 ps
before the first hold buffer, whose delay grows with it. Neither the
load range (38.2 fF lies inside the views' 2.9 to 184 fF index) nor
extrapolation of the input-transition axis (up to 800 ps) is the cause.
The same split shows at FF, where the model reads hold early. Every
other lane pin drives a wireless abutted hop or a short wire, with a
sharp edge, and agrees within 10 ps.

The U-turn nets are 443 nets of about 110 um each between tiles 7 and 8,
the only lane nets with wire. The fix that follows (run r26) buffers
each of them at both tiles in the top's placement stage, so that every
tile pin drives or receives a short stub with a sharp edge, and the long
wire lies between two top cells, which both timings compute alike.

