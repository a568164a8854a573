===========================================================
r20: tile hold margin, top port budgets and repair passes
===========================================================

Run r20 took r19's build on and rebuilt what the changes below touch: the
tile from its hold ECO to its views, and the top from its tree stage to its
GDS. It ran as ``make ipe_tile-views``, then ``make ipe_top-gds`` (8
threads, the router 14), in a clone of main at commit 07dd063. The top's
synthesis and scan stages reran on the new tile views and wrote the same
databases, so its floorplan, placement and chains stages were not redone.

Changes before the run
----------------------

.. list-table::
   :header-rows: 1

   * - Fault in run r19
     - Change
   * - Flat hold -3.1 ps at FF inside every tile (``upd_out[10]`` to
       ``entry_q[2]/SI``), a path that the tile's hold ECO had left at
       +1.6 ps on its own
     - The hold ECO's margin is 6 ps (322451a).
   * - Setup -55.5 ps at SS on the ``ib_ready`` paths. The global route
       stage's repair ended at +14.3 ps, and the stage's own report read
       -35.8 ps
     - The tree and global route stages read the SDC again once the tree
       and its parasitics stand (53ab058), and the global route stage
       repeats its repair while setup misses, up to three passes
       (07dd063).
   * - Slew 324.7 ps against 320 at SS on two long nets after detailed
       routing
     - Slew repair at global route to 70% of the limit, not 80% (53ab058).
   * - Clock-pin slew 62.9 ps at TT on ``north_rst``'s register, which the
       tree builder left on the net of 24 leaf buffers, 73 um from their
       BUFx24
     - A register on a trunk net of clock buffers moves to a leaf nearby,
       as a lone register did before (53ab058).
   * - Flat timing left out shift mode after a miss in func
     - Each mode at each corner is a target of its own, and ``make
       signoff`` runs flat timing with ``-k`` (07dd063).

Tile
----

The hold ECO at 6 ps swapped 19 registers from LVT to RVT in two rounds,
with no swap undone for setup:

.. code-block:: text

   Hold margin 6.0 ps; setup kept at or above 5.0 ps
     upd_out\[10\]$_SDFF_PP0_  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R for u_spread_file.g_entry[14].g_stored.entry_q[2]$_DFF_P_/SI: hold 11.3 ps, setup 9.1 ps
     upd_out\[66\]$_SDFF_PP0_  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R for u_spread_file.g_entry[14].g_stored.entry_q[51]$_DFF_P_/SI: hold 11.1 ps, setup 9.1 ps
   Round 1: 17 cells swapped, worst hold 5.5 ps at the fast corner
   Round 2: 2 cells swapped, worst hold 6.1 ps at the fast corner
   Routed tile after the hold ECO
     slow setup WNS     9.1 ps  TNS       0.0 ps   hold WNS    19.0 ps  TNS       0.0 ps
     fast setup WNS   159.4 ps  TNS       0.0 ps   hold WNS     6.1 ps  TNS       0.0 ps

``signoff run signoff/ipe_tile.toml -j 4 --record`` then gave SIGNOFF
PASS with 26 checks, setup +9.392 ps at SS and hold +6.076 ps at FF
(r19: +1.645 ps), 7.993 mW. The swaps change no shape, so the tile's
layout picture is r19's:

.. image:: images/ipe_tile_route_r19.png

Top tree and global route
-------------------------

The tree stage's early-leaf rounds (ec1ec0e) ran in a whole build for the
first time: 94 BUFx4 ahead of early leaves in four rounds. After repair
the top's registers spread from 449.6 to 546.2 ps at SS (r19: 401.4 to
560.1 at global route).

The first global route stage of this run ended at -32.8 ps at SS, from
``u_path_builder/u_walker.valid`` to the beat clock gates across the die,
after its setup repair had ended at +12.7 ps. A scratch session on its
database read the same path at -24.2 ps with the scan enable held or free
and with the SDC read again, so the reference register was not the cause:
the hold buffers and the incremental route that follows them took the
slack. The router was stopped ten minutes in, and the stage now repeats
setup repair, the launch retap, sizing, hold repair and the incremental
route while setup still misses:

.. code-block:: text

   Repair pass 1: worst setup slack -32.8 ps
     u_path_builder/u_walker.valid$_SDFF_PP0_: from clknet_leaf_415_clk to leaf_delay84_out, 2.1 um from its driver, slack -18.1 ps
   Repair pass 2: worst setup slack -13.4 ps
   Repair pass 3: worst setup slack -13.4 ps
   After repair at global route
     slow setup WNS   -13.4 ps  TNS     -13.4 ps   hold WNS    20.4 ps  TNS       0.0 ps
     fast setup WNS   151.9 ps  TNS       0.0 ps   hold WNS    10.1 ps  TNS       0.0 ps
     slow tile clock pins 233.0 to 262.9 ps, neighbours within 14.6 ps
     slow top flops 444.4 to 559.7 ps over 10249 flops

