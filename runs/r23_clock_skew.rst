====================================================
r23: clock skew ECO on r22's routed top
====================================================

Run r23 took r22's routed top on with the clock ECO stage of commit
9b42f98, which now has a skew pass at SS after its slew pass, and made the
final database, the GDS and the whole recorded sign-off of the top again.
It ran as ``make ipe_top-gds ipe_top-route-image TOP_ROUTE_THREADS=6
TOP_THREADS=6`` in a clone of main at 9b42f98, on a copy of r22's build
whose files were all given one date, so that make went by the stages'
content stamps: only the clock ECO, the final stage and the GDS were
redone. The scan flush ran with the clock-gate models of commit fe28bea.

Faults in run r22 and the change
--------------------------------

.. list-table::
   :header-rows: 1

   * - Fault in run r22 (flat timing at SS)
     - Cause, read on r22's routed top
     - Change
   * - Skew across the top 106.4 ps against 100 ps
     - The earliest registers of the engine are tile registers of tiles 7
       and 8 at 418.8 ps; the latest are the top's beat_q registers behind
       the copies of u_beat_gate at 523.6 to 525.2 ps, with 21 registers
       over 515 ps and 94 over 505 ps (beat_q, offer_snapshot and two
       output-stage slots).
     - The skew pass of the clock ECO (``flow/scripts/top_clock_skew.tcl``,
       9b42f98) walks the clock network from the ``clk`` port, and for
       every register later than 505 ps at SS swaps the lowest clock cell
       above it that is not yet SLVT, where no register below that cell
       is before 460 ps and at least half are late; up to four rounds.
   * - The west tiles' clock pins 10 to 35 ps after the east ones (tiles
       0 to 3 and 12 to 15 at 254.0 to 267.3 ps, tiles 4 to 11 at 232.4
       to 243.4 ps), against the plan's 245 ps
     - The H-tree is placed symmetrically: the column buffers stand at the
       tiles' clock-pin x, 100 um either side of the trunk. Its routing is
       not: the west leaf nets (tile_clock_branch2_1 to 2_4) carry 27 to
       45 um of M6 beside 208 to 212 um of M7, 239 to 261 um in all,
       against 212 um with 1.3 um of M6 at columns 6 and 8, and the
       trunk's net holds 17.7 um of M2. At SS the west branch inputs come
       10 to 16 ps after the east ones, and the west tiles' clock pins see
       an edge of 105 to 125 ps against 80 ps in the east.
     - The same pass with the tiles' clock pins as sinks: every H-tree
       cell over tiles later than 245 ps, with no tile below it before
       245 ps, goes to SLVT.

A threshold-voltage variant has the cell's outline and pins, so every wire
stays as routed. The plan puts flops and clock buffers in LVT; these
swaps depart from it on 21 clock cells of the top, which the
specification's Power section now lists.

Clock ECO
---------

The slew pass swapped the same leaf buffer as in r22 (58.31 to 57.17 ps at
TT). The skew pass, at SS on the stage's own extraction:

.. code-block:: text

   Clock tree: 1516 tree cells, 10268 sinks
   Round 1: 94 register sinks after 505.0 ps, 9 tree cells to SLVT
     u_beat_gate.u_icg_copy3          ICGx5_ASAP7_75t_L -> ICGx5_ASAP7_75t_SL
     u_beat_gate.u_icg_copy1          ICGx5_ASAP7_75t_L -> ICGx5_ASAP7_75t_SL
     clkbuf_0_beat_clock_copy2        BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
     clkbuf_3_{0,1,4,5,6,7}_0_u_control_registers.offer_clock   BUFx12f L -> SL (six cells)
   Round 2: 48 register sinks after 505.0 ps, 4 tree cells to SLVT
     clkbuf_leaf_423_clk, u_beat_gate.u_icg_copy2 (ICGx4),
     clkbuf_3_2_0_ and clkbuf_3_3_0_u_control_registers.offer_clock
   Round 3: 22 register sinks after 505.0 ps, 1 tree cells to SLVT
     clkbuf_leaf_381_clk              BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
   Round 4: 22 register sinks after 505.0 ps, 0 tree cells to SLVT
   Round 1: 8 tile sinks after 245.0 ps, 4 tree cells to SLVT
     tile_clock_branch2_1 to 2_4      BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
   Round 2: 8 tile sinks after 245.0 ps, 2 tree cells to SLVT
     tile_clock_branch1_1, 1_2        BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
   Round 3: 7 tile sinks after 245.0 ps, 0 tree cells to SLVT
   Clock skew ECO at SS: 20 tree cells swapped to SLVT
     top registers   10249,  425.5 to  525.2 ps before,  425.5 to  510.5 ps after (target 505.0 ps)
     tile clock pins    16,  231.5 to  266.4 ps before,  231.5 to  254.4 ps after (target 245.0 ps)
   Routed top after the clock ECO
   worst slack max 20.8
   worst slack min 6.4

The 22 registers left over 505 ps sit below clkbuf_6_22__f_clk, a BUFx12f
over 24 leaves whose other registers are on time. A trial of the pass
without the half-late rule took that cell to SLVT too, brought the top's
registers to 505.0 ps, and launched u_walker.result_q into an SRAM 1.5 ps
earlier, so that hold at FF fell from 6.4 to 4.9 ps; the rule keeps such
shared cells. West branch0_1 was kept because tile 12 below it lands at
240.6 ps.

The layout is r22's with 21 cells' threshold voltages changed, so the
picture is r22's:

.. image:: images/ipe_top_route_r22.png

