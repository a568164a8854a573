===========================================
r35 and r36: release 1.0 from empty builds
===========================================

Run r35 is ``make signoff`` from an empty build at commit fc02647, the
first with the ECO changes of commit a362e9e and the global route change of
commit 134eacd. It signs off the tile, gives SIGNOFF OPEN for the top with
the parasitics 'tool:' row alone, and passes every project check but one:
flat timing reads 101.1 ps of skew across the top at SS, against 100 ps.
Commit 975b68f mends that in the clock ECO's skew pass, and run r36 is
``make signoff`` from an empty build at that commit.

Run r35: commit fc02647
-----------------------

``make signoff`` (``THREADS=12``; the stages' own thread counts are fixed
in the makefiles) started at 13:43:21 UTC in a clean clone of commit
fc02647 with build/ linked to an empty folder under /var/cache. Nothing
else ran until the top's flow ended. Beside its sign-off step ran probe
scripts outside the repository, and from 16:06 the first stage of run r36.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - tile_flow
     - 2,090 s
     - routed tile, ECOs, views at SS, TT and FF, floorplan check passes
   * - tile_signoff (beside top_flow)
     - 1,097 s
     - SIGNOFF PASS, 27 checks
   * - top_flow
     - 5,150 s
     - final database and GDS
   * - top_signoff (beside the next five)
     - 1,835 s
     - SIGNOFF OPEN: parasitics open on its 'tool:' row alone; 28 checks
       pass
   * - scan_flush_tile
     - 57 s
     - pass, 6 chains, 2,890 flops, 0 errors
   * - scan_flush_top
     - 334 s
     - pass, 115 chains, 56,515 flops, 0 errors
   * - flat_timing
     - 1,065 s
     - FAIL in func at SS: skew across the top 101.1 ps against 100 ps;
       func at FF and shift at SS and FF pass
   * - model_vs_flat
     - 87 s
     - pass, 0 of 27,778 checks beyond 10 ps at SS and at FF
   * - physical
     - 18 s
     - pass

The run ended at 16:14:49, 2 h 31 min 28 s after it started (r32: 2 h 50
min). The step runner prints no time for a failed step; flat timing's is
taken from its log files (15:50:27 to 16:08:12). The top's stages ended at: scan 14:19:49, floorplan
14:19:55, pins 14:20:02, power grid 14:21:28, placement 14:26:23, chains
14:26:33, trees 14:27:06, clock tree 14:32:34, global route 14:42:00,
detailed route 15:38:58, route ECO 15:39:03, timing ECO 15:40:27, clock
ECO 15:41:50, final 15:43:00, GDS 15:43:46.

Top flow
~~~~~~~~

The stages up to the clock tree logged the same lines as r32's. The global
route stage, with commit 134eacd's limit on the tiles' inputs, logged the
lines of run r34:

.. code-block:: text

   u_beat_gate.enable driver _4965_ moved from (473.9, 189.8) to (37.2, 178.6), 8 buffers removed
   203 register clock nets without the tree's non-default rule, 164 cut in two, 2 drivers of whole nets to BUFx16f
   [INFO RSZ-0034] Found 89 slew violations.
   Repair pass 1: worst setup slack 17.7 ps
   443 U-turn nets buffered at both tiles
   272 U-turn nets over 90 um repeated in a band of 37 rows by 8 columns at y = 101.52 to 121.77 um

The detailed route took 55 min 28 s on 14 threads with a 22.5 GB peak
(r32: 1 h 08 min 51 s), over seven iterations at 19,872, 2,359, 1,891, 35,
1, 1 and 0 violations (r32: 20,348, 2,456, 1,708, 49, 1, 1, 0). The route
ECO had nothing to mend. The timing ECO and the clock ECO, commit
a362e9e's, logged:

