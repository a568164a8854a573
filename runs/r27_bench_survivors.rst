=====================================================
r27: mutants after the bench answered r08's survivors
=====================================================

Run r08 left three survivors that the bench could reach in a short run:
the pair-buffer probe word read from entry i XOR 2
(``ipe_pair_buffer.sv:98``), one constant bit of a window bound
(``ipe_md_decode.sv:94``) and one slot of the one-sweep following window
(``ipe_update_sequencer.sv:62``). The bench now has a check for each, and
``make mutants THREADS=4`` (``signoff run signoff/ipe_top.toml -j 4 --only
lock,design,bench,mutants``) ran on the branch with the RTL unchanged.

Survivors and the checks that answer them
-----------------------------------------

r08 let the two window survivors stand because "the exact slot depends on
cycle-level timing that the specification leaves free". The specification
does not leave it free. Section "Send slots" says that the sequencer gives
a quote "the earliest free reservable slot inside its window, and the
burst's cut reports the outcome of that choice". Section "The cut" closes
the cut only for a quote that "cannot get a slot there". Section "The
sequencer pipeline" fixes the cycle of the decision, and "No beat is
decided in a recompute's cycle 0". What is left open is the timing of
register reads and the port cycle of a pair-buffer write-back, and neither
takes part in the cases below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Behaviour against the specification
     - Check
   * - ``ipe_pair_buffer.sv:98``, probe word from entry i XOR 2
     - A register read of a pair with a buffer entry returns another
       entry's word. Section "Coalescing and the pair buffer" says that it
       returns the buffered quote.
     - ``+test=pair_buffer`` fills all eight entries and reads the pair of
       each entry twice, once while entries 0 to 4 still wait for their
       lane reads and once after every lane read of the closed cut, ahead
       of the write-backs.
   * - ``ipe_md_decode.sv:94``, one constant bit of a window bound
     - Slot 32 (n = 2), the deadline of every pair with a = 5, drops out of
       the window of a quote given as (5, b) in the second holding entry.
       Section "Update windows" puts the deadline at L - 3 - a, and section
       "Quotes and the canonical pair" makes (b, 5) and (5, b) one pair,
       so the quote must reach the same cut in either order.
     - ``+test=far_pair`` sends (5,15) and (15,5) alone at each of 40 phases,
       four rounds each, so that both orders meet both holding entries, and
       requires the same cut in all four.
   * - ``ipe_update_sequencer.sv:62``, one slot of the one-sweep following
       window
     - A quote held in the decision stage across cycle 0 takes slot 5 of
       the next timeline where slot 4 is free and reservable. Its own cut
       does not move, but a later quote whose window then has no free
       slot waits and lands one cut later.
     - ``+test=far_pair`` books the next timeline so that (4,14) waits
       across cycle 0, then sends (15,15) at 20 phases and requires the
       same cut as in a reference round in which (4,14) comes after
       cycle 0.

Each check was seen to fail on a copy of the RTL outside the repository,
built with the bench's Verilator command, with the change applied to
each entry of the pair buffer alone and to all eight together, and with
the two window changes made as signoff draws them (bit 32 of the forward
window in the second decoder, slot 4 of the following window). The real
RTL passes every run.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Runs that fail
   * - entry i read from entry i XOR 2, i = 0 to 3 and 5 to 7, one at a time
     - ``test=pair_buffer``
   * - entry 4 read from entry 6, and all eight entries together
     - ``test=windows`` and ``test=pair_buffer``
   * - bit 32 of the forward window dropped in the second decoder
     - ``test=far_pair`` (phase 8, fourth round)
   * - slot 4 of the following window dropped with one sweep
     - ``test=far_pair`` (phase 12, held round)

A run may now list several tests, each after a core reset, because
signoff takes at most twelve runs. ``tiebreak`` and ``visited`` share one
run, and ``+test=pair_buffer`` has its own.

Result
------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 693 s
           note: survivor 1 (all): rtl/ipe_update_sequencer.sv:627: u_sequencer.rejected_carry stuck at 0
           note: survivor 93 (control): rtl/ipe_update_sequencer.sv:655: u_sequencer.decided stuck at 0 ...
           note: survivor 95 (control): rtl/ipe_update_sequencer.sv:565: u_sequencer.u_edge_table.rst stuck at 1 ...
           note: survivor 105 (control): rtl/ipe_tile_control.sv:41: 'sweeps_left_q != 2'd0' stuck at 1 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r27
   * - Mutants caught over all modules (bar 85% of 30)
     - 26 (86.7%)
     - 29 (96.7%)
   * - Mutants caught in control logic (bar 70% of 20)
     - 17 (85%)
     - 17 (85%)

In this draw the pair-buffer mutant sits at entry 4, which
``test=windows`` catches as well, and the two window mutants are caught
by ``test=far_pair``. The copies above show that the mutant at any other
entry passed every run before ``+test=pair_buffer``. The four survivors
are those of r08 that no short run reaches or that are equivalent at the
ports: the upper halves of the 32-bit counters, the clear of a slot's pair
and the extra result record of tile 13. The twelve runs now simulate
200 us against 166 us before (``+test=far_pair`` grew from 27 to 57 us and
``+test=pair_buffer`` takes 4 us).

Not run
-------

Coverage, gate-level simulation and the rest of sign-off were not run
here. The held-quote check relies on the measured offset between the end
of a burst and the next cycle 0 (ten idle cycles put the first quote in
cycle 1). A change of that offset would leave the check passing without
reaching the held case, so it is worth running again on the mutated copy
after any change to the sequencer or the output stage.
