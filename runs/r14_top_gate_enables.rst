==============================================
r14: early taps only where the enable has room
==============================================

Run r13 reached global route with seven setup misses, all on the enable
pins of ``u_beat_gate``'s copies (-135.2 ps, TNS -430.8 ps at SS). The
enable leaves ``u_path_builder/u_walker.valid`` in the west strip and
crosses the die through a chain of long-wire buffers to copies of the gate
that clock registers all along it. The clock stage's early taps moved those
copies' clock pins 20 to 80 ps earlier, and the enable lost as much:

.. code-block:: text

     1    0.8   11.8   26.2   85.3 ^ clock_delay1/Y (BUFx4_ASAP7_75t_L)
   ...
     2   17.0   18.0   63.2 1277.9 v wire7499/Y (BUFx12f_ASAP7_75t_SL)
                59.2   18.5 1475.6 v u_beat_gate.u_icg_copy3/ENA (ICGx4_ASAP7_75t_L)
     3    6.7   14.4   33.5 1374.7 ^ gate_tap53/Y (BUFx12f_ASAP7_75t_L)
                14.7    1.1 1375.7 ^ u_beat_gate.u_icg_copy3/CLK (ICGx4_ASAP7_75t_L)
                            -135.2   slack (VIOLATED)

The tap step now reads the setup slack at each late gate's enable pin
before the repair and keeps a gate in place when that slack is smaller than
the shift the tap would make (``TOP_TAP_ENABLE_MARGIN``, 0 ps). Of the 254
gates, 18 have less enable slack than their shift: 15 copies of
``u_beat_gate``, two of ``u_header_gate`` and one output-stage slot.

The change was judged in a scratch folder on r13's chained database, with
the tree stage and the global-route stage run as in the flow but on 4
threads. It was not taken to detailed route, because r13's detailed route
was still running on the same machine.

.. list-table:: Tree stage and global route at SS, estimated parasitics
   :header-rows: 1

   * - Figure
     - r13 (f9fe835)
     - r14 (scratch)
   * - Late gates on early taps
     - 252 on 59 taps
     - 237 on 49 taps
   * - Tree stage after repair: setup / hold at FF
     - +9.9 / +6.8 ps
     - +9.5 / -1.8 ps
   * - Tree stage: top flops
     - 416.2 to 530.3 ps
     - 418.0 to 558.1 ps
   * - Global route after repair: setup WNS / TNS
     - -135.2 / -430.8 ps
     - -19.4 / -51.2 ps
   * - Global route after repair: hold at FF
     - +3.8 ps
     - -3.1 ps (TNS -4.7 ps)
   * - Global route: top flops
     - 417.0 to 544.4 ps
     - 409.7 to 575.0 ps
   * - Global route: tile clock pins, chain neighbours
     - 247.9 to 263.6 ps, 15.3 ps
     - 243.7 to 271.1 ps, 22.1 ps
   * - Global route overflow
     - 0
     - 0

The worst setup path left is the original ``u_beat_gate.u_icg`` enable
(-11.6 ps in repair, -19.4 ps in the report). Its enable crosses the die in
one cycle, which only a register stage on the enable would cure. The tile
clock pins' neighbour spread moves with the channel's global routes in
both runs, and in r14 it passes the 20 ps target. Neither of these was
worked on here.
