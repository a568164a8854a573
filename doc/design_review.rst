========================
Naos-IPE design review
========================

The plan was reviewed before any design work by reviewers who had no part
in it and who had only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show with a failing case. The plan was fixed as the table below
states, and the specification and the interface specification describe the
fixed design. Later work that changes the architecture gets the same
review.

Rows DR-1 to DR-10 are the review of the plan. Rows DR-11 to DR-13 are cases
found while the interface was specified. A high severity means a wrong
burst, a lost or repeated transfer, or a missed sign-off target. Runs of the
top testbench are named by their plusarg, unit tests by their folder under
``tests/`` and their case, and flow runs by their name in ``runs/``. The
model check of the update order and its own counterexamples are in the
specification (Model check of the update order).

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Recompute R runs two sweeps and last reads pair (0, 15) in cycle 30.
       A new value of the pair reaches tile 15 in cycle 46 at the earliest,
       so if R + 1 waited for its cut to land it would start in cycle 47
       instead of 40. Every pair with d of 12 or more does the same.
     - high
     - R + 1 starts on schedule. Each pair of its cut has a send window that
       lands it after R's last read and before R + 1's first read.
     - ``+test=far_pair``, and ``tests/tile_chain``, which drives updates in
       every legal slot of back-to-back recomputes and fails a schedule
       that splits a recompute
   * - DR-2
     - Twenty quotes on (0, 8 to 15), (1, 10 to 15), (2, 12 to 15) and
       (3, 14 to 15) all have windows inside cycles 22 to 37, which hold 16
       slots. Either the next recompute slips past 40 cycles or a later
       quote lands while an earlier one still waits, which breaks the cut.
     - high
     - A quote reserves its slot when it is decided. The first quote that
       finds no slot closes the cut, and it and later quotes go to the
       following cut.
     - ``+test=front_burst``, and ``tests/sequencer`` case ``burst_dr2``
   * - DR-3
     - Outright bids of 100 on month 0 and 85 on month 1, and a bid of -12
       on the spread that buys month 1 and sells month 0. Month 1's best
       becomes 88 in sweep 1 and
       month 2 builds on it in sweep 2. Reading month 1's predecessor from
       the sweep-1 records gives its outright, so the chain reads 1 then 2
       at 85 plus the spread while the price is 88 plus the spread.
     - high
     - The records that leave in sweep s carry the state before sweep s. A
       state whose mask holds j months was set in sweep j - 1, and the path
       builder walks the sweep-3 and sweep-2 tables by mask size.
     - ``+test=sweeps``, and ``tests/test_model.py`` with case
       ``tests/cases/dr3_chain.json``
   * - DR-4
     - Market data arrive every cycle on distinct pairs. Every cycle is an
       accept write, so no lane read gets the edge-table port, or a taken
       beat has nowhere to be written. A register read of the edge table
       never completes.
     - high
     - The port serves a lane read, a register read, a pair-buffer
       write-back and a beat's write, in that order. ``md_ready`` is low
       when the port cycle that it would promise is taken, and a register
       read is granted within 7 cycles.
     - ``+test=windows`` and ``+test=workload``, and ``tests/sequencer``
       cases ``booked_lane_reads`` and ``sustained``
   * - DR-5
     - A second quote on (0, 1) arrives in cycle 2 while the first waits for
       its window (slots 15 to 37). If a conflict stalled the port, all
       market data would wait up to 35 cycles behind one spread.
     - medium
     - A buffer of eight entries keyed by pair holds such quotes, and a
       later quote of the same cut replaces one. ``md_ready`` falls when the
       buffer is full, or when a quote on a buffered pair waits for its
       write-back and the holding queue fills behind it.
     - ``+test=repeat_pair``, and ``tests/sequencer`` cases ``repeat_dr5``
       and ``ordering_cases``
   * - DR-6
     - With 450 ps outside in each direction, 70 ps remain for the pair
       decode and a lookup among 256 pending bits that feed ``md_ready``,
       which take about 200 ps at SS.
     - medium
     - A beat is captured into a two-entry holding queue without waiting
       for ``md_valid``, and ``md_ready`` is driven from a flop gated only
       by the core reset synchronizer.
     - the top's placed timing (runs r03 and r04), and sign-off timing of
       the ``md_*`` ports in ``func`` in ``make signoff``
   * - DR-7
     - The core loads 0x1234 into its read-data register and raises its
       acknowledge. A core reset clears both while the acknowledge is in the
       register side's synchronizer, so the host gets ``reg_ack`` with 0. A
       ``reg_rst_n`` pulse likewise clears the held address while the core
       still acts on it.
     - high
     - The held address, write data and read data have no reset and load
       only on a handshake step. The interface specification states the
       outcome of each reset alone on a transfer in flight.
     - ``+test=core_reset`` and ``+test=reg_reset``
   * - DR-8
     - ``rst_n`` falls and ``md_ready`` stays high for the synchronizer's two
       or three cycles, so beats are taken and then cleared. The edge table
       still holds them, and its window later shows quotes that the tiles
       never got.
     - medium
     - A reset takes effect when its synchronizer asserts, and every port of
       its domain closes in that cycle, a cycle before the distributed copies
       reset the logic behind it. Each edge-table word has a valid bit in
       flops, cleared by the core reset.
     - ``+test=core_reset``, ``+test=reg_reset`` and ``+test=windows``
       (every word reads valid 0 after the reset), and ``tests/sequencer``
       cases ``reset_mid_traffic`` and ``after_reset``
   * - DR-9
     - At FF the own-record register that drives a lane multiplexer is
       clocked 40 ps before the next tile's lane register, the clock pins
       differ by 20 ps, and 5% OCV on 200 ps adds 20 ps. Hold needs about
       95 ps and about 80 ps is there. The nets abut, so only a new tile
       layout could fix it.
     - high
     - The lane registers and every register that feeds a lane multiplexer
       form one skew group within 10 ps, and the lane input's minimum delay
       comes from the whole hold equation.
     - run r05, which measured a group spread of about 10 ps, and the flat
       hold run of ``make signoff``. The tile's clock tree builder has no
       skew groups, so the tree stage does not enforce the 10 ps. In run r17 the
       flat run at FF held the lane hops by +93.6 ps, the U-turn by
       +138.5 ps and the chain ends by +32.5 ps, with a group spread of
       8.1 ps at FF and 11.1 ps at SS. Since commit 646130d the tile's hold
       ECO stage moves the leaf buffers at both ends of the group to another
       threshold voltage until it spreads at most 9 ps at SS (8.6 ps on
       r22's tile in run r24; the top is not yet rebuilt on it).
   * - DR-10
     - About 115 mW over 460 by 216 um is 1.15 W/mm^2, near 2% drop with one
       source point per bump. A bump cell over the path memories feeds
       about 4.8 mW of SRAM and 2 mW of logic, about 4.6%. The tile's band
       without M6 signal wires also had no M6 power.
     - high, estimate
     - Each bump is the set of points where the M9 straps pass under its
       16 um pad, the M8 and M9 mesh covers the SRAMs, the SRAMs stand
       apart, and the tile's M6 power straps cross its band, which grows to
       40% of its height.
     - signoff's ``ir`` at both levels in ``make signoff``, and ``make
       check-physical-top``, which adds the two levels' drops. In the whole
       sign-off of run r17 the top dropped 0.756% on VDD and 1.847% on VSS,
       and the sums were 1.065% and 2.144%.
   * - DR-11
     - A register read is given the edge-table port in cycle s - 2 of a
       reserved slot s. The lane read moves later, and for (0, 15) in its
       last slot 37 the update reaches tile 15 after R + 1's first read, so
       R + 1 uses the new value in tile 0 and the old one in tile 15.
     - high
     - A lane read is never delayed. Slots with s mod 8 = 7 are never
       reserved, so every eighth port cycle is free of lane reads and a
       register read gets the port within 7 cycles.
     - ``+test=windows`` and ``+test=workload``, ``tests/sequencer`` case
       ``booked_lane_reads``, and ``make model`` (``sequencer_pipeline``
       with fault 3)
   * - DR-12
     - A quote on (3, 5) is followed by one on (5, 3). Stored as two words
       with two reservations, both are sent and tiles 3 and 5 keep whichever
       lands last, which follows the slot order rather than the quote order.
       The window also shows two valid words for one spread.
     - high
     - Every beat is turned into its canonical pair at entry, so one spread
       has one word, one valid bit and one reservation, and the later quote
       replaces the earlier.
     - ``+test=range``, ``tests/sequencer`` case ``reverse_pair``,
       ``tests/test_model.py`` with case ``tests/cases/reversed_pair.json``,
       and ``make model`` (both models with fault 1)
   * - DR-13
     - Software reads part 0 of an edge-table word, a new quote on the pair
       is written, and it then reads part 1, so the bid price comes from one
       quote and the bid quantity from the other. A path word overwritten by
       the recompute 16 later between its two parts mixes two leg chains in
       the same way.
     - medium
     - A read of part 0 captures the whole word, with its valid bit, in the
       window's own capture register, and the other parts return that copy.
     - ``+test=windows`` and ``+test=sweeps``
