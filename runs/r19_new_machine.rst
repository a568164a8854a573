=========================================================
r19: both levels rebuilt on a new machine, tile hold ECO
=========================================================

Run r19 rebuilt both levels from an empty build, since the build of r18
was lost with its machine. It started as ``make signoff`` (8 threads) in a
clean clone of main at commit bd6417e. The tile reached SIGNOFF PASS after
a new hold ECO stage (commit 2825d9c). The top routed with no violation,
and its whole sign-off was recorded, as told below.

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

Routed and extracted, the tile's clock reaches its 2,890 registers 197.0 to
232.9 ps after the clock pin at SS, with a mean of 209.3 ps (r10's sign-off:
209.5 ps) and a spread of 35.9 ps (r10: 27.0 ps).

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
and the top's later stages were run with ``make -o`` on those three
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

Detailed route and ECOs
-----------------------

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
     - 0 after the ninth (52 min); 3 h 16 min in all, at most 25.3 GB

The ninth iteration, the first stubborn-tiles pass, took 52 minutes on 23
violations and removed them all, so the twelve-iteration limit of
bd6417e spared the route ECO its whole new route. The route ECO found no
marker and passed the database on.

The timing ECO read setup -55.3 ps at SS and hold +3.6 ps at FF on the
extracted top, and swapped nothing, since every cell of the failing paths
is SLVT already:

.. code-block:: text

   Startpoint: ib_ready (input port clocked by clk)
   Endpoint: u_output_stage/ib_data[85]$_SDFFE_PP0P_
     48   68.1   19.7   25.4 1143.7 v u_output_stage/place5375/Y (BUFx16f_ASAP7_75t_SL)
      1    7.1   54.0  215.0 1358.6 v u_output_stage/_12630_/Y (OR4x2_ASAP7_75t_SL)
                              -55.3   slack (VIOLATED)

The buffer after ``ib_ready`` drives 48 loads on 68 fF, and the farthest
OR4 sees about 190 ps of that net's wire. Global routing had read -35.8 ps
on the same path. The net has to be split near its far loads (as the
tile's slew ECO does), which needs new cells and a new detailed route.

.. image:: images/ipe_top_route_r19.png

The final stage, the GDS and the pictures followed without a warning.
The top's later stages ran from ``make -o build/ipe_top/stamps/synth -o
build/ipe_top/stamps/scan -o build/ipe_top/stamps/cts``, as described
above.

Sign-off of the top
-------------------

``signoff run signoff/ipe_top.toml -j 8 --record`` ran on the final
database, the first whole recorded run of the top:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 354 s
           fail SS: 6202 of 54010 loaded nets have no or partial parasitics (unrouted or open?): forward_lane\[1000\], ...
   FAIL  electrical   11 of 13 items passed, 355 s
           fail slew/func/SS: 2 pins over; worst u_output_stage/place5777/A 0.3247 ns (at most 0.32), u_output_stage/place5887/A 0.3209 ns
   FAIL  slack        35 of 36 items passed, 358 s
           fail setup/func/SS: -0.055508 ns (at least 0), ib_ready to u_output_stage/ib_data[85]$_SDFFE_PP0P_/D; 20 of 27868 endpoints miss
   PASS  lvs          7 of 7 items passed, 598 s
   OPEN  clocks       14 of 16 items passed, 684 s
           fail slew/func/TT: 62.872 ps (at most 60), north_rst$_DFF_P_/CLK; 1 of 10275 pins over
   PASS  rtl          6 of 6 items passed, 845 s
   PASS  routing      6 of 6 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1704 s
   PASS  drc          3 of 3 items passed, 2228 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ipe_top:record: remove the row
   SIGNOFF FAIL ipe_top (not signed off): 25 passed; failed: slack, electrical, record; open: parasitics, clocks

structure, design, equiv, crossings, bench, coverage, placement, grid,
corners, macros, power, gatesim, ir, constrained, exceptions and sdc pass
too. The run took 37 minutes, most of it in drc (244 of 1,219 windows).
The record check failed only on the pending row ``ipe_top:record``, which
is now removed, and runs/signoff.csv holds the top's 14 figures (setup
-0.0555 ns, hold +0.0036 ns, 167.3 mW). The slack and electrical misses
had no pending row when the run was made and now have one each, so the
same result would read SIGNOFF OPEN; that was not run again. Hold passes at FF with the tile's min view. Clock-pin slew at TT
fell from 79.9 ps on 137 pins to 62.9 ps on one pin, ``north_rst``'s
register, which the tree stage left on a long leaf net. The two slew
misses at SS are on the nets ``header_q[49]`` and ``header_q[19]``, whose
wires detailed routing lengthened past the margin of the repair at global
routing.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - r18
     - r19
   * - Scan flush, tile and top
     - 6 chains, 2,890 flops; 115 chains, 56,515 flops; 0 errors
     - the same, 0 errors
   * - Flat setup at SS, func
     - +32.8 ps
     - -30.8 ps (the ``ib_ready`` paths)
   * - Flat hold at FF, func
     - -1.0 ps (scan_in[39], scan_in[22] to tile chains)
     - -3.1 ps inside every tile (upd_out[10] to entry_q[2]/SI); top to
       tiles +15.4 ps
   * - DR-9 at FF: lane hops, U-turn, chain ends
     - +94.8, +140.5, +39.6 ps
     - +95.4, +139.0, +26.6 ps
   * - Top skew at SS, FF (both levels' registers)
     - 111.0 ps at SS
     - 156.1 ps at SS, 96.1 ps at FF
   * - Neighbour skew at SS
     - 12.9 ps
     - 16.6 ps
   * - Lane skew group at SS
     - 11.1 ps
     - 10.4 ps
   * - ``make check-physical``
     - all pass but the IR sum (no whole-run report)
     - all pass; IR sum VDD 1.019%, VSS 2.144% (top 0.700% and
       1.847%); top SLVT 16.78%
   * - Tile models against flat, beyond 10 ps
     - 244 (SS), 54 (FF), worst +32.65 ps
     - 242 (SS), 52 (FF), worst +31.82 ps at g_tile[7].u_tile/upd_out[99]

The flat runs used ``make -k`` with the same three ``-o`` options. Each
corner's make recipe stops at its first miss, so the shift mode of the
flat timing was not run at either corner in r19. The flat hold miss
inside the tiles is the path that the tile's hold ECO left at +1.6 ps on
its own; flat timing reads it 4.7 ps worse. The stage's margin is now
6 ps, which would have swapped ``upd_out[10]`` and ``upd_out[66]`` too
(+11.3 and +11.1 ps on a scratch copy); that setting has not run in a
whole build.

The top skew grew from 111.0 to 156.1 ps, since the earliest registers
(the u_sequencer leaves above) came 90 ps early. Commit ec1ec0e is the
mend for the next run.

Not run or not read
-------------------

- The flat timing's shift mode at SS and FF (see above).
- The timing ECO's change to read each path before swapping (2825d9c)
  ran on the top and found no cell to swap, so its swap loop has not yet
  changed a cell.
- The tile hold ECO's 6 ps margin and the early-leaf rounds of ec1ec0e
  have not run in a whole build.
