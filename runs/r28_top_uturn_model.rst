==========================================================
r28: the U-turn buffers against flat timing and sign-off
==========================================================

Run r28 repeats r26 at commit 8c41305, whose global route stage names the
U-turn stub nets apart from their buffers and gives each BUFx12f that
loses the tree's non-default rule the BUFx16f of its threshold voltage.
It ran as ``make ipe_top-gds ipe_top-route-image`` (14 route threads) on a
copy of r25's build given one date, so that make redid the top from the
global route stage on; the tile is r25's. The top's sign-off was run only
for its timing and parasitics checks (``signoff run signoff/ipe_top.toml
-j 6 --only lock,parasitics,slack,corners,clocks,electrical``), because
the whole run would not have ended before this session's landing.

Route
-----

.. code-block:: text

   443 U-turn nets buffered at both tiles
   208 register clock nets without the tree's non-default rule, 171 drivers to BUFx16f
   16 tile clock legs guided straight

The detailed route took 51 min 17 s in seven iterations (18,430, 2,263,
1,569, 43, 2, 2, 0 violations) with a 22.3 GB peak, as r26's. The route
and timing ECOs found nothing to mend. The clock ECO found 15 clock pins
over 57 ps at TT (r26 28, r25 4) and swapped 2 drivers to SLVT, and its
skew pass swapped 18 tree cells. The H-tree leaves are 211.9 to 212.8 um
long, as in r26.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r25
     - r28
   * - Model against flat (``make model-vs-flat``)
     - FAIL, 50 and 46 of 27,778 beyond 10 ps, worst +31.44 ps
     - PASS at SS and FF, 0 beyond 10 ps, worst +6.30 ps setup at SS at
       ``g_tile[3].u_tile/upd_out[99]``, +4.33 ps hold at ``g_tile[7].u_tile/rst_n``
   * - Flat func at SS
     - PASS, setup +18.2 ps, U-turn +198.1 ps
     - PASS, setup +16.6 ps, U-turn +111.0 ps
   * - Flat func at FF
     - PASS, hold +2.4 ps, U-turn +138.7 ps, hops +92.1 ps, chain ends
       +33.5 ps
     - PASS, hold +4.4 ps, U-turn +163.6 ps, hops +90.7 ps, chain ends
       +24.4 ps
   * - Flat shift at SS and FF
     - PASS
     - PASS (setup +829.9 ps, hold +5.4 ps)
   * - Top root to flop, skew at SS
     - 510.5 ps, 90.8 ps
     - 511.1 ps, 92.6 ps (59.7 ps at FF)
   * - Chain neighbours at SS
     - 13.5 ps
     - 10.4 ps
   * - Tile clock pins against their budget at SS
     - 255.4 ps against 339.5 ps
     - 245.2 ps against 342.7 ps (176.2 ps against 426.8 ps at FF)
   * - Lane skew group
     - 8.6 ps
     - 8.6 ps
   * - Sign-off slack and corners
     - PASS, setup +21.1 ps, hold +6.4 ps
     - PASS, setup +18.5 ps, hold +5.4 ps
   * - Sign-off clocks
     - PASS, clock-pin slew 57.168 ps at TT
     - FAIL, 60.866 ps at TT on 3 of 10,275 pins
   * - Sign-off electrical
     - PASS
     - FAIL, 55 pins over the 320 ps slew limit at SS, worst 509.5 ps

The U-turn buffers remove the model's error at its cause: every tile pin
now drives or receives a stub of about 2 um, and the tiles' views agree
with flat timing within 6.3 ps on all 27,778 checks.

What failed
-----------

Sign-off's slew check fails at the inputs of the capture buffers:

.. code-block:: text

   fail slew/func/SS: 55 pins over; worst uturn_capture_104/A 0.5095 ns (at most 0.32), uturn_capture_115/A 0.498 ns (at most 0.32)

``forward_lane[1284]`` runs from ``uturn_launch_104`` at y = 17.0 um to
``uturn_capture_104`` at y = 206.6 um on 189.7 um of M5. Tile 8 stands in
R180, so a pin near the bottom of tile 7 meets its partner near the top of
tile 8, and the U-turn nets run 10 to 190 um. The BUFx4 at the launch end
drives the longest of them with no repeater, where before the tile's own
output buffer drove the same wire to a 240 ps edge at the pin and the
repair stage saw it as a tile port. The stage adds the buffers after
repair, so repair never sees these nets. In r25 the same net ran 117 um
of M3 and 72 um of M5 straight between the two tiles' pins, and nothing
checked its edge there, since the tile's Liberty view gives its input pins
no transition limit; the slow edge is old, and a top cell at the end of the
net brings it under the check. Because tile 8 mirrors tile 7, every U-turn
net's midpoint lies at the height of the channel between the rows, so a
column of repeaters in the corridor at the channel's rows would halve the
long nets. That change has not been made or run.

Sign-off's clock-pin slew fails on one net:

.. code-block:: text

   fail slew/func/TT: 60.866 ps (at most 60), u_output_stage/g_buffer[0].g_slot[1].entry[23]$_DFF_P_/CLK; 3 of 10,275 pins over

The net ``clknet_0_u_output_stage/g_buffer[0].g_slot[1].entry_clock``
has 23 registers behind a BUFx16f (SLVT after the clock ECO). It was a
BUFx16f before, so the upsizing of 8c41305 did not reach it, and it lost
the double spacing. Sign-off finds no other clock pin over 60 ps.

Not run on r28: the top's DRC, LVS, antenna, IR, routing and the rest of
its sign-off, the scan flush and the physical checks. The routed top is
in ``runs/images/ipe_top_route_r28.png``.
