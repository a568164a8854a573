=======================================
r01 and r02: tile lane outputs at 1 GHz
=======================================

The first placement of the tile at the real clock (run r01, 8 threads, SS
corner, scan flops swapped in, func SDC) missed setup by 86.9 ps. Every one of
the ten worst paths started at the tile control's ``result_select`` flop and
ended at a ``fwd_out`` or ``rev_out`` port. The compare-and-select loop itself
had +102 ps and the lane inputs +187 ps.

.. code-block:: text

   worst slack max -86.9
   tns max -17251.6
   u_control.result_select -> fwd_out[*], rev_out[*]   -86.9 .. -76.9 ps

Diagnosis
=========

``result_select`` drove all 160 bits of the own record through a three-level
buffer tree (about 110 ps), then the result/record multiplexer and the lane
multiplexer, then the port buffer. That is about 400 ps against the 320 ps
that the 650 ps output budget leaves.

Fix
===

The lane output multiplexer became one AND-OR term per bit, with one-hot
select flops for record, result and pass on each lane, replicated eight
times (one copy per 20 output bits) and kept apart from Yosys's register
merging by a keep attribute on their ``always_ff`` block. The placement
stage also runs ``repair_timing -setup`` after ``repair_design``. The lane
hop stays register to register, with only this multiplexer after the lane
register.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Worst setup slack at SS
     - -86.9 ps
     - +33.6 ps
   * - Total negative slack
     - -17.25 ns
     - 0
   * - Register to register / lane inputs
     - +102 / +187 ps
     - +97.4 / +192.4 ps
   * - Synthesized cells (flops)
     - 21,543 (2,845)
     - 21,168 (2,890)
   * - Placed cells without taps
     - 21,756
     - 21,109
   * - Utilization without taps
     - 59.1%
     - 58.5%
   * - SLVT share of placed cells
     - 10.2%
     - 11.3%

The r02 tile's outline is 50.274 by 100.710 um, and 37.0% of its M6 tracks
are free over the tile.

After r02 the worst path is ``u_control.forward_record_select[5]`` to
``fwd_out[107]`` at +33.6 ps: flop 55 ps, buffer 51 ps, OA222 100 ps,
inverter 36 ps, port buffer 44 ps.

Not checked in these runs: clock tree, hold with real clocks, routing and the
FF corner. The early sign-off run on r02 failed one item, the ``scan_out``
false path, which matches no path until the chains are stitched.
