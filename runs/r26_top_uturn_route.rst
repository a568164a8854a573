=======================================================================
r26: U-turn buffers, plain register clock nets and straight H-tree legs
=======================================================================

Run r26 takes r25's build from the tree database onward and adds three
steps at the end of the top's global route stage (commit cf07851; the run
was made at the same flow files on a branch): a buffer beside each tile
pin of the 443 U-turn nets, no non-default rule on the clock nets that
reach register pins, and straight M7 guides for the eight leaves of the
tiles' H-tree. It ran as ``make ipe_top-gds ipe_top-route-image`` with
14 route threads on a copy of r25's build given one date, so that make
redid the global route stage and everything after it.

A first try put the U-turn buffers in at the placement stage, with the
corridor narrowed in the floorplan. Its placement and tree changed, the
tree stage left the top's registers at 444.1 to 578.6 ps (r25 446.0 to
543.0 ps), and the global route stage's setup repair then spent over 45
minutes in the router's incremental overflow loop (``getOverflow2Dmaze``
under ``updateDirtyRoutes``, seen in a stack sample) without finishing its
first pass. It was stopped, and the buffers moved behind the repair, where
they change nothing that repair sees.

Global route
------------

The stage's repair gave r25's figures to the tenth of a picosecond, since
its input is r25's tree database. The new steps then reported:

.. code-block:: text

   U-turn corridor now starts at x = 463.536 um
   443 U-turn nets buffered at both tiles
   max displacement            0.6 u
   208 register clock nets without the tree's non-default rule
   16 tile clock legs guided straight

The incremental route after the buffers had no overflow, and timing at
global route was unchanged (setup +10.0 ps at SS, hold +10.0 ps at FF).

Detailed route
--------------

.. list-table:: Detailed route, 14 threads
   :header-rows: 1

   * - Iteration
     - r25 violations, wall time
     - r26 violations, wall time
   * - 0
     - 31,820, 28 min 20 s
     - 18,436, 13 min 52 s
   * - 1
     - 5,575, 34 min 43 s
     - 2,189, 20 min 0 s
   * - 2
     - 4,467, 25 min 0 s
     - 1,450, 9 min 0 s
   * - 3
     - 366, 21 min 7 s
     - 34, 4 min 53 s
   * - 4 to 6
     - 49, 27, 27 in 18 min 44 s
     - 5, 5, 0 in 1 min 34 s
   * - 7 to 9
     - 3, 1, 0 in 69 min 10 s
     - (done)
   * - Whole stage
     - 3 h 17 min 11 s, 29.8 GB peak
     - 49 min 24 s, 22.1 GB peak

The first iteration's M2 metal spacing markers fell from 3,025 to 429 and
its end-of-line keep-out markers from 6,378 to 5,403; the clock nets that
had carried double spacing to register pins were where the router spent
its last iterations in r25. The route ECO and timing ECO found nothing to
mend.

The H-tree's leaves after detailed routing:

.. list-table:: Leaf nets of the tiles' H-tree
   :header-rows: 1

   * - Net
     - r25 length (M6 part)
     - r26 length (M6 part)
   * - ``tile_clock_branch2_1_out`` (tiles 0 and 15)
     - 260.8 um (36.1 um)
     - 212.6 um (1.3 um)
   * - ``tile_clock_branch2_2_out``
     - 259.2 um (42.0 um)
     - 212.7 um (1.4 um)
   * - ``tile_clock_branch2_3_out``
     - 260.1 um (44.9 um)
     - 212.0 um (0.6 um)
   * - ``tile_clock_branch2_4_out``
     - 239.3 um (27.2 um)
     - 212.2 um (0.9 um)
   * - ``tile_clock_branch2_5_out``
     - 245.8 um (33.6 um)
     - 212.0 um (0.6 um)
   * - ``tile_clock_branch2_6_out``
     - 212.5 um (1.3 um)
     - 211.9 um (0.7 um)
   * - ``tile_clock_branch2_7_out``
     - 234.1 um (19.2 um)
     - 212.8 um (1.4 um)
   * - ``tile_clock_branch2_8_out`` (tiles 7 and 8)
     - 212.7 um (1.3 um)
     - 212.2 um (0.9 um)

The global router had put every leaf's M7 column 4 to 30 um beside its
tile pins although M7 over the array is about 5% used; its choice was not
traced further, since the stage now writes those guides itself.

What failed
-----------

The clock ECO found 28 clock pins over 57 ps at TT (4 in r25) and left 7
over sign-off's 60 ps after swapping 6 drivers to SLVT, up to 63.62 ps at
``u_output_stage/g_buffer[0].g_slot[2].entry[58]``. All of them hang on
clock nets that lost the double spacing, whose coupling it had kept down.

The extraction wrote the stub nets of the U-turn buffers under the same
names as the buffers (``uturn_launch_48``), so that the SPEF reader took
each node ``uturn_launch_48:9`` for a pin of the instance (STA-1652), and
flat timing stopped on 1,772 drivers without full parasitics at SS and FF:

.. code-block:: text

   ERROR 1772 drivers have no or partial parasitics, so a SPEF is incomplete or does not match its netlist
   FLAT TIMING FAIL

The model comparison, the shift runs, the scan flush and the top's
sign-off were therefore stopped or not started, and r26 gives no figure
for the U-turn against flat timing. Commit 8c41305 names the stubs apart
from their buffers and gives each BUFx12f that loses the non-default rule
the BUFx16f of its threshold voltage; run r28 builds the top from r25's
tree database with both.

The routed top is in ``runs/images/ipe_top_route_r26.png``.