.. code-block:: text

   timing ECO  u_output_stage/place5861/A  329.9 ps, driver _2753_ INVx4_ASAP7_75t_R -> INVx4_ASAP7_75t_SL
               Inputs over 300 ps at SS: 1 before, 0 after 1 driver swaps to SLVT, 0 over the 320 ps limit
               worst slack max 22.5, min 2.4
   clock ECO   0 clock pins over 57.0 ps at TT before the ECO
               Round 3: clkbuf_leaf_368_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL (late sink beat_q[77])
               Round 4: 31 register sinks after 505.0 ps, 0 tree cells to SLVT
               Clock skew ECO at SS: 22 tree cells swapped to SLVT
               top registers 10249, 426.6 to 532.9 ps before, 426.6 to 518.5 ps after (target 505.0 ps)
               tile clock pins 16, 229.2 to 249.1 ps before, 229.2 to 243.6 ps after (target 245.0 ps)

The final design area was 92,174 um\ :sup:`2`, 79% of the core.

Tile
~~~~

The tile's figures equal those of r25 and r30 to r32:

.. code-block:: text

   SIGNOFF PASS ipe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=21168 die_area_um2=5087.4 core_area_um2=4924.8 cell_area_um2=3309.7
            wire_length_um=1.2979e+05 power_mw=7.9963 setup_slack_ns=0.009383 hold_slack_ns=0.006076

Top sign-off
~~~~~~~~~~~~

.. code-block:: text

   PASS  electrical   13 of 13; slew/func/SS worst u_output_stage/place5861/A 0.2976 ns (at most 0.32)
   OPEN  parasitics   0 of 3 items passed (6202 of 55034 loaded nets, the lane hops; the 'tool:' row)
   PASS  slack        36 of 36; setup +22.3 ps at SS (ib_ready to u_output_stage/ib_data[82]), hold +2.4 ps
                      at FF (u_sequencer/next_slot_pair[51][2] to next_slot_pair[51][6])
   PASS  clocks       16 of 16; clock-pin slew at TT 43.9 ps (at most 60); port skew at SS 39.7 ps (at most 50)
   PASS  ir           VDD 0.712%, VSS 1.846% (at most 2%)
   PASS  routing, drc (244 of 1,219 windows), lvs, placement, grid, macros, equiv, gatesim, power (167.8 mW),
         mutants (29 of 30, 17 of 20), bench, coverage, crossings, rtl, sdc, constrained, exceptions, corners,
         design, structure, size, lock, levels, goals
   SIGNOFF OPEN ipe_top (not signed off): 28 passed; open: parasitics

The 'tool:' row was tried again, as the issue list asks of every such
row; signoff 1.6d counts the same 6,202 lane hops as before.

Flat timing
~~~~~~~~~~~

.. code-block:: text

   func SS   setup +22.3 ps (clk), hold +18.2 ps; registers 417.4 to 518.5 ps, skew 101.1 ps  MISS
             tile clock pins up to 244.7 ps (budget 342.7), neighbours 8.9 ps, lane group 8.6 ps
   func FF   setup +180.4 ps, hold +2.4 ps (lane hops +95.0, U-turn +164.8, chain ends +31.0, top to
             tiles +25.8); registers up to 329.0 ps, skew 63.8 ps; tile clock pins up to 175.8 ps
             (budget 426.8), neighbours 9.7 ps, lane group 6.4 ps
   shift SS  setup +833.6 ps, hold +23.8 ps      shift FF  setup +915.8 ps, hold +2.4 ps
   model against flat: 0 of 27,778 beyond 10 ps; worst +6.29 ps at SS, +5.74 ps at FF

The latest registers are again ``beat_q`` bits behind a copy of the beat
clock gate, now ``u_beat_gate.u_icg_copy2`` (17 bits at 513.0 to 518.5
ps). The skew pass had taken to SLVT the gate, the BUFx16f after it and the
leaf buffer before it; the next cell up, ``clkbuf_6_22__f_clk``, drives 22
leaves that are on time, so the pass left it. The earliest registers
(417.4 ps) are in tiles 7 and 8, whose clock pins came at 229.2 ps, about
188 ps before them. A probe script outside the repository traced each tile
clock pin to the root: the H-tree's centre branches (``tile_clock_branch2_5``
to ``_8``, tiles 4 to 11) reach their pins at 229.2 to 234.9 ps and the
outer branches at 241.2 to 243.6 ps, the latter after the skew pass had
taken them to SLVT. The skew across the top is the gap between those two
ends.

