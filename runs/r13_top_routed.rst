==============================================
r13: the top's detailed route on wider strips
==============================================

Run r13 rebuilds both levels from main. The tile was rebuilt from 990600a
(the flow of r10, slew ECO included) with ``make ipe_tile-views
ipe_tile-route-report ipe_tile-route-image``, and its whole sign-off gives
the same figures as r10 (SIGNOFF PASS, 27 checks, setup +7.2 ps at SS,
hold +5.0 ps at FF). The top was then built on the new tile views from
synthesis through detailed route with ``make ipe_top-cts``, ``make
ipe_top-grt`` and ``make ipe_top-route`` on 8 threads, at commit f9fe835.
The detailed route was stopped by hand before it wrote its database, so
the top has no final database, GDS or sign-off run from this run.

Floorplan
---------

The first global-route pass of r12 left its vertical overflow in two strips
that were full: the west logic beside the path memories' pins, where cells
took 56 to 63% of the area, and the output stage's 29 um strip east of the
U-turn corridor. The west strip is now 10.8 um wider and the east strip
17.28 um wider, and the die is 520.56 x 224.64 um (was 492.48 x 224.64 um).

The first placement on the new die failed the placement check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (34).
    TAP_TAPCELL_ROW_0_3214
   [ERROR DPL-0033] detailed placement checks failed.

The rows that cross the die (the south and north strips and the channel)
get a tap at x = 474.012 um, the output stage's west edge, which lay inside
the corridor's blockage. The blockage now spans only the tile rows and ends
four sites west of the output stage.

Scan ports and clock trees
--------------------------

The chains stage now moves each of the top's own scan ports along the south
edge to the end of its chain. The longest distance from a port to its
chain's end fell from 568 to 224 um, and the func-mode setup miss of r11 on
``scan_in[105]`` is gone.

The clock stage takes the fix that r11 left open. The builder now lets
each register join the nearer branch (unbalance ratio 1.0), the clock gates
are LVT, late leaves move to a nearer tree net, and late gates are fed in
groups from 59 new BUFx12 taps on an earlier tree net. The test mode net is
buffered with its case analysis lifted, since it reached the gates' SE pins
at 10 ns.

.. code-block:: text

   After repair (tree stage, estimated wires)
     slow setup WNS     9.9 ps  TNS       0.0 ps   hold WNS    19.9 ps  TNS       0.0 ps
     fast setup WNS   181.0 ps  TNS       0.0 ps   hold WNS     6.8 ps  TNS       0.0 ps
     slow tile clock pins 267.7 to 269.0 ps, neighbours within  0.9 ps
     slow top flops 416.2 to 530.3 ps over 10266 flops

Global route
------------

A probe of the first pass on the tree stage's database still counted
19,796 overflowing edges. Of the 33,023 summed in the congestion report,
27,470 sit in 121 gcells with an overflow of 20 to 400, each in a column
under an M7 strap pair where the via stacks from M2 leave no vertical track
for the clock nets (M4 and up). The rest is spread thinly. The full stage
converged in its overflow iterations:

.. code-block:: text

   Total          5923278        968678           16.35%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:48
   After repair at global route
     slow setup WNS  -135.2 ps  TNS    -430.8 ps   hold WNS     8.8 ps  TNS       0.0 ps
     fast setup WNS   107.7 ps  TNS       0.0 ps   hold WNS     3.8 ps  TNS       0.0 ps
     slow tile clock pins 247.9 to 263.6 ps, neighbours within 15.3 ps
     slow top flops 417.0 to 544.4 ps over 10266 flops

All seven setup misses end on the enable pins of ``u_beat_gate``'s copies.
Their enable starts at ``u_path_builder/u_walker.valid`` in the west strip
and crosses the die through eight long-wire buffers, and the early taps
moved the copies' clock pins 20 to 80 ps earlier than the tree had put them.

Detailed route
--------------

The detailed route ran on the global routes above on 8 threads:

.. list-table:: Router iterations
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 25,329
     - 34 min 33 s
   * - 1
     - 3,820
     - 45 min 06 s
   * - 2
     - 2,950
     - 28 min 44 s
   * - 3
     - 300
     - 20 min 11 s
   * - 4
     - 106
     - 7 min 13 s
   * - 5
     - 88
     - 5 min 08 s
   * - 6 to 8 (guides tiles)
     - 50, 40, 40
     - 7 min 22 s
   * - 9 (stubborn tiles)
     - stopped at 40% with 40
     - 13 min, 40.7 GB

The router's report after iteration 5 lists 88 violations. 52 are M3
spacing between a signal wire and VSS, at the M3 landing of the power
grid's stacked vias from the M2 rails to the M7 straps, and 13 are M6
shorts. They lie in the west logic and the output stage (x 20 to 60 um and
440 to 500 um):

.. code-block:: text

   violation type:Metal Spacing
   	srcs: net:net7885 net:VSS
   	bbox = (482.8610, 73.7260) - (482.8680, 73.7270) on Layer M3

With 40 violations left after iteration 8, the first stubborn-tiles
iteration grew from 19 to 40.7 GB of the machine's 48 GB in 13 minutes and
had removed none. The run was stopped there, since the router gives no
database until its last iteration. The route stage now ends after
iteration 8 (``TOP_ROUTE_ITERATIONS``, 9 iterations). The violations left
then are for a scripted ECO on the routed database, which is not written
yet. The stacked grid vias are also the columns whose capacity the global
router counts as lost, so a grid that leaves M3 free between its straps is
the other change to try.

Checks on this run
------------------

* The tile's whole sign-off passed (27 checks) and ``make
  check-physical-tile`` passed every check: 443 of 443 lane pins, outline
  2.026, 57.56% of the core from the scan netlist, 83.54% of the M6 tracks
  free, 9.45% SLVT.
* ``make scan-flush-tile`` shifted a pattern through all 6 chains (2,890
  flops) of the tile's final netlist with no error.
* ``make scan-flush-top`` first stopped on the LVT clock gate, which the
  scan models lacked (fixed in 722f111), and then shifted a pattern through
  all 115 chains (56,532 flops) with no error. It ran on a netlist written
  from the global-route database, not on a final netlist.
* ``make flat-timing-ff`` in func was tried on the same netlist with no top
  SPEF (``FLAT_NO_TOP_SPEF=1``). It ran and reported hold at FF of -34.3 ps
  from ``scan_in[108]`` to the first flop of its chain, which now stands
  beside its port. That run is not sign-off, and the top's own flow timed
  the path with +3.8 ps of hold at global route.
* No sign-off run, GDS, flat timing with SPEF, model comparison or top
  physical check was made on the top.
