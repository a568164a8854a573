=========================================================
r19: both levels rebuilt on a new machine, tile hold ECO
=========================================================

Run r19 rebuilt both levels from an empty build, since the build of r18
was lost with its machine. It started as ``make signoff`` (8 threads) in a
clean clone of main at commit bd6417e. The tile reached SIGNOFF PASS after
a new hold ECO stage (commit 2825d9c). The top ran through global routing,
and its detailed route was still in its ninth iteration when the session
had to land, so the top has no routed database, GDS or sign-off from this
run.

.. image:: images/ipe_tile_route_r19.png

Changes before the run
----------------------

.. list-table::
   :header-rows: 1

   * - Fault in run r18
     - Change (commit bd6417e)
   * - Clock-pin slew 79.9 ps at TT on 137 pins, behind the clock gates that
       drove up to 24 registers themselves as ICGx5
     - After the swap, a direct gate whose registers see more than 55 ps of
       slew at SS on the placed estimate gets its old size back and drives
       the first BUFx12f of its old tree, which then drives all its
       registers (``TOP_DIRECT_GATE_SLEW``).
   * - Flat hold -1.0 ps at FF from scan_in[39] and scan_in[22] into tile
       chains; the top's flow read the tile's max view for min paths too
     - The top's stages read each corner's min view for min paths
       (``read_top_corners``), and sign-off's fast corner reads
       ``ipe_tile_ff_min.lib`` (``tile_fast_view`` in signoff/ipe_top.toml).
       Setup at FF is then read with the earliest clock-to-output.
   * - One router marker after nine iterations called for a route ECO, which
       is a whole new route
     - The top's router gets twelve iterations.

Tile
----

The tile rebuilt from RTL to its views in 33 minutes on 8 threads. Its detailed route
ended with no violation after 21 min 54 s. Its first sign-off failed hold
at FF on two scan data pins, where r17's build of the same flow had
+5.0 ps:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 154 s
           fail hold/func/FF: -0.002118 ns (at least 0), u_spread_file.reverse_entry[0]$_SDFF_PP0_/QN
           to u_spread_file.g_entry[14].g_stored.entry_q[14]$_DFF_P_/SI; 2 of 5796 endpoints miss

The capture clock of ``entry_q[14]`` passes a BUFx12f with 41.9 ps of
delay into a 9 fF net, against about 17 ps for its neighbours, so the
routed clock wire took the margin that repair at global routing had left
(13 ps of extra hold uncertainty and 5 ps of margin). The flow's own
report after extraction gave the same two misses (-2.1 and -1.0 ps).

A new stage, ``hold_eco`` (``flow/scripts/hold_eco.tcl``, between the slew
ECO and the fillers), extracts the routed tile, moves the launching
register of each path that misses hold at FF by less than 1 ps, and then
the path's other cells, to the next slower threshold voltage, and undoes
any swap that costs setup at SS. As with the top's timing ECO, a second
session applies the swaps to the database as the router wrote it. Two
swaps mended both paths:

.. code-block:: text

   u_spread_file.reverse_entry[0]  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R  hold 9.0 ps, setup 9.1 ps
   u_spread_file.g_entry[0].g_stored.entry_q[57]  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R  hold 7.4 ps, setup 9.1 ps
   Round 1: 2 cells swapped, worst hold 1.6 ps at the fast corner

.. list-table:: Tile sign-off (``signoff run signoff/ipe_tile.toml --record``)
   :header-rows: 1

   * - Figure
     - r17
     - r19 before the hold ECO
     - r19
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS, 26 checks
   * - Setup at SS
     - +7.23 ps
     - +9.39 ps
     - +9.39 ps
   * - Hold at FF
     - +5.02 ps
     - -2.12 ps
     - +1.65 ps
   * - Cell area
     - 3,309.95 um\ :sup:`2`
     - 3,309.7 um\ :sup:`2`
     - 3,309.75 um\ :sup:`2`