Physical checks and the routed tile inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   443 of 443 lane pin pairs matched; outline 50.112 x 101.520 um (2.026); scan netlist 57.56% of the core
   1322 of 1586 M6 tracks free (83.35%); tile SLVT 9.46%, top SLVT 16.50%
   6202 of 6202 hops abut; channel 7.560 um; 886 U-turn and 886 chain-end pins and 368 control pins on tracks
   IR sum VDD 0.319 + 0.712 = 1.030%, VSS 0.297 + 1.846 = 2.144% (at most 3%)

A probe script outside the repository read the routed top with sign-off's
SS parasitics and listed the edges at every tile input pin: one pin over
224 ps, none over 320 ps, worst 233.7 ps at ``g_tile[7].u_tile/scan_en``
(r32: up to 779.8 ps). Commit 134eacd's limit holds on the routed top.

The fix: commit 975b68f
-----------------------

The skew pass of the clock ECO now also slows, one step, each centre
branch of the H-tree whose every tile pin comes before 238 ps: the lowest
tree cell above such pins with no register below it goes from LVT to RVT
(same footprint, no wire changes), and the swap is undone if a pin below
it would then pass the tiles' target of 245 ps. Run on a copy of r35's
database from the timing ECO's output, the pass (in a session outside the
make flow, with the stage's own inputs) gave:

.. code-block:: text

   tile_clock_branch2_5   BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R (early sink g_tile[4].u_tile/clk)
   tile_clock_branch2_6   BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R (early sink g_tile[5].u_tile/clk)
   tile_clock_branch2_7   BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R (early sink g_tile[9].u_tile/clk)
   tile_clock_branch2_8   BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R (early sink g_tile[8].u_tile/clk)
   Early tiles: 8 clock pins before 238.0 ps, 4 branches to RVT
   tile clock pins 16, 229.2 to 249.1 ps before, 238.0 to 243.8 ps after (target 245.0 ps)
   worst slack max 23.1, min 23.8 (SS alone)

The same four swaps on r35's final database, timed with sign-off's SS and
FF parasitics by a probe script, left the worst setup (+22.7 ps) and hold
(+2.4 ps) where they were, and the worst hold into a tile input pin at
+26.5 ps (``g_tile[3].u_tile/scan_in[0]``) at FF. With the earliest tile
registers about 188 ps after their pins, the engine's earliest registers
move from 417.4 ps to about 426 ps, and the skew to about 92 ps. The stages
before the clock ECO read the same inputs at both commits, but a build from
empty does not repeat r35 bit for bit: run r36 shows why.

Run r36: release 1.0 (commit 975b68f)
-------------------------------------

``make signoff`` (``THREADS=12``) started at 16:06:39 UTC, 2 h 25 min into
the session, in a clean clone of commit 975b68f with build/ linked to an
empty folder under /var/cache. Its tile flow ran beside the end of r35's
flat timing and sign-off. Beside its sign-off step ran ``make
ipe_top-macro``, a clean-clone CI run at nice 19 with ``THREADS=2`` and
probe scripts outside the repository, which lengthened those steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - tile_flow
     - 3,030 s
     - routed tile, ECOs, views at SS, TT and FF, floorplan check passes
   * - tile_signoff (beside top_flow)
     - 1,107 s
     - SIGNOFF PASS, 27 checks
   * - top_flow
     - 5,004 s
     - final database and GDS
   * - top_signoff (beside the next five)
     - 1,556 s
     - SIGNOFF OPEN: parasitics open on its 'tool:' row alone; 28 checks
       pass
   * - scan_flush_tile
     - 41 s
     - pass, 6 chains, 2,890 flops, 0 errors
   * - scan_flush_top
     - 254 s
     - pass, 115 chains, 56,515 flops, 0 errors
   * - flat_timing
     - 901 s
     - pass in func and shift at SS and FF
   * - model_vs_flat
     - 74 s
     - pass, 0 of 27,778 checks beyond 10 ps at SS and at FF
   * - physical
     - 16 s
     - pass