The one path left is ``scan_in[48]`` into ``g_tile[8].u_tile/scan_in[0]``
(-13.4 ps). Its port lies on the die's south edge at x = 446 um and the
tile's pin on the north row's outer edge (y = 217 um); its last buffer
stands in the east strip at (474, 54) um and drives 190 um of wire, with
266 ps of slew at the pin, which repair did not split. The ``ib_ready``
paths read +20.3 ps (r19: -35.8 ps). Global routing
had no overflow, ``north_rst``'s register moved to a leaf 30.5 um from its
driver, and no clock driver had a pin over 70 ps at SS (r19: one).

.. image:: images/ipe_top_grt_r20.png

Detailed route and ECOs
-----------------------

.. list-table:: Router violations after each iteration (14 threads)
   :header-rows: 1

   * - Run
     - Iterations 0 to 6
     - Later
   * - r19
     - 31,458, 5,576, 4,690, 347, 56, 29, 23
     - 23 after the eighth, 0 after the ninth (52 min); 3 h 16 min in all
   * - r20
     - 32,391, 5,442, 4,998, 490, 64, 35, 35
     - 0 after the seventh, the first stubborn-tiles iteration (21 M2 and
       9 M3 spacings and 5 M3 shorts before it); 3 h 19 min in all, at
       most 28.1 GB

The route ECO found no marker. The timing ECO read the extracted top and
passed it on unchanged:

.. code-block:: text

   Routed top before the ECO
   worst slack max 6.6
   worst slack min 2.3
   tns max 0.0
   nothing to mend: setup is met, so the routed database passes on unchanged

The final stage, the GDS and the pictures followed without a warning.

.. image:: images/ipe_top_route_r20.png

Sign-off of the top
-------------------

A first ``signoff run signoff/ipe_top.toml -j 8 --record`` was stopped
after 12 minutes, once slack and electrical had passed and failed only on
their pending rows (nothing failed under ``ipe_top:slack`` and
``ipe_top:electrical``). Those rows were removed, the ``ipe_top:clocks``
row was restated with its new figure, and the whole run was made again on
the same database:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 371 s
   PASS  slack        36 of 36 items passed, 372 s
   OPEN  parasitics   0 of 3 items passed
           fail SS: 6202 of 53978 loaded nets have no or partial parasitics (unrouted or open?): forward_lane\[1000\], ... [open: tool: ...]
   OPEN  clocks       14 of 16 items passed, 725 s
           fail slew/func/TT: 60.176 ps (at most 60), u_output_stage/g_buffer[1].g_slot[11].entry[116]$_DFF_P_/CLK; 1 of 10275 pins over
   PASS  routing      6 of 6 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 1669 s
   PASS  drc          3 of 3 items passed, 2312 s
   figures: ... cell_area_um2=7683.8 wire_length_um=5.5819e+05 power_mw=167.32 period_ns=1 setup_slack_ns=0.006164 hold_slack_ns=0.002279 timed_endpoints=56177
   SIGNOFF OPEN ipe_top (not signed off): 27 passed; open: parasitics, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup passes at SS (+6.2 ps; r19 -55.5 ps) and hold at FF (+2.3 ps), and
no pin misses the slew limit. The two open items have pending rows:
parasitics is the 'tool:' row for the 6,202 abutted lane nets, tried
again with the same result, and one clock pin is 0.176 ps over 60 ps at
TT. The run took 39 minutes. ``make check-physical`` then passed every
check on both levels (top SLVT 16.80%, IR sum VDD 1.019%, VSS 2.144%).

Project checks
--------------

Flat timing, the model comparison and the scan flush ran on the final
netlists beside the top's sign-off, with the flat run's port-budget change
of d23a512 (``make -k flat-timing model-vs-flat``, ``make
scan-flush-tile scan-flush-top``).

