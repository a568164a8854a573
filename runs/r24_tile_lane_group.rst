====================================================
r24: lane skew group ECO on r22's routed tile
====================================================

Run r24 took the routed tile of r22's build (the tile of r20, hold ECO at
a 6 ps margin) on with the tile's hold ECO stage as changed by commit
646130d, which now first narrows the lane skew group. It ran as ``make
ipe_tile-gds TILE_THREADS=2`` in a clone of main at 9b42f98 with the two
flow files of 646130d, on a copy
of the tile's build whose files were given one date, so that only the
hold ECO, fill, final and GDS stages were redone; a second ``make
ipe_tile-gds`` streamed the GDS, which the first had left at its old date.
``signoff run signoff/ipe_tile.toml -j 3`` then ran without ``--record``.
The top was not rebuilt on this tile (see below).

Fault and change
----------------

.. list-table::
   :header-rows: 1

   * - Fault (flat timing of r19 to r23 at SS)
     - Cause
     - Change
   * - Lane skew group of DR-9 at 10.4 ps against 10 ps, in every tile
     - The tile's tree builder has no skew groups. Read on the routed tile
       at SS: the group's 803 registers hang on 120 leaf buffers; 12 of
       them land within 1 ps of the earliest (leaves clkbuf_leaf_98 and
       101: g_side[0].u_incl.state, fwd_q[35], fwd_q[36]) and 13 within
       0.4 ps of the latest (leaves 106, 108 and 38: fwd_q[48], rev_q[45],
       rev_q[31]).
     - ``flow/scripts/hold_eco.tcl``: before the hold repair, the leaf
       buffers of the group registers within half the excess of either end
       move, the latest to SLVT and the earliest to RVT, in rounds, until
       the spread is within 9 ps at the slow corner. A swap that takes
       setup at SS below its floor is undone. The hold repair then sees
       the moved leaves.

Tile ECO
--------

.. code-block:: text

   Routed tile before the hold ECO
     slow lane group 197.1 to 207.5 ps, spread 10.4 ps over 803 registers
     fast lane group 117.3 to 124.7 ps, spread  7.5 ps over 803 registers
   Lane group round 1: 803 registers, 197.1 to 207.5 ps at the slow corner, spread 10.40 ps
     clkbuf_leaf_98_clk_regs    BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R
     clkbuf_leaf_101_clk_regs   BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R
     clkbuf_leaf_38_clk_regs    BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
     clkbuf_leaf_108_clk_regs   BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
     clkbuf_leaf_106_clk_regs   BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
   Lane group round 2: 803 registers, 198.0 to 206.6 ps at the slow corner, spread 8.61 ps
   5 leaf buffers of the lane group moved
   Round 1: 17 cells swapped, worst hold 5.5 ps at the fast corner
   Round 2: 2 cells swapped, worst hold 6.1 ps at the fast corner
   19 cells swapped to a slower threshold voltage, 0 swaps undone for setup
   Routed tile after the hold ECO
     slow setup WNS     9.1 ps  TNS       0.0 ps   hold WNS    19.0 ps  TNS       0.0 ps
     fast setup WNS   159.4 ps  TNS       0.0 ps   hold WNS     6.1 ps  TNS       0.0 ps
     slow lane group 198.0 to 206.6 ps, spread  8.6 ps over 803 registers
     fast lane group 117.9 to 124.3 ps, spread  6.4 ps over 803 registers

Sign-off of the tile
--------------------

.. code-block:: text

   setup/func/SS   0.009383 ns (at least 0), fwd_in[59] to fwd_q[59]$_SDFF_PP0_/D
   hold/func/FF    0.006076 ns (at least 0), u_spread_file.g_entry[11].g_stored.entry_q[52]$_DFF_P_/QN to ...entry_q[52]$_DFF_P_/SI
   port_skew/func/SS/clk  0.011276 ns (at most 0.05); 0 of 829 port registers over
   slew/func/TT    23.169 ps (at most 60); 0 of 2890 pins over
   figures: ... cell_area_um2=3309.7 wire_length_um=1.2979e+05 power_mw=7.9963 period_ns=1 setup_slack_ns=0.009383 hold_slack_ns=0.006076 timed_endpoints=12484
   SIGNOFF PASS ipe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup and hold are r20's to the picosecond; the record item compared the
figures with runs/signoff.csv and passed. The layout is r19's with
threshold voltages changed, so the tile's picture stays r19's.

Flat probe on r23's top
-----------------------

The tile's ports, pins and outline are unchanged, so its new netlist and
parasitics can stand in r23's routed top for a flat run. This is a probe,
not a build: the top's scan and tree stages take the tile's Liberty views,
so a build rebuilds the top from its scan stage. ``make
flat-timing-ss-func`` in r23's clone, with the tile's netlist and SS
parasitics from this run:

.. code-block:: text

   FIGURE flat_setup_ss_func_clk 18.2
   FIGURE flat_hold_ss_func_clk 15.7
   FIGURE flat_setup_ss_lane_hops 353.6
   FIGURE flat_clock_latency_ss 510.5
   FIGURE flat_clock_skew_ss 90.8
   FIGURE flat_clock_neighbours_ss 13.5
   FIGURE flat_lane_group_spread_ss 8.6
   FLAT TIMING PASS

At FF in func mode, with the tile's FF parasitics from this run (``make
ipe_tile-lib-ff``), the probe gives:

.. code-block:: text

   FIGURE flat_hold_ff_func_clk 2.4
   FIGURE flat_hold_ff_lane_hops 92.1
   FIGURE flat_hold_ff_uturn 138.7
   FIGURE flat_hold_ff_chain_ends 33.5
   FIGURE flat_hold_ff_top_to_tiles 11.2
   FIGURE flat_clock_skew_ff 64.6
   FIGURE flat_lane_group_spread_ff 6.4
   FLAT TIMING PASS

Every flat figure of the engine then passes at both corners in func mode;
the lane hops' hold at FF is r23's. The worst hold at FF, +2.4 ps, is
r23's path inside tile 13 (reverse_entry[36] into entry_q[36]'s scan
input), which the tile alone times at no less than its worst hold,
+6.1 ps; the 3.7 ps between them were not read.

Not run
-------

The top was not rebuilt on this tile: its stages from scan insertion on,
with a detailed route that took 3 h 26 min in r22, and its sign-off do not
fit in the session's time left. ``signoff/pending`` keeps the lane_skew_group
row until a build of both levels from main, ``make signoff``, measures it.