The run ended at 18:46:42 with ``signoff: 9 passed, 0 failed``, 2 h 40 min
03 s after it started. The top's stages ended at: scan 16:59:08, floorplan
16:59:14, pins 16:59:22, power grid 17:00:38, placement 17:05:35, chains
17:05:45, trees 17:06:18, clock tree 17:11:08, global route 17:20:34,
detailed route 18:15:53, route ECO 18:15:57, timing ECO 18:17:17, clock
ECO 18:18:40, final 18:19:42, GDS 18:20:22.

r36 is not r35 with another clock ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two builds read the same inputs up to the top's clock ECO, yet they
part in the tile's clock tree stage: its detailed placement mirrored 9,874
cells in r35 and 9,873 in r36 (``DPL-0020``), and every stage after that
differs by a little. The tile's sign-off figures moved (setup +9.4 to +7.3
ps, insertion at SS 198.0 to 232.9 ps against 199.0 to 224.8 ps), the
tile's views with them, and so the top's placement, chains and tree. The
runs repeat exactly only up to that step. The top's chain table
``flow/ipe_top/scan_chains.tsv``, which the chain stage writes into the
checkout, changed with the placement and is committed from r36.

Top flow
~~~~~~~~

.. code-block:: text

   u_beat_gate.enable driver _4965_ moved from (473.9, 188.2) to (38.0, 179.6), 8 buffers removed
   190 register clock nets without the tree's non-default rule, 149 cut in two, 5 drivers of whole nets to BUFx16f
   [INFO RSZ-0034] Found 81 slew violations.
   Repair pass 1: worst setup slack 11.8 ps
   443 U-turn nets buffered at both tiles
   272 U-turn nets over 90 um repeated in a band of 37 rows by 8 columns at y = 101.52 to 121.77 um

The detailed route took 53 min 53 s on 14 threads with a 21.9 GB peak,
over seven iterations at 19,215, 2,507, 1,659, 53, 6, 6 and 0 violations.
The route ECO had nothing to mend. The ECOs logged:

.. code-block:: text

   timing ECO  u_output_stage/place5861/A  341.3 ps, driver _2758_ INVx4_ASAP7_75t_R -> INVx4_ASAP7_75t_SL
               after the swaps u_output_stage/place5861/A 308.0 ps
               Inputs over 300 ps at SS: 1 before, 1 after 1 driver swaps to SLVT, 0 over the 320 ps limit
               worst slack max 17.8, min 2.0
   clock ECO   Round 4: 67 register sinks after 505.0 ps, 0 tree cells to SLVT
               tile_clock_branch2_1 to _8: BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R
               Early tiles: 16 clock pins before 238.0 ps, 8 branches to RVT
               Clock skew ECO at SS: 36 tree cells swapped (late ones to SLVT, early tile branches to RVT)
               top registers 10249, 425.3 to 531.4 ps before, 425.3 to 517.5 ps after (target 505.0 ps)
               tile clock pins 16, 221.1 to 230.3 ps before, 229.8 to 239.5 ps after (target 245.0 ps)

In r36 every tile pin came before 238 ps, the west ones earliest, where in
r35 the centre ones were early and the west ones late: the H-tree's two
halves do not keep their order from build to build. All eight branch
buffers went to RVT, and the pins still reached only 229.8 ps at the
earliest. The final design area was 92,178 um\ :sup:`2`, 79% of the core.

Tile
~~~~

.. code-block:: text

   SIGNOFF PASS ipe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=21168 die_area_um2=5087.4 core_area_um2=4924.8 cell_area_um2=3310
            wire_length_um=1.2984e+05 power_mw=7.997 setup_slack_ns=0.007289 hold_slack_ns=0.006
   slow insertion 199.0 to 224.8 ps, mean 209.6, spread 25.8 ps over 2890 registers
   fast insertion 119.0 to 135.9 ps, mean 123.7, spread 16.9 ps over 2890 registers
   slow lane group 199.0 to 207.9 ps, spread  8.9 ps over 803 registers

Top sign-off
~~~~~~~~~~~~