Flat timing
-----------

``make -k flat-timing model-vs-flat`` (3 threads each) on r23's final
netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 SS
     - r23 SS
     - r23 FF
   * - Setup, func (clk)
     - +18.6 ps
     - +18.2 ps
     - +163.1 ps
   * - Hold, func (clk)
     - +15.5 ps
     - +15.7 ps
     - +2.4 ps (inside tile 13, a scan path; r22 the same)
   * - Hold, shift (clk)
     - +25.1 ps
     - +25.1 ps
     - +6.4 ps
   * - Lane hops, U-turn, chain ends (DR-9)
     - setup +340.3, +198.1, +247.3 ps
     - setup +353.6, +198.1, +259.5 ps
     - hold +92.1, +138.7, +33.5 ps
   * - Top root to any flop (at most 595 ps)
     - 525.2 ps
     - 510.5 ps
     - 330.1 ps
   * - Skew across the top (at most 100 ps)
     - 106.4 ps (miss)
     - **91.8 ps**
     - 64.6 ps
   * - Chain neighbours (within 20 ps)
     - 19.3 ps
     - 13.5 ps (tiles 12 and 13)
     - 14.5 ps
   * - Tiles' clock pins (plan: at most 245 ps)
     - 232.4 to 267.3 ps
     - 232.4 to 255.4 ps
     - not printed at FF
   * - Lane skew group (within 10 ps)
     - 10.4 ps (miss)
     - 10.4 ps (miss)
     - 7.5 ps

.. code-block:: text

   FIGURE flat_clock_latency_ss 510.5
   FIGURE flat_clock_skew_ss 91.8
     clock pin tile  3  250.5 ps, tile  4  243.4 ps, apart   7.1 ps
     clock pin tile 11  234.7 ps, tile 12  241.9 ps, apart   7.2 ps
     clock pin tile 12  241.9 ps, tile 13  255.4 ps, apart  13.5 ps
   FIGURE flat_clock_neighbours_ss 13.5
   FIGURE flat_lane_group_spread_ss 10.4
   MISS lane skew group spread is 10.4 ps at SS, over 10 ps
   FLAT TIMING FAIL: 1 misses

The skew across the top now passes at both corners. The lane skew group
is the only flat miss left; it lies inside the tile (see r24). Setup in
shift mode at SS is +829.8 ps. Nine of the 16 tiles' clock pins are within
the clock plan's 245 ps at SS.

The model comparison is r22's: 50 of 27,778 tile port checks beyond 10 ps
at SS and 46 at FF, worst +31.44 ps setup and -24.26 ps hold at
g_tile[7].u_tile/upd_out[26], all at the U-turn pins.

Scan flush
----------

``make scan-flush-top`` at 9b42f98 stopped before simulating:

.. code-block:: text

   scan_flush: FAIL no simulation model for ICGx4_ASAP7_75t_SL, ICGx5_ASAP7_75t_SL (...)
   scan_flush: top check could not run

The skew pass had put three clock gates in SLVT, for which the flush's
hand-written models had no module. Commit fe28bea adds them, and the
flush then gave:

.. code-block:: text

   scan_flush: cell models: 164 from Liberty, 2 macro stubs, 5 hand-written
   scan_flush: shifting 1903 cycles through 115 scan ports
   scan_flush: ipe_top 115 chains, 56515 flops, 0 errors

Sign-off of the top
-------------------

``signoff run signoff/ipe_top.toml -j 6 --record`` (60 min, beside the flat
runs, the scan flush and r24) gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 415 s
   OPEN  parasitics   0 of 3 items passed, 417 s
           fail SS: 6202 of 53934 loaded nets have no or partial parasitics (unrouted or open?): forward_lane\[1000\], ... [open: tool: ...]
   PASS  slack        36 of 36 items passed, 423 s
   PASS  lvs          7 of 7 items passed, 726 s
   PASS  clocks       16 of 16 items passed, 829 s
   PASS  ir           2 of 2 items passed, 901 s
   PASS  routing      6 of 6 items passed, 1303 s
   PASS  mutants      2 of 2 items passed, 2582 s
   PASS  drc          3 of 3 items passed, 3221 s
   figures: ... cell_area_um2=7682.3 wire_length_um=5.5801e+05 power_mw=167.38 period_ns=1 setup_slack_ns=0.021124 hold_slack_ns=0.006355 timed_endpoints=56177
   SIGNOFF OPEN ipe_top (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   setup/func/SS   0.021124 ns (at least 0), scan_in[56] to g_tile[9].u_tile/scan_in[2]
   hold/func/FF    0.006355 ns (at least 0), u_sequencer/u_edge_table/word_valid[61]$_SDFFE_PP0P_/QN to ...word_valid[21]$_SDFFE_PP0P_/SI
   port_skew/func/SS/clk  0.03953 ns (at most 0.05), u_output_stage/ib_data[106]$_SDFFE_PP0P_/CLK at 0.4316, mean 0.4711
   slew/func/TT    57.168 ps (at most 60), u_output_stage/g_buffer[0].g_slot[2].entry[58]$_DFF_P_/CLK; 0 of 10275 pins over

Setup rose from +20.7 to +21.1 ps at SS and hold stayed at +6.4 ps at FF.
The one open item is the 'tool:' parasitics row, tried again with the same
6,202 abutted lane nets.

``make check-physical`` then passed every check; the top's SLVT share is
16.87% (7,846 of 46,514 cells; r22 7,826, so the 20 swaps of the skew
pass), and the IR sums stay 1.019% (VDD) and 2.144% (VSS).
