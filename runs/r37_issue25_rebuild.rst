=====================================================================
r37: both levels rebuilt after the pair-buffer, reset and shift fixes
=====================================================================

Three faults needed changes to the RTL and the constraints: a full pair
buffer lost the quote in entry 0, the register port acknowledged accesses
that it did not perform while the core was in reset, and the shift
constraints left every register behind a clock gate untimed. All three went
into one new layout, run r37, ``make signoff`` from an empty build. No ECO
or metal change of the earlier release is left out of the new layout: every
ECO stage of the flow ran in r37 as in r36.

The faults and their fixes
--------------------------

Pair buffer (commit 9f2fe9b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update sequencer copies the quote in its decision stage into the pair
buffer's free entry in every cycle, and ``ipe_pair_buffer`` wrote entry i
when ``store_capture`` and ``free_match[i]`` were set. With all eight
entries valid, ``free_index`` kept its default of 0, so every quote decided
while the buffer was full overwrote entry 0's pair and quote. ``free_match``
is now zero while every entry is valid, which mends both of its uses: the
capture and the same-pair match of an allocation.

The new bench test ``pair_buffer_full`` quotes an outright for every month,
the 15 front-month spreads from 33 to 37 cycles after a header, the second
quotes on (0,8) to (0,15) into entries 0 to 7, and then either a ninth pair
(1,10) or a second quote on (0,12). On the RTL before the fix:

.. code-block:: text

   BENCH FAIL recompute 9 cut 46 month 0: got bid present 9981 ... expected bid present 10060 qty 30 pred 8
   BENCH FAIL edge window of pair (0,8): ... word ...ffffffe2, expected ... word ...0000003c
              (with the burst comparison switched off in a scratch copy)

After it:

.. code-block:: text

   ninth pair (1,10): md_ready low for 26 cycles after it is taken
   edge window of pair (0,8) shows valid 1 as expected
   BENCH PASS

The older ``pair_buffer`` test missed the fault because it quotes no
outright, so its bursts stay empty whatever the spreads hold, and its edge
check accepts any quote on the pair from the last 160 cycles.

Register acknowledge during a core reset (commit 9f2fe9b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the core was in reset, ``ipe_register_handshake`` copied the request
level into ``acknowledge_level``, so the register side saw an acknowledge
for every request and the core performed none. The reset now keeps an
acknowledge already raised for a performed access until its request falls,
raises none, and drops an access in progress, so a waiting request is
performed once after the reset and then acknowledged.

``reset_register_access`` writes ``CONTROL`` and reads ``INFO`` three
``clk`` edges into a 400-cycle core reset, and takes a write and a read
0.5 to 3.5 ns after ``rst_n`` falls. ``core_reset`` now expects a transfer
in flight to take effect on the side of the reset on which its acknowledge
arrives. On the RTL before the fix each case fails:

.. code-block:: text

   write of 0001 raised during the core reset acknowledged while the core is in reset
   read of 0000 raised during the core reset acknowledged while the core is in reset
   write of 0001 taken as the core reset began acknowledged while the core is in reset
   read of CONTROL acknowledged before the end of the core reset returned 00000010, expected 0000000d

After it:

.. code-block:: text

   write of 0001 raised during the core reset acknowledged 16 cycles after it ended
   CONTROL after a write raised during the core reset reads 00000005 as expected
   read of INFO raised during the core reset returned 00000010
   BENCH PASS

Shift timing (commits 0d3dc75 and 69349ee)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both shift SDCs held ``test_mode`` at 1 by case analysis. ``test_mode``
drives SE of every ICGx1_ASAP7_75t_R, and OpenSTA passes no rising edge
through such a gate, so every register behind a gate was untimed in shift,
in sign-off's shift mode and in ``make flat-timing``. ``test_mode`` is now
left free in shift with the tester's budget, so the gates pass the clock.

``scripts/untimed.tcl`` lists every register whose clock pin has no rising
or no falling clock arrival and every unconstrained endpoint. A register
behind a blocked gate still carries the clock's name at its clock pin, so
``check_setup -no_clock`` did not list it. ``make ipe_tile-gates`` runs its
gates with both SDCs, and flat timing misses on any finding in each mode
and corner. On r37's placed tile:

.. code-block:: text

   shift SDC before the fix   1,824 registers without a rising edge, 1,824 unconstrained endpoints
   shift SDC after the fix    gates: no unconstrained endpoint, unmatched constraint, illegal placement
                              or floating supply pin

``tests/test_untimed.py`` shows the same on the scan-flush tile (four
gated flops and nine unconstrained endpoints with the old SDC, none with
the new one).

A trial of flat timing on the top's globally routed netlist of r37, without
a top SPEF and so not sign-off, failed in func and shift on two endpoints
alone, the first stages of the reset synchronizers:

.. code-block:: text

   unconstrained endpoint: u_core_reset.meta_q$_DFF_P_/D
   unconstrained endpoint: u_register_reset.meta_q$_DFF_P_/D

``check_setup`` lists them, yet ``report_checks`` times both through the
SDC's ``set_max_delay`` from ``rst_n`` and ``reg_rst_n`` (+941.9 ps at
SS). Commit 1774159 counts a listed endpoint only when no path with a
finite slack ends at it.

Run r37
-------

``make signoff`` (``THREADS=12``; the stages' own thread counts are fixed
in the makefiles) started at 04:33:11 UTC, 4 minutes into the session, in
a clean clone of commit 0d3dc75 with build/ linked to an empty folder under
/var/cache, on a machine with 15 cores at 2.0 GHz and 48 GB. Beside it ran
the testbench and documentation work, a clean-clone CI run at nice 19 with
``THREADS=4`` (06:15 to 07:43, 11 of 11 steps pass at commit 635d715) and
short trials of the flat timing script on the top's globally routed
netlist.

The checkout moved forward twice while the run went on, each time by
commits that change no input of a flow stage:

- At 06:04, to commit 635d715 (the new bench tests). The tile's sign-off had
  started at 0d3dc75 with the old testbench, whose ``core_reset`` test still
  expected the old acknowledge, and failed its coverage check on it:

  .. code-block:: text

     ERROR coverage     1 of 2 items passed, 1377 s
             error run: run test=core_reset of ipe_top_tb does not pass: BENCH FAIL read of CONTROL across
             a core reset returned 00000009, expected 0000000d or the held 00000010

  It was stopped, so the step runner counts ``tile_signoff`` as failed, and
  ``signoff run signoff/ipe_tile.toml -j 4 --record --out
  build/ipe_tile/signoff_full`` ran again by hand at 635d715 (06:04:40 to
  06:43:19).
- At 07:12, to commit 1774159 (the untimed check's handling of the reset
  synchronizers, below). The top's sign-off, the scan flushes, flat timing,
  the model comparison and the physical checks ran at that commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - tile_flow
     - 4,083 s
     - routed tile, ECOs, views at SS, TT and FF, floorplan check passes
   * - tile_signoff (beside top_flow)
     - 1,401 s at 0d3dc75, stopped; 2,319 s again at 635d715
     - failed on the old bench, then SIGNOFF PASS, 27 checks
   * - top_flow
     - 12,198 s
     - final database and GDS
   * - top_signoff (beside the next five)
     - 3,968 s
     - SIGNOFF OPEN: parasitics open on its 'tool:' row alone; 28 checks pass
   * - scan_flush_tile
     - 95 s
     - pass, 6 chains, 2,890 flops, 0 errors
   * - scan_flush_top
     - 714 s
     - pass, 115 chains, 56,515 flops, 0 errors
   * - flat_timing
     - 2,157 s
     - pass in func and shift at SS and FF, no register without a clock edge and no unconstrained endpoint
   * - model_vs_flat
     - 179 s
     - pass, 0 of 27,778 checks beyond 10 ps at SS and at FF; worst +6.26 ps at SS, +5.73 ps at FF
   * - physical
     - 37 s
     - pass

The run ended at 10:11:17 with ``signoff: 8 passed, 1 failed`` (``tile_signoff``, above), 5 h 38 min 06 s after it started. The top's stages ended at: scan 05:44:52, floorplan 05:45:02, pins
05:45:18, power grid 05:47:32, placement 05:56:12, chains 05:56:29, clock
tree 06:07:13, global route 06:25:44, detailed route 08:55:31, route ECO
08:55:36, timing ECO 08:58:03, clock ECO 09:02:19, final 09:03:30, GDS
09:04:13. Every step took about twice as long as in r36 on the machine of
the earlier runs: the tile's detailed route 45 min 32 s (r19: 21 min 54 s)
and the top's 2 h 25 min 47 s on 14 threads (r36: 53 min 53 s).

Tile
~~~~

The tile's RTL did not change. Its build repeats r35's tile, whose clock
tree stage mirrored 9,874 cells, to the figure:

.. code-block:: text

   SIGNOFF PASS ipe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=21168 die_area_um2=5087.4 core_area_um2=4924.8 cell_area_um2=3309.7
            wire_length_um=1.2979e+05 power_mw=7.9963 setup_slack_ns=0.009383 hold_slack_ns=0.006076
   slack    setup/shift/SS +5.659 ns (fwd_in[59] to fwd_q[59]); hold/shift/FF +6.1 ps
            (u_spread_file.g_entry[11].g_stored.entry_q[52] to g_entry[14].g_stored.entry_q[52]/SI)
   slow insertion 198.0 to 232.9 ps, mean 209.3, spread 34.9 ps over 2890 registers
   fast insertion 117.9 to 143.1 ps, mean 123.6, spread 25.2 ps over 2890 registers
   slow lane group 198.0 to 206.6 ps, spread  8.6 ps over 803 registers

The worst hold in shift is now a scan path between two spread-file entries
behind their clock gates, which the old shift constraints left untimed; it
equals the func figure, since the flow's hold repair already ran with the
scan enable free and the gates passing the clock.

Top flow
~~~~~~~~

.. code-block:: text

   215 register clock nets without the tree's non-default rule, 176 cut in two, 5 drivers of whole nets to BUFx16f
   [INFO RSZ-0034] Found 73 slew violations.
   Repair pass 1: worst setup slack 3.4 ps
   443 U-turn nets buffered at both tiles
   272 U-turn nets over 90 um repeated in a band of 37 rows by 8 columns at y = 101.52 to 121.77 um

The detailed route ran eight iterations at 18,883, 2,142, 1,468, 48, 2, 1,
1 and 0 violations with a 22.4 GB peak. The route ECO had nothing to mend.
The ECOs logged:

.. code-block:: text

   timing ECO  Inputs over 300 ps at SS: 0 before, 0 after 0 driver swaps to SLVT, 0 over the 320 ps limit
               worst slack max 19.7, min 5.0
   clock ECO   0 clock pins over 57.0 ps at TT before the ECO
               Round 1: 7 register sinks after 505.0 ps, 2 tree cells to SLVT (u_beat_gate.u_icg_copy4, u_icg)
               Round 2: 7 register sinks after 505.0 ps, 2 tree cells to SLVT (clkbuf_leaf_438_clk, _264_clk)
               tile_clock_branch2_3 BUFx16f_ASAP7_75t_L kept: a tile pin below would pass 245.0 ps
               Early tiles: 8 clock pins before 238.0 ps, 0 branches to RVT
               top registers 10249, 422.2 to 522.7 ps before, 422.2 to 507.0 ps after (target 505.0 ps)
               tile clock pins 16, 236.2 to 244.7 ps before, 236.2 to 244.7 ps after (target 245.0 ps)

With r35's tile and its views, the top's tree brought the tile pins 14 to
15 ps later than r36's before any swap (r36: 221.1 to 230.3 ps), and no
early branch could be slowed without taking a pin below it past 245 ps. The final design
area was 92,183 um\ :sup:`2`, 79% of the core.

Flat timing
~~~~~~~~~~~

.. code-block:: text

   func SS   setup +19.7 ps (clk), hold +17.6 ps; registers 422.2 to 507.0 ps, skew 84.8 ps; untimed 0
             tile clock pins up to 245.7 ps (budget 342.5), neighbours 5.6 ps, lane group 8.6 ps
   func FF   setup +163.9 ps, hold +4.4 ps (lane hops +99.0, U-turn +165.3, chain ends +19.5, top to
             tiles +29.7); registers 263.1 to 320.0 ps, skew 56.8 ps; tile clock pins up to 173.1 ps
             (budget 426.7), neighbours 5.9 ps, lane group 6.4 ps; untimed 0
   shift SS  setup +821.6 ps, hold +17.6 ps; untimed 0
   shift FF  setup +907.3 ps, hold +4.4 ps; untimed 0

In r36, with ``test_mode`` held in shift, flat timing gave +839.6 ps and
+3.7 ps in shift and timed none of the registers behind a clock gate. Every
register is now clocked in shift.

Top sign-off
~~~~~~~~~~~~

.. code-block:: text

   PASS  electrical   13 of 13; slew/func/SS worst u_sequencer/_18734_/A2 0.2798 ns (at most 0.32)
   OPEN  parasitics   0 of 3 items passed (6202 of 54857 loaded nets, the lane hops; the 'tool:' row)
   PASS  slack        36 of 36; setup +19.8 ps at SS (ib_ready to u_output_stage/ib_data[6]), hold +5.5 ps
                      at FF (u_sequencer/next_slot_pair[25][1] to next_slot_pair[34][7]/SI); shift setup
                      +813.9 ps at SS, shift hold +5.5 ps at FF
   PASS  clocks       16 of 16; clock-pin slew at TT 46.8 ps (at most 60); port skew 34.8 ps at SS,
                      21.8 ps at FF (at most 50)
   PASS  ir           VDD 0.859%, VSS 1.845% (at most 2%)
   PASS  routing, drc (244 of 1,219 windows), lvs, placement, grid, macros, equiv, gatesim, power (167.9 mW),
         mutants (29 of 30, 17 of 20), bench (16 items), coverage (98.7% of lines, 98.1% of branches),
         crossings, rtl, sdc, constrained, exceptions, corners, design, structure, size, lock, levels, goals
   SIGNOFF OPEN ipe_top (not signed off): 28 passed; open: parasitics

The parasitics 'tool:' row was tried again; signoff 1.6d counts the same
6,202 lane hops as before.

Physical checks, tile inputs and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   443 of 443 lane pin pairs matched; outline 50.112 x 101.520 um (2.026); scan netlist 57.56% of the core
   1322 of 1586 M6 tracks free (83.35%); tile SLVT 9.46%, top SLVT 16.52%
   6202 of 6202 hops abut; channel 7.560 um; 886 U-turn and 886 chain-end pins and 368 control pins on tracks
   IR sum VDD 0.319 + 0.859 = 1.178%, VSS 0.297 + 1.845 = 2.142% (at most 3%)

A probe script outside the repository read the routed top with sign-off's
SS and FF extraction, one corner a session, on the tile's views: the
top's registers at 422.2 to 507.0 ps (mean 467.9) at SS and 263.1 to 320.0
ps (mean 292.3) at FF, the SRAMs' clock pins at 430.8 to 466.5 and 268.8 to
290.4 ps, ``reg_clk`` at 41.0 to 45.9 and 24.4 to 28.0 ps, and no tile
input edge over 224 ps (worst 183.1 ps at SS, at
``g_tile[7].u_tile/scan_en``). ``make ipe_top-macro`` ran beside the sign-off, and ``make handoff RUN=r37``
then gathered 28 files (698.2 MB) in build/handoff with their manifest; the
manifest marks the tree as changed, since the run rewrote
``flow/ipe_top/scan_chains.tsv`` and ``runs/signoff.csv`` in the
checkout.

Layout of r37
-------------

.. image:: images/ipe_top_route_r37.png
   :alt: routed top of run r37

.. image:: images/ipe_tile_route_r37.png
   :alt: routed tile of run r37
