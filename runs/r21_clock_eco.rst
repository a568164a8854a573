====================================================
r21: clock ECO on r20's routed top
====================================================

Run r21 took r20's routed top on with one new stage, the clock ECO of
commit 2fe29a7 (``flow/scripts/top_clock_eco.tcl``), and made the final
database, the GDS and the whole recorded sign-off of the top again. It ran
as ``make ipe_top-gds TOP_ROUTE_THREADS=6`` in r20's clone (07dd063 with
d23a512) with 2fe29a7 added, so the tree, global route, detailed route and
route ECO stages were not redone. The timing ECO ran again on the same
routed database, read the same slack and passed it on unchanged.

Change before the run
---------------------

.. list-table::
   :header-rows: 1

   * - Fault in run r20
     - Change
   * - Clock-pin slew 60.176 ps at TT against 60 ps on
       ``u_output_stage/g_buffer[1].g_slot[11].entry[116]``'s register,
       behind its gate's tree
     - The clock ECO stage after the timing ECO: extraction at TT, and the
       driver of each register or SRAM clock pin over 57 ps swapped to
       SLVT, which keeps the outline, the pins and every wire (2fe29a7).

Clock ECO
---------

The stage's own extraction read the pin at 60.18 ps, as sign-off had
(60.176 ps). Its driver, a BUFx12f leaf buffer under the slot's clock
gate, went from LVT to SLVT; the four other pins over the 57 ps target
hang on the same buffer:

.. code-block:: text

   5 clock pins over 57.0 ps at TT before the ECO
     u_output_stage/g_buffer[1].g_slot[11].entry[116]$_DFF_P_/CLK   60.18 ps ->  59.02 ps: clkbuf_0_u_output_stage\/g_buffer\[1\].g_slot\[11\].entry_clock_copy3 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   1 drivers swapped to SLVT; 4 clock pins over 57.0 ps at TT after the ECO
     still over: u_output_stage/g_buffer[1].g_slot[11].entry[116]$_DFF_P_/CLK   59.02 ps
     still over: u_output_stage/g_buffer[1].g_slot[11].entry[78]$_DFF_P_/CLK    58.83 ps
     still over: u_output_stage/g_buffer[1].g_slot[11].entry[98]$_DFF_P_/CLK    58.26 ps
     still over: u_output_stage/g_buffer[1].g_slot[11].entry[90]$_DFF_P_/CLK    57.64 ps
   Routed top after the clock ECO
   worst slack max 6.6
   worst slack min 2.3

The swap took only 1.2 ps off the edge, since the leaf's wire sets most
of it; the pins stay over the stage's 57 ps target and under sign-off's
60 ps. The layout is r20's with one cell's threshold voltage changed, so
the picture is r20's:

.. image:: images/ipe_top_route_r20.png

Sign-off of the top
-------------------

``signoff/pending`` lost its ``ipe_top:clocks`` row before the run.
``signoff run signoff/ipe_top.toml -j 6 --record`` then gave:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 501 s
           fail SS: 6202 of 53978 loaded nets have no or partial parasitics (unrouted or open?): forward_lane\[1000\], ... [open: tool: ...]
   PASS  electrical   13 of 13 items passed, 502 s
   PASS  slack        36 of 36 items passed, 508 s
   PASS  lvs          7 of 7 items passed, 781 s
   PASS  clocks       16 of 16 items passed, 958 s
           slew/func/TT: 59.018 ps (at most 60), u_output_stage/g_buffer[1].g_slot[11].entry[116]$_DFF_P_/CLK; 0 of 10275 pins over
   PASS  routing      6 of 6 items passed, 1709 s
   PASS  mutants      2 of 2 items passed, 3369 s
   PASS  drc          3 of 3 items passed, 4506 s
   figures: ... cell_area_um2=7683.8 wire_length_um=5.5819e+05 power_mw=167.32 period_ns=1 setup_slack_ns=0.006499 hold_slack_ns=0.002279 timed_endpoints=56177
   SIGNOFF OPEN ipe_top (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults, record

The one item left open is parasitics, the 'tool:' row for the 6,202
abutted lane nets, tried again in this run with the same result. The run
took 75 minutes on 6 threads beside the detailed route of the next run.

Not run again
-------------

Flat timing, the model comparison, the scan flush and ``make
check-physical`` were not run on this database. The swap changed one
buffer's threshold voltage and no connection, so the scan flush and the
physical checks would see r20's netlist and layout; the flat figures of
r20 are the latest.

Cause of r20's neighbour skew
-----------------------------

Read on r20's routed top with sign-off's SS parasitics
(``build/ipe_top/signoff_full/parasitics/SS.spef``) and its DEF:

.. code-block:: text

   net                       routed wire (um)
   tile_clock_trunk_out      M4 115.5, M6 84.9
   tile_clock_branch0_1_out  M4 100.2 (west)
   tile_clock_branch0_2_out  M4 100.2 (east)

   pin                       arrival (ps)  slew (ps)
   tile_clock_branch0_1/A    114.2         126.0   (west)
   tile_clock_branch0_2/A     90.7          68.3   (east)
   tile_clock_branch1_1/A    169.9          47.0
   tile_clock_branch1_3/A    138.2          41.3
   g_tile[3].u_tile/clk      276.7
   g_tile[4].u_tile/clk      236.5

The global router put the H-tree's trunk on M4 to the west and on M6 to
the east, and M4 has 1.7 times M6's resistance. The west half of the tree
then came 23.5 ps late at its first branch, with an edge twice as slow,
and about 40 ps late at the tiles. Tiles 3 and 4, and 11 and 12, are
chain neighbours across that split. Commit 16f25a8 keeps the clock trunks
on M4 and M5; run r22 is the rebuild with it.