.. code-block:: text

   PASS  electrical   13 of 13; slew/func/SS worst u_output_stage/place5861/A 0.308 ns (at most 0.32)
   OPEN  parasitics   0 of 3 items passed (6202 lane hops; the 'tool:' row)
   PASS  slack        36 of 36; setup +18.8 ps at SS (ib_ready to u_output_stage/ib_data[52]), hold +2.9 ps
                      at FF (u_output_stage/released to g_buffer[0].g_slot[5].entry[56]/SI)
   PASS  clocks       16 of 16; clock-pin slew at TT 43.8 ps (at most 60); port skew 43.4 ps at SS,
                      32.4 ps at FF (at most 50)
   PASS  ir           VDD 0.700%, VSS 1.849% (at most 2%)
   PASS  routing, drc (244 of 1,219 windows), lvs, placement, grid, macros, equiv, gatesim, power (167.8 mW),
         mutants (29 of 30, 17 of 20), bench, coverage, crossings, rtl, sdc, constrained, exceptions, corners,
         design, structure, size, lock, levels, goals
   SIGNOFF OPEN ipe_top (not signed off): 28 passed; open: parasitics

Flat timing
~~~~~~~~~~~

.. code-block:: text

   func SS   setup +19.1 ps (clk), hold +17.6 ps; registers 419.3 to 517.5 ps, skew 98.2 ps  PASS
             tile clock pins 230.7 to 240.4 ps (budget 350.1), neighbours 6.6 ps, lane group 8.9 ps
   func FF   setup +168.8 ps, hold +2.9 ps (lane hops +100.4, U-turn +164.6, chain ends +16.6, top to
             tiles +40.4); registers 264.8 to 344.3 ps, skew 79.5 ps; tile clock pins 157.8 to
             165.4 ps (budget 434.0), neighbours 5.2 ps, lane group 5.9 ps
   shift SS  setup +839.6 ps, hold +24.4 ps      shift FF  setup +918.4 ps, hold +3.7 ps
   model against flat: 27778 pin checks compared, 0 beyond 10 ps, 0 timed on one side only, at SS and
             at FF; worst +6.20 ps at SS, +5.22 ps at FF

The skew at SS is 1.8 ps inside its limit, set by the same ``beat_q``
registers (517.5 ps) and by tile registers 189.5 ps after the earliest tile
pin. A multi-round form of the early-tile pass, run on a copy of r36's
clock ECO inputs in a session outside the make flow, also took
``tile_clock_branch1_2`` to RVT in a second round (``tile_clock_branch1_1``
was tried and undone, since a pin below it would have passed 245 ps) and
left the pins at 234.6 to 243.3 ps at SS; it was not run further and is not
in release 1.0.

Physical checks, tile inputs and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   443 of 443 lane pin pairs matched; outline 50.112 x 101.520 um (2.026); scan netlist 57.56% of the core
   1325 of 1586 M6 tracks free (83.54%); tile SLVT 9.45%, top SLVT 16.49%
   6202 of 6202 hops abut; channel 7.560 um; 886 U-turn and 886 chain-end pins and 368 control pins on tracks
   IR sum VDD 0.308 + 0.700 = 1.008%, VSS 0.297 + 1.849 = 2.146% (at most 3%)

The probe of the tile input pins on r36's routed top with sign-off's SS
extraction found none over 224 ps; the worst is 192.5 ps at
``g_tile[7].u_tile/ctl_sweeps[0]``. ``make ipe_top-macro`` ran beside the
sign-off, and ``make handoff RUN=r36`` then gathered 28 files (703.3 MB)
in build/handoff with their manifest; the manifest marks the tree as
changed, since the run rewrote ``flow/ipe_top/scan_chains.tsv`` and
``runs/signoff.csv`` in the checkout. The clock arrivals that
``doc/integration.rst`` (Clocks) gives for the top's registers, the SRAMs
and ``reg_clk`` come from a probe script at SS and at FF, one corner a
session, with sign-off's extraction.

Layout of r36
-------------

.. image:: images/ipe_top_route_r36.png
   :alt: routed top of run r36

.. image:: images/ipe_tile_route_r36.png
   :alt: routed tile of run r36