The tile keeps only 1.6 ps of hold at FF on ``upd_out[10]`` and
``upd_out[66]``, whose registers drive the lane, and the flat runs of
earlier builds read hold inside a tile a few ps worse than the tile alone.
A margin of 2 ps, tried first on a scratch copy, swapped those two
registers as well (hold +3.7 ps), which would have changed the tile's
lane timing under a top that was already being routed. The margin stays
at 1 ps for this run. The flat hold inside the tiles was
not measured on r19, since the top was not routed.

Top
---

The top was synthesised on the routed tile's views. Its tree and
global-route stages took 15 minutes.

.. code-block:: text

   Free registers at 368.2 ps on average
   53 late clock gates on 13 early taps
   37 late clock gates drive their registers directly, 171 through one buffer, 453 buffers removed
   74 early leaves delayed
   4 delay buffers after the clock pin

   After repair at global route
     slow setup WNS   -35.8 ps  TNS    -184.4 ps   hold WNS    25.4 ps  TNS       0.0 ps
     fast setup WNS   109.9 ps  TNS       0.0 ps   hold WNS    10.1 ps  TNS       0.0 ps
     slow tile clock pins 243.3 to 262.2 ps, neighbours within 12.9 ps
     slow top flops 401.4 to 560.1 ps over 10249 flops

Global routing had no overflow. Its clock-slew upsizing found one driver
with a clock pin over 70 ps at SS, against 142 in r18. The setup misses
are the input paths from ``ib_ready`` to ``u_output_stage/ib_data[85]``
and its neighbours (-35.8 ps; r18 -26.1 ps on another input path), which
detailed routing improved by about 45 ps in r18.

.. image:: images/ipe_top_grt_r19.png

The tile's hold ECO ran while the top was in detailed routing. It changed
7 delay tables of the tile's SS view by 0.016 to 0.029 ps in the five that
were read, and the LEF not at all. The synthesis, scan and tree stamps of
the top hash those views, so ``make`` was stopped (the router went on)
and the top's later stages were to be run with ``make -o`` on those three
stamps.

Skew at global route
--------------------

A placed-estimate reading of the global-routed top's registers (a scratch
script, not committed) gave:

.. list-table::
   :header-rows: 1

   * - Arrival at SS
     - Registers
   * - 390 to 429 ps
     - 40 (u_sequencer pair buffer and port words, leaves 120 to 124)
   * - 440 to 469 ps
     - 379
   * - 470 to 499 ps
     - 7,889
   * - 500 to 529 ps
     - 1,696
   * - 530 to 549 ps
     - 224 (the latest behind u_output_stage/g_buffer[0].g_slot[11]'s gate)

The earliest leaves had one BUFx4 and were still 90 ps early. The tree
stage now delays a leaf that is still early by another BUFx4, in up to
four rounds (commit ec1ec0e). A scratch tree stage on r19's chained top
with that change gave top registers from 449.6 to 546.2 ps after repair
(r19's own stage: 396.2 to 546.2 ps), with setup and hold unchanged
(+10.2 and +11.1 ps at SS). Taking the first tree level away from the
late gates with more than 24 registers was tried on the same copy and
moved their registers by about 3 ps, since the gate itself is late, so it
was not kept.

Detailed route
--------------

.. list-table:: Router violations after each iteration (14 threads)
   :header-rows: 1

   * - Run
     - Iterations 0 to 7
     - Later
   * - r18
     - 31,261, 5,410, 4,538, 307, 49, 24, 16, 1
     - 1 after the ninth; 2 h 31 min in all
   * - r19
     - 31,458, 5,576, 4,690, 347, 56, 29, 23, 23
     - 16 at 40% of the ninth after 19 min 40 s of it (23.7 GB), 2 h 50 min
       from the start

The ninth iteration, the first stubborn-tiles pass, takes about an hour
on 23 violations. The session had to land before the router could finish,
so the route, the route and timing ECOs, the final stage, the GDS, the
top's sign-off, the flat runs, the scan flush and the physical checks of
r19 were not made.

Not run or not read
-------------------

- Top: no routed database, GDS, sign-off, flat timing, model comparison or
  scan flush from r19. The top's open items stand as in r18.
- The new min-view reading of the top and the sign-off's fast corner have
  not yet been through a top sign-off.
- The timing ECO's change to read each path before swapping (2825d9c) has
  not run on a top that misses setup.