.. list-table::
   :header-rows: 1

   * - Check
     - r19
     - r20
   * - Scan flush, tile and top
     - 6 chains, 2,890 flops; 115 chains, 56,515 flops; 0 errors
     - the same, 0 errors
   * - Flat setup at SS, func and shift
     - -30.8 ps (the ``ib_ready`` paths); shift not run
     - +5.9 ps; shift +832.8 ps
   * - Flat hold at FF, func and shift
     - -3.1 ps inside every tile; top to tiles +15.4 ps; shift not run
     - +1.7 ps; top to tiles +4.0 ps; shift +2.3 ps (top to tiles
       +5.5 ps, tiles to top +40.3 ps)
   * - DR-9 at FF: lane hops, U-turn, chain ends
     - +95.4, +139.0, +26.6 ps
     - +72.6, +136.7, +32.3 ps
   * - Top root to any flop at SS
     - 529.7 ps
     - 530.4 ps
   * - Top skew at SS, FF (both levels' registers)
     - 156.1 ps, 96.1 ps
     - 129.7 ps, 77.2 ps
   * - Neighbour skew at the tiles' clock pins, SS and FF
     - 16.6 ps at SS
     - 38.5 ps at SS, 32.6 ps at FF
   * - Lane skew group at SS, FF
     - 10.4 ps, 7.5 ps
     - 10.4 ps, 7.5 ps
   * - Tile models against flat, beyond 10 ps
     - 242 (SS), 52 (FF), worst +31.82 ps
     - 58 (SS), 54 (FF), all at the U-turn pins of tiles 7 and 8; worst
       +39.44 ps at SS at ``g_tile[7].u_tile/upd_out[26]``

Flat timing misses the top skew (129.7 ps against 100), the neighbour skew
(38.5 ps against 20) and the lane skew group (10.4 ps against 10) at SS,
and the neighbour skew at FF. The tiles' clock pins read, at SS:

.. code-block:: text

   clock pin tile  3  261.1 ps, tile  4  223.0 ps, apart  38.1 ps
   clock pin tile  4  223.0 ps, tile  5  223.1 ps, apart   0.1 ps
   ...
   clock pin tile 10  215.5 ps, tile 11  214.2 ps, apart   1.3 ps
   clock pin tile 11  214.2 ps, tile 12  252.7 ps, apart  38.5 ps

Tiles 0 to 3 and 12 to 15 land at 252.7 to 266.4 ps and tiles 4 to 11 at
214.2 to 228.4 ps, so the outer and inner branches of the tiles' H-tree
came out of routing about 40 ps apart; the tree stage's placed estimate
had all sixteen within 1.3 ps, and global route 233.0 to 262.9 ps. In r19
the same tree read 16.6 ps. The cause was not read further in this
session.

Flat timing against the model run
---------------------------------

r19's model comparison put each tile's ``scan_in`` pins 22.18 ps apart
between the flat and the model run (setup -22.18 ps, hold +21.65 ps on
every one of the 96 pins), which is 192 of its 242 checks beyond 10 ps at
SS. The top's SDC refers each port budget to the register nearest the
clock's mean arrival. The model run, like the top's sign-off, sees only the
top's registers, since the tiles are Liberty cells there; the flat run saw
the tiles' 46,240 registers as well, so its reference register differed.
The flat run now measures that mean over the top's registers alone
(d23a512, ``keep_top_registers`` in ``scripts/flat_timing.tcl``). On the
four-tile test case with an SDC that uses ``at_mean_arrival``
(``tests/cases/flat_timing/case_mean.sdc``) the model comparison passes;
with the filter taken out of a copy of the script it failed by 13.27 ps at
``fwd_in[0]``. On r20's engine the flat run left 46,240 tile register
pins out, and the checks beyond 10 ps fell from 242 to 58 at SS, all of
them now at the U-turn pins between tiles 7 and 8.

Later change to the tree stage
------------------------------

In the global-routed top of this run the latest registers were the 44
behind ``u_output_stage/g_buffer[0].g_slot[11]``'s gate (548.2 ps on the
placed estimate, from a scratch script that was not committed). Their
gate's leaf had a BUFx4 ahead of it from the early-leaf rounds, because
the two registers on that leaf were early. Commit a342056 puts a copy of
the leaf buffer after such a leaf for its registers alone. A scratch tree
stage on this run's chained top (2 threads) gave:

.. code-block:: text

   Round 1: 44 early leaves delayed, 30 leaves of clock gates split
   Round 2: 14 early leaves delayed, 1 leaves of clock gates split
   After repair
     slow setup WNS    10.2 ps  TNS       0.0 ps   hold WNS    11.6 ps  TNS       0.0 ps
     slow top flops 446.0 to 543.0 ps over 10249 flops
     slow tile flops at about 492.3 to 493.7 ps (view insertion 224.6 ps), spread over both levels  97.0 ps

against 449.6 to 546.2 ps (96.5 ps over both levels) from this run's own
tree stage. A first form of the change, which left such leaves
undelayed, gave 412.4 to 543.0 ps and was not kept. Most of the spread
comes later: at global route the tiles' clock pins spread from 233.0 to
262.9 ps (267.8 to 269.1 ps on the tree stage's placed estimate), and the
launch retap took ``u_walker.valid`` to 444.4 ps, so both levels' registers
spread over 115.3 ps. The change has not run in a whole build.

Not run or not read
-------------------

- The split of gate leaves (a342056) ran only in the scratch tree stage
  above; main's tree stage differs from the one that built r20's top.
- The cause of the 40 ps between the inner and outer branches of the
  tiles' H-tree after routing was not read.
