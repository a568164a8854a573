==========================
Naos-IPE specification
==========================

The design
==========

Naos-IPE is the implied spread-price engine of one product group. It holds
the best bid and offer of a strip of contract months and of the calendar
spreads between them, and for every month it publishes the best bid and
offer that can be built from other quotes. The months are the nodes of a
graph, each outright quote is the seed of its month, and the spreads are the
edges. The engine relaxes this graph in sweeps on a chain of identical tiles
that hold one month each. A top around the chain takes in market data,
schedules the sweeps, follows each result back to its legs and sends out the
implied book.

You set the strip length with the parameter ``MONTHS``. It is 16 as built,
it must be even because the tiles stand in two rows, and 12 or 14 are
accepted. Every figure below is given for 16 and scales with it.

Release 1.1 is built by run r37, one ``make signoff`` from an empty build,
which signs off the tile and leaves the top SIGNOFF OPEN on the parasitics
'tool:' row (``runs/r37_issue25_rebuild.rst``).

.. list-table:: Names
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Relaxation tile, placed 16 times
     - ``ipe_tile`` (instances ``g_tile[t].u_tile``)
   * - Top, with the tiles and three SRAMs
     - ``ipe_top``
   * - Core clock
     - ``clk``, 1.0 GHz
   * - Register-port clock, asynchronous to ``clk``
     - ``reg_clk``, 200 MHz
   * - Resets, both active low
     - ``rst_n`` (core) and ``reg_rst_n`` (register port)
   * - Modes
     - ``func``, and ``shift`` with both clocks at 100 MHz

.. list-table:: Sizes
   :header-rows: 1
   :widths: 34 40 26

   * - Level
     - Measured
     - Run in ``runs/``
   * - ``ipe_tile`` synthesis
     - 21,168 cells, 2,890 flops
     - r02, and the same in r25
   * - ``ipe_tile`` outline
     - 50.112 by 101.520 um, core 49.032 by 100.440 um
     - r09
   * - ``ipe_tile`` at the floorplan
     - scan netlist of 2,834.7 um\ :sup:`2`, 57.6% of the core
     - r09
   * - ``ipe_tile`` routed
     - 3,309.75 um\ :sup:`2` of cells, 67.2% of the core, 4,054 of
       them hold buffers (3,309.75 um\ :sup:`2` and 4,054 in r37)
     - r25, r37
   * - ``ipe_top`` synthesis, without its tiles
     - 43,588 cells
     - r37 (r23 to r36: 44,543)
   * - ``ipe_top`` die
     - 520.56 by 224.64 um, channel 8.64 um drawn and 7.56 um measured
     - r13 (die), r22 (channel), and the same in r37

The requirements ask for about 382,000 placed cells. A tile places at about
22,000 cells with its taps and the top at about 45,500, so 16 tiles give
16 x 22,000 + 45,500 = 397,500, about 400,000 cells, and 14 tiles give
14 x 22,000 + 45,500 = 353,500. Sixteen tiles land about 18,000 cells
above the figure and 14 tiles about 29,000 below it, so ``MONTHS`` stays
16.

You will find the ports, formats and registers in the interface
specification.

What a recompute computes
=========================

Quotes and the canonical pair
-----------------------------

Each market-data beat carries one quote on a month pair (a, b). A pair with
a = b is the outright quote of month a. A pair with a different from b is
the calendar spread that buys month a and sells month b, so its price is
price(a) minus price(b). Every beat that is taken gets the next sequence
number, counting from 1 after the core reset.

The engine stores and sends every quote in canonical form, with a not
greater than b. A beat on (b, a) with b greater than a is turned into (a, b)
by swapping bid and offer and negating both prices. Its quantities and
present bits swap with their sides. A later quote on (5, 3) therefore
replaces an earlier one on (3, 5), and the reverse. A side whose present bit
is clear is carried as given (negated if swapped) and nothing uses its
price.

Price range
-----------

A beat is rejected at entry if a present side has a price whose magnitude
exceeds 2^27 - 1 (134,217,727 ticks), or if a month number is not below
``MONTHS``. A rejected beat changes nothing, is counted, and still
uses its sequence number. A side whose present bit is clear is not checked.

The range keeps every sum in 32 bits. The longest possible path visits all
16 months, so its price is one outright and 15 spreads, 16 terms in all.
Their sum is at most 16 (2^27 - 1) = 2^31 - 16 in magnitude, which fits a
signed 32-bit value. The range is symmetric, so negating a price for the
canonical form or for the orientation of a spread never overflows either. No
adder in the engine needs an overflow check.

The spread file
---------------

Tile k holds 16 entries. Entry m holds the spread between months k and m,
oriented toward k (buy k, sell m), and entry k holds month k's own outright.
For a canonical quote S on (a, b):

- an outright (a = b = k) is written to entry k of tile k as given,
- a spread is written to entry b of tile a as given,
- the same spread is written to entry a of tile b reversed, with bid price
  set to minus the offer price of S and offer price set to minus its bid
  price, and with the quantities and present bits of the two sides swapped.

Only the latest accepted quote of each pair with a sequence number not
greater than the recompute's cut is used. A pair that was never quoted is
absent on both sides.

Candidates and visited masks
----------------------------

A month record carries, for bid and offer, the price, quantity, present bit,
visited mask (bit m set for every month on the path) and predecessor. When
tile k meets the record of month m (m different from k), it reads its entry
m and forms one candidate for each side. The bid candidate exists only if
the record's bid and the entry's bid are both present and the record's
visited mask does not hold k. Its price is the sum of the two prices, its
quantity the lesser of the two quantities, its visited mask the record's
mask with bit k added, and its predecessor m. The offer candidate is formed
in the same way from the offer fields.

The visited mask drops every path that would return to a month it has
already passed, so a path never uses the same month twice.

Order and tie-breaks
--------------------

A candidate replaces a state only if it is better. Present beats absent. For
a bid the higher price is better and for an offer the lower. At equal price
the larger quantity wins, then the lower predecessor. When price, quantity
and predecessor are all equal the state is kept. The order is total on
(price, quantity, predecessor), which is why the order in which a tile meets
the records of one sweep never changes its result.

Two states, and the outright exclusion
--------------------------------------

Each tile keeps two states for each side.

- ``implied`` is the best built from other quotes. It starts absent (all
  fields zero) and is published.
- ``incl`` is the best including the month's own outright. It starts as the
  outright side with visited mask {k} and predecessor k, or absent if that
  side of the outright is absent. It is the record the tile sends in the
  next sweep.

Every candidate updates both states. A published implied quote therefore
never contains the month's own direct quote, because ``implied`` is never
loaded from the outright and every candidate that reaches tile k has a path
that does not visit k.

Sweeps
------

A recompute runs n sweeps, where n is 1, 2 or 3. In sweep s every month's
record is its ``incl`` state as it stood before sweep s, and every tile
meets the record of every other month once. All records of one sweep are
snapshots taken in the sweep's first cycle, so the relaxation is of the
Jacobi kind and a path grows by at most one leg in each sweep. The result of
month k is its ``implied`` state after n sweeps. The visited mask of a
present result holds between 2 and n + 1 months.

The tile
========

Every tile has the same layout. Its month number comes from four strap pins
(``tile_id``) that the top ties.

.. list-table:: Tile units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Spread file
     - 16 entries of 114 bits in flops, one write port fed by the update
       lane, two read ports that load read-ahead registers one cycle before
       use, and one clock gate per entry
   * - Candidate generators
     - two, one on each record lane, each an adder, a quantity minimum and
       the visited-mask test
   * - Best states
     - ``implied`` and ``incl`` for bid and offer, each a three-way compare
       and select of the current state and the two candidates
   * - Tile control
     - input flops for ``ctl_start`` and ``ctl_sweeps``, the sweep and
       drain counter, the read indices and the lane selects
   * - Lane registers
     - one register for each of the forward, reverse and update lanes

The forward lane carries records from tile k to tile k + 1 and the reverse
lane from tile k + 1 to tile k. Each lane output is a multiplexer between
the tile's lane register and its own record, and the select comes from a
flop. Every hop is therefore register to register between neighbours, and a
record crosses a tile in exactly one cycle. The update lane runs from tile 0
toward tile 15 with one register in each tile, and each end tile of a pair
writes the oriented entry as the update passes.

The best-state update is a one-cycle loop. In each evaluation cycle the
state must compare against both candidates and load the winner before the
next cycle's candidates arrive, so it cannot be pipelined, and the lane hop
is fixed at one cycle as well. To keep the compare off the sums, the
candidates are compared with each other and with the state in carry-save
form, with a parallel-prefix carry network that resolves the sign of each
difference. The carry-save reduction of three operands to a sum and a carry
word is described in "A Method of Increasing Digital Filter Performance
Based on Truncated Multiply-Accumulate Units", section 2.2, together with
the Kogge-Stone parallel-prefix adder. "A Novel High Speed FPGA Architecture
for FIR Filter Design", sections 2.2 and 2.3, shows the same split between a
reduction network and one final carry-propagate adder. "An optimized MAC
based architecture for adaptive digital filter", section 4, removes its own
feedback loop by delaying the update, which the best-state loop cannot do
because every candidate must meet the state left by the previous cycle.

Recompute timing
================

Cycles are counted from cycle 0 of a recompute, the cycle in which every
tile drives its own record on both lane outputs.

.. list-table:: Recompute cycles
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Event
   * - -2
     - the top drives ``ctl_start`` high for one cycle, with ``ctl_sweeps``
       valid, and every tile sees it in the same cycle
   * - -1
     - the registered start is high. Each tile reads its entry k, loads
       ``incl`` from the outright, clears ``implied`` and loads its counter
   * - 16(s - 1)
     - sweep s begins. Every tile drives its ``incl`` state as its record on
       both lane outputs
   * - 16(s - 1) + c, c = 1 to 15
     - tile k holds month k - c's record in its forward register and month
       k + c's in its reverse register (an empty record past either end),
       and evaluates both against entries k - c and k + c, which it read in
       the cycle before
   * - 16n + j, j = 0 to 7
     - drain cycle j
   * - L = 16n + 8
     - the earliest cycle 0 of the next recompute

A recompute of n sweeps lasts L = 16n + 8 cycles (``MONTHS`` n +
``MONTHS``/2 in general), so a two-sweep recompute takes 40 cycles.

In drain cycle 0 tiles 0 to 7 put their ``implied`` states on the reverse
lane and tiles 8 to 15 on the forward lane, as result records. In the other
drain cycles the lanes only shift. The top therefore receives month j at
tile 0's reverse output and month 15 - j at tile 15's forward output in
drain cycle j. In every sweep cycle c the top also sees month c's record of
that sweep at tile 0's reverse output, which the path builder uses. The top
feeds tile 0's forward input and tile 15's reverse input with empty records.

The next recompute's cycle -1 falls on the last drain cycle. This is safe
because the results left the states in drain cycle 0.

Updates and the cut
===================

Each recompute uses a cut of the market data. Every beat whose sequence
number is not above the cut is in it and no later beat is, and both end
tiles of a pair and every sweep of one recompute see the same value of that
pair.

The edge table and the update lane
----------------------------------

A quote that is accepted is written to the edge table, one SRAM word for
each canonical pair at address 16a + b, with a valid bit in flops beside it,
unless it has to wait in the pair buffer (see below). The update sequencer
then sends each pair of the cut down the update lane, reading the word from
the edge table as it goes.

Sending in slot s means that the lane-end register drives tile 0's update
input in cycle s. Tile t holds the update in its lane register in cycle s +
t + 1, and if t is a or b it writes the oriented entry at the end of that
cycle. A read in cycle r sees a write made in cycle w only if r is at least
w + 1, so tile t sees the update from cycle s + t + 2.

Tile k reads entries k - c and k + c in cycle c - 1 of every sweep, so a
pair (a, b) with d = b - a of at least 1 is read by both its end tiles in
sweep cycle d - 1. An outright is read in cycle -1 only.

Update windows
--------------

While recompute R runs n sweeps, the sequencer sends the pairs of R + 1's
cut. A send must land after R's last read of the pair and before R + 1's
first read.

R last reads pair (a, b) in cycle 16(n - 1) + d - 1. Tile a is the end that
the update reaches first, so this read must not see the update, which gives
16(n - 1) + d - 1 < s + a + 2 and so the release slot::

    lo = 16(n - 1) + d - 2 - a

R + 1 begins at R's cycle L at the earliest and first reads the pair in
cycle L + d - 1. Tile b is the end that the update reaches last, so it must
see the update by then, which gives L + d - 1 >= s + b + 2 and, because
d - b = -a, the deadline::

    hi = L - 3 - a

An outright (d = 0) is last read by R before R's cycle 0, so its release is
slot 0, and R + 1 reads it in cycle L - 1 at tile a, which gives the same
deadline. When n = 1 the release can come out negative and is then slot 0.
Reservations in R's timeline begin while R - 1 still runs, which is why
the scheduler latches each sweep count one recompute early (see
Scheduling). If R + 1 starts later than cycle L, every
deadline is still met.

With n = 2 the window of (a, b) is slots 14 + b - 2a to 37 - a. The last
column counts the slots that a reservation can take (see below).

.. list-table:: Send windows with n = 2
   :header-rows: 1
   :widths: 20 20 20 40

   * - Pair
     - Release
     - Deadline
     - Reservable slots
   * - (0, 0)
     - 0
     - 37
     - 31
   * - (0, 1)
     - 15
     - 37
     - 20
   * - (0, 8)
     - 22
     - 37
     - 14
   * - (0, 15)
     - 29
     - 37
     - 8
   * - (3, 14)
     - 22
     - 34
     - 11
   * - (5, 10)
     - 14
     - 32
     - 16
   * - (7, 8)
     - 8
     - 30
     - 21
   * - (14, 15)
     - 1
     - 23
     - 18
   * - (15, 15)
     - 0
     - 22
     - 18

Pair (0, 15) has the narrowest window. R + 1 starts on schedule with its far
pairs still on the lane, because each of them meets its deadline.

Send slots
----------

A quote reserves its send slot when it is decided. The sequencer gives it
the earliest free reservable slot inside its window, and the burst's cut
reports the outcome of that choice. A slot is reservable under these rules:

- A slot s with s mod 8 = 7 is never reserved. The edge-table port cycle
  that belongs to it is kept for register reads, which therefore get the
  port within 7 cycles.
- The edge-table read for slot s happens in port cycle s - 2, and the SRAM
  output is registered into the lane-end register.
- A slot of the running recompute's timeline must be at least 7 cycles after
  the decision (s >= d + 7 for a decision in cycle d of that timeline),
  because ``md_ready`` has already promised the port cycles in between.
- A slot of the next recompute's timeline must be at least 3. Slots 3, 4
  and 5 are taken only while the next cycle 0 is far enough away that the
  slot still lies 7 cycles after the decision, which is s >= d + 7 - L with
  L the running recompute's length. Slot 6 and later are always allowed,
  because the next cycle 0 is at least one cycle after the decision.

The first usable slot of the next timeline is therefore 3 early in the
running recompute and moves up to 6 as its end approaches. Slots 0 to 2 are
never reserved, and slots 38 and 39 lie in no window because the latest
deadline is 37. With n = 2 a recompute has 40 slots, and after removing
slots 0, 1, 2, 38 and 39 and the slots 7, 15, 23 and 31, at most 31
sends can be reserved for one cut.

The sequencer pipeline
----------------------

A beat goes through the sequencer in four steps.

.. list-table:: Sequencer pipeline for a beat taken in cycle t
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - t
     - the beat is taken into the holding queue
   * - t + 1
     - it is decoded (range check, canonical pair, send window) and looked
       up in both timelines and the pair buffer
   * - t + 2
     - it is decided: reservation, coalescing, pair buffer, or the closing
       of the cut. A beat that cannot be decided in cycle t + 2 is decided
       in the first later cycle in which the decision stage is free and,
       for a write, the next port cycle is free. The beats behind it follow
       in order.
   * - t + 3
     - its quote is written to the edge table, in its port cycle

``md_ready`` comes from a flop. In cycle t it promises port cycle t + 3 to
the beat, and it is low when that port cycle belongs to a lane read, a
register read or a pair-buffer write-back. The holding queue has two
entries and keeps beats that cannot be decided yet, in order, for example
while a quote waits on the pair buffer. ``md_ready`` is low while the queue
is full. No beat is decided in a recompute's cycle 0, where the two
timelines move on.

The cut
-------

The sequencer keeps two timelines of slots, the running recompute R's (for
R + 1's cut) and R + 1's own (for R + 2's cut), each counted from its
recompute's cycle 0 and using that recompute's sweep count. A quote is first
offered to R's timeline. When it cannot get a slot there, R + 1's cut
closes, and that quote and every later one go to R + 1's timeline. When
R + 1's timeline has no slot either, the quote waits and ``md_ready`` falls
until R + 1 has passed its cycle 0. Before recompute 1 has reached its
cycle 0 there is no timeline and ``md_ready`` stays low.

The cut of R + 1 is the sequence number of the last beat decided while its
cut was open, before R + 1's cycle 0. A beat that cannot get a slot closes
the cut and is not in it. Rejected beats and coalesced quotes count in the
sequence numbers. The burst of R + 1 carries this cut, R + 1's recompute
number and its sweep count. It equals the relaxation above, with that sweep
count, over the latest quote of each canonical pair among beats 1 to the cut
that passed the range check.

Coalescing and the pair buffer
------------------------------

A quote on a pair that already has an unread reservation in the timeline it
belongs to rewrites the edge-table word and takes no new slot, so the single
send carries the latest quote.

A quote that belongs to the next cut, on a pair that still has an unread
reservation of the closed cut, must not overwrite the word that the closed
cut is about to send. It goes into the pair buffer instead, with a
reservation or a coalesced send in the next timeline. The buffer has eight
entries keyed by canonical pair, and each entry stays in the buffer until it
has been written back to the edge table.

- A later quote of the same cut on the pair replaces the buffered quote.
- The pair's lane read of the closed cut sends the edge-table word and marks
  the entry ready. Its write-back to the edge table then takes a free port
  cycle after that lane read, lowest entry first.
- A lane read of the pair after that, while the entry still waits for its
  write-back, sends the buffered quote instead of the edge-table word.
- A register read of the pair returns the buffered quote with valid 1.
- A quote on a pair whose entry is ready waits in the decision stage until
  the write-back is done, and is then decided as usual.

The buffer carries no explicit timeline tag. An entry that is not ready
always belongs to the next cut, because the closed cut's lane read of every
pair falls before the next cycle 0. ``md_ready`` falls while the buffer is
full. While a quote waits on an entry, the beats behind it fill the holding
queue, and ``md_ready`` falls when the queue is full.

Sustained market-data rate
--------------------------

The edge table has one port, and in each cycle it serves one of these, in
this order of priority: a lane read, a register read, a pair-buffer
write-back, and the write of a decided beat. A lane read is never delayed.
``md_ready`` is high only when the promised port cycle is free, so the
engine takes one beat per cycle while the port is free.

Every send costs one port cycle for its lane read, and a coalesced quote
costs none. A quote coalesces only with an unread reservation, so a quote
that arrives after its pair's lane read takes a new slot in the same
timeline, and a pair quoted throughout a recompute is sent several times.
No requirement sets the rate. With n = 2 and no register reads it depends
on the traffic:

- One pair quoted in every cycle is sent as often as its window allows.
  (9, 14), for example, is sent four times in one timeline, in slots 10,
  16, 21 and 26. The quote after the last of these lane reads finds no slot
  and closes the cut, and the quotes after it coalesce into the next
  timeline. The four lane reads take four port cycles and no beat is
  decided in cycle 0, so the engine takes 40 - 4 - 1 = 35 beats in each
  recompute. Over all pairs, one pair gives 31 to 37 beats, and 23 to 27
  with ``MONTHS`` = 12, whose two-sweep recompute lasts 30 cycles.
- Each further pair quoted in every cycle adds its own sends.
- Traffic that quotes a new pair in every beat costs two port cycles a
  beat and gives at most 20 beats in each recompute, so the 31-slot bound
  is never reached.
- Traffic that crowds one part of the strip is bounded by its windows. The
  20 front-month spreads (0, 8 to 15), (1, 10 to 15), (2, 12 to 15) and
  (3, 14 to 15) all have windows inside slots 22 to 37, where 14 slots can
  be reserved. At most 14 of them go into one cut, and the cut closes at the
  first quote that finds no slot. Later quotes go to the next cut, and the
  interval stays at 40 cycles.

The testbench's sustained workload (``+test=workload``) measures the mean
interval between bursts and prints it as ``FIGURE recompute_cycles``. It
must not exceed 40 with two sweeps.

Model check of the update order
-------------------------------

The ordering of quotes between the edge table, the pair buffer, the update
lane and the tiles was model-checked in Murphi before the sequencer RTL was
written. ``make model`` runs both models with rumur, first as written, where
no error may be found, and then once for each planted fault, which must be
reported.

.. list-table:: Models
   :header-rows: 1
   :widths: 22 39 39

   * - Model
     - Covers
     - Leaves out
   * - ``update_order.m``
     - quotes on (0, 1), (0, 2) and (1, 1) of a four-month chain, also given
       as (1, 0) and (2, 0), reserved in either timeline, written to the
       edge table or the pair buffer, sent and written into both end tiles,
       with every tile read of every sweep checked against the cut. At most
       five quotes, two buffer entries, one or two sweeps, and a start one
       cycle late
     - the edge-table port (writes are immediate, lane reads never late,
       write-backs at any cycle after the lane read), register reads,
       rejected beats, prices (a quote's value is its sequence number) and
       the months and pairs that take no part
   * - ``sequencer_pipeline.m``
     - the same quotes cycle by cycle through the holding registers,
       ``md_ready``, both reservation tables, the pair buffer, the
       edge-table port and its claims, register reads of the edge table,
       the update lane and the reads of both end tiles. At most four quotes
       and two buffer entries
     - rejected beats, prices, the register crossing, the months and pairs
       that take no part, and late starts

Both models take the four-month chain, its send windows, the pair buffer
and the end tiles from ``four_month_chain.m``, which ``make model`` inserts
into each.

The pipeline model has the plan's depth, with a beat decided one cycle after
it is taken and port claims made two cycles ahead, which gives leads of 4
slots in the running timeline and at least 2 in the next. The RTL decides a
cycle later and looks its lane reads up a cycle earlier, so its leads (7,
and 3 to 6) are longer. The rules are the same, and the sequencer unit test
checks them at the RTL's depth.

Each counterexample gave one rule of the sequencer.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 8 42 50

   * - Case
     - Counterexample
     - Rule
   * - C1
     - the next timeline's lane read of a pair sends the old edge-table
       word while the pair's newer quote still waits in the pair buffer
     - a lane read of a pair with a ready buffer entry sends the buffered
       quote
   * - C2
     - a quote of a later cut overwrites a buffered quote that the running
       timeline has still to send
     - a quote replaces a buffer entry only within one cut, and otherwise
       waits until the entry is written back
   * - C3
     - a reservation is one cycle too close to its read, so the port cycle
       is already promised
     - a current-timeline slot lies a fixed lead after the decision (7 in
       the RTL)
   * - C4
     - a next-timeline slot is read in a port cycle that is already
       promised, when the next cycle 0 comes early
     - the first next-timeline slot depends on how near the next cycle 0
       can be
   * - C5
     - at full rate a beat is taken on top of a stalled one, because
       ``md_ready`` was set a cycle earlier
     - a second holding entry keeps the stalled beat and the new one in
       order, and ``md_ready`` is low while both are held
   * - C6
     - a register read returns the edge-table word while a newer quote
       waits in the pair buffer
     - a register read of a pair with a buffer entry returns the buffered
       quote with valid 1
   * - C7
     - a register read takes the port cycle of a reserved send
     - confirms lane reads first and no reservation in slots with
       s mod 8 = 7
   * -
     - a quote on (b, a) and one on (a, b) kept apart
     - confirms the canonical pair at entry

Cases C1 to C6 each have a directed case in the sequencer unit test
(``tests/sequencer``, test ``ordering_cases``, with ``buffer_bypass`` for
C1). The top testbench's ``+test=repeat_pair`` drives buffered quotes into
implied prices, ``+test=windows`` reads the edge table under a fully
booked lane, and ``+test=pair_buffer`` reads the pair of every buffer entry
while the other entries wait. The canonical pair is covered by
``+test=range`` and by the unit test's ``reverse_pair``.

Leg chains
==========

The path builder follows every present result back to its source and writes
the chain of months into the bid or offer path memory. The word format is in
the interface specification.

The records that leave the chain in sweep s carry each month's state before
sweep s, so the builder keeps a predecessor table of sweep 2 and one of
sweep 3, each with a bid and an offer predecessor for every month, filled
from tile 0's reverse output (month c in sweep cycle c). A
state whose visited mask holds j months was set in sweep j - 1 from the
record that left in that sweep. For a present result of month k with mask
size M and predecessor p the walk is:

- months[0] = k and months[1] = p,
- for i = 2 to M - 1, months[i] is the predecessor (same side) of month
  months[i - 1] in the table of sweep M - i + 1, so the walk reads the
  tables of sweeps M - 1, M - 2 and so on down to sweep 2,
- months[M - 1] is the outright source, whose sweep-1 record has itself as
  predecessor.

The sweep-1 table is never needed, so the builder has none. A chain of
three months reads the sweep-2 table once, and a chain of four reads the
sweep-3 table and then the sweep-2 table. The reference model walks the
chain in the same way and checks that the walk visits exactly the months of
the visited mask.

As an example, take outright bids of 100 on month 0 and 85 on month 1, a bid
of -12 on the spread that buys month 1 and sells month 0 (entry 0 of tile
1), and a quoted spread between months 1 and 2. In sweep 1 month 1's
``incl`` bid becomes 88 from month 0, and in sweep 2 month 2's implied bid
is built on month 1's record of sweep 2, which carries 88 from month 0. The
mask has three months, so the walk reads month 1's predecessor from the
sweep-2 table and finds month 0. Reading the sweep-1 table instead would
give month 1's outright and a chain that does not match the price.

The builder walks months 0 to 7 as they leave tile 0's reverse output in
the drain, and months 8 to 15, which it keeps from tile 15's forward output,
right after them. Each recompute writes one word for every month and side at
address {recompute number[3:0], month}, so the memories hold the last 16
recomputes. A month's path words are written in the cycle in which its beat
leaves the builder, a cycle before the beat enters the output stage, so all
path words of a recompute are written before the last beat of its burst
does. Once you have seen a burst's last beat you can read its chains.

Output stage
============

The implied book leaves as one burst for each recompute, a header beat and
then one beat for each month in ascending order. The path builder's beats
pass through one register stage on their way east to the output stage. The
output stage holds two burst buffers of 17 entries (a header and 16 months),
and it reads them out in order into the port register, which drives
``ib_valid`` and ``ib_data``. ``ib_ready`` reaches only the load select of
the port register and the read counters.

A recompute starts only when a whole burst buffer is free. The scheduler
counts the buffers promised to recomputes and not yet read out, next to its
launch decision. The count rises at each launch and falls on a release
pulse, which the output stage sends from a register one cycle after the last
beat of a buffer is loaded into the port register. The pulse is late by
that cycle, which can only delay a launch that waits for it.

Scheduling
==========

After the core reset the scheduler launches recompute 1 as soon as it can,
with the sweep count in ``CONTROL``. A launch in cycle x drives
``ctl_start`` in cycle x + 1, which is the recompute's cycle -2, so cycle 0
is x + 3. The scheduler launches R + 1 in R's cycle L - 3 if ``CONTROL`` run
is set and a burst buffer is free, or else in the first later cycle where
both hold.

The sweep count of R + 1 is latched from ``CONTROL`` when R is launched, so
that both timelines know their recompute's sweep count. A write of the
sweep count therefore applies from the second recompute launched after it.
A sweep count of 0 runs one sweep.

Register port
=============

The register port runs on ``reg_clk`` and reaches the core through a
four-phase level handshake, one request level and one acknowledge level,
each through a two-flop synchronizer. The address, write enable and write
data are held on the register side and load only when a new request is
taken. The read data are held on the core side and load only when the core
performs a read. These three held registers have no reset, so that neither
reset alone can corrupt a transfer that the other side is still finishing.
The register port reads the three SRAMs through windows, and a read of the
edge table waits for a port cycle without a lane read (see Send slots). The
protocol, the register map and the outcome of every collision are in
the interface specification.

Resets
======

Each reset pin is asynchronous and passes through a two-flop synchronizer
in its own domain. Every other register that is reset uses a synchronous
reset.

The core synchronizer's output is distributed through six replicated
registers, one for each region (the register crossing, control registers
and scheduler, the sequencer, the path builder, the output stage, and the
south and north rows of tiles). They all load from the synchronizer's
output, so they assert and release in the same cycle, and synthesis keeps
them apart. ``md_ready`` and ``ib_valid`` are gated by the synchronizer's
output itself, so both close in the cycle in which the synchronizer asserts,
one cycle before the distribution registers reset the logic behind them.
Whatever the units do in that cycle is cleared by the reset, and both ports
stay closed until the units have left reset. Each tile registers its
``rst_n`` once more, so the tiles enter and leave reset one cycle after the
rest of the core, and the scheduler waits one extra cycle before its first
launch for that reason. No port accepts a transfer while the logic behind it
is in reset.

The register synchronizer's output resets the register side directly,
because it is one small region. The port takes no request from the cycle in
which that output asserts, and ``reg_ack``, a register, is low from the next
``reg_clk`` cycle.

The core reset clears the edge-table valid bits, the sequence counter, the
recompute number, the burst buffers and the burst credit, the pair buffer,
the counters, the registers on ``clk`` and, in every tile, the states and
the spread-file present bits. A burst partly sent is abandoned. The SRAM
contents are not cleared. The valid bits hide the edge table, and path words
of earlier recomputes may remain. After the core reset ends, recompute 1 is
launched and ``md_ready`` rises in its cycle 1 at the earliest, once its
timeline exists.

The register reset returns the register side of the crossing to idle. The
core keeps running, and market data and bursts continue. The core reset
leaves the register side running, and the crossing raises no acknowledge
while the core is in reset. An access that the core has not performed when
the reset takes effect waits, and is performed once after the reset and
then acknowledged. Neither reset alone produces a repeated or a phantom
transfer.

A four-state simulation in Icarus (``make four-state``, run in CI) holds both
resets with every data input unknown, releases them, and checks that
``md_ready``, ``ib_valid``, ``reg_ack`` and ``scan_out`` are known from the
third ``clk`` edge after ``rst_n`` rises (two synchronizer stages and the
distribution register) and from the second ``reg_clk`` edge after
``reg_rst_n`` rises.

Clocks, scan and test
=====================

Every register runs on ``clk`` or ``reg_clk``. Clock gating is used
throughout, with the kit's integrated gate behind a wrapper whose test
enable is driven by ``test_mode``, so every gate is on in ``shift``. In
``func`` the scan enable and test mode are held at 0 by case analysis. In
``shift`` the scan enable is held at 1, and test mode is left free with the
tester's port budget, because the timer passes no clock edge through a gate
whose test enable is held at 1. Every register is then clocked in both
modes, and the flow's gates (``make ipe_tile-gates``) and ``make
flat-timing`` fail on a register without a clock edge or an unconstrained
endpoint.

The top's ``clk`` tree starts at the ``clk`` pin on the south edge and
reaches the clock pins of row 0 through the south strip and those of row 1,
whose control pins face north, through the north strip. Tiles 7 and 8 are
chain neighbours fed from different strips, so the 20 ps neighbour rule
binds the two strips to each other at the east end. Each tile builds its own
tree from its south clock pin. The ``reg_clk`` tree drives only the register
port on the north edge. The tile's measured tree is in the clock budgets
below.

Scan is full, with synchronous reset and chains of at most 600 flops that
never mix clocks. Each tile has six chains on its south edge, of 481 or 482
flops each (2,890 in all), stitched by location after placement (run r05).
The kit's scan flop (SDFH) has only an inverted output, and each flop's QN
drives the next scan input, so the data inverts at every flop and a chain of
odd length inverts from end to end. The flow writes each chain's length and
parity to ``flow/ipe_tile/scan_chains.tsv``, and a shift test must take its
expected data from that table. The top's own flops are stitched into
eighteen ``clk`` chains and one ``reg_clk`` chain, and the top brings every
tile chain to its own pair of ports. In ``func`` the scan outputs carry no
data and have a false path for that reason.

Floorplan
=========

Tile
----

The tile is a rectangle twice as tall as wide. The floorplan sizes its core
from the cell area after the scan swap, before taps and repair buffers, at
58% utilization and an aspect of 2, with a 0.54 um margin on each side. It
rounds the die width to a multiple of 0.432 um (8 sites and 9 M5 tracks)
and the height up to a multiple of 2.16 um (8 rows and 45 M4 tracks), so
that every copy of the tile has its pins on the top's tracks in either
orientation. Run r09 gave the outline that the tile has kept since:

- the scan netlist of 2,834.7 um\ :sup:`2` at 58% needs 4,887.4
  um\ :sup:`2` of core,
- (w - 1.08)(2w - 1.08) = 4,887.4 gives a die width w of 50.24 um,
  rounded to 116 x 0.432 = 50.112 um,
- the core width of 49.032 um then needs 99.68 um of core height, or
  100.76 um of die, rounded up to 47 x 2.16 = 101.520 um,
- the core is 49.032 by 100.440 um (4,924.8 um\ :sup:`2`), which the scan
  netlist fills to 57.6%.

After routing the cells take 3,309.75 um\ :sup:`2`, 67.2% of the core
(sign-off of run r25). The 475 um\ :sup:`2` added after the floorplan are
the clock tree, the repair buffers and 4,054 hold buffers of 295.5
um\ :sup:`2`, which Tile ports below places and explains.

Lane data cross the tile from west to east, with the spread file and the
candidate generators between the lanes. Every lane bit has its west pin and
its east pin at the same offset on M4, so that abutted tiles connect without
routing in either orientation. Each edge carries 443 lane pins (160 forward,
160 reverse and 123 update), 886 on the two edges together. M4 runs
horizontally at a 0.048 um pitch, so the 101.52 um edge offers 2,115
tracks. A pin on every fourth track leaves three routing tracks between
pins and places all 443 in 85 um of the edge. Clock, reset, tile number, sweep
control and scan pins (23 in all) are on the south edge on M5.

The tile routes on M1 to M6. Its M6 signal wires stay out of the northern
40% of the tile, where only its M6 power straps cross, so that the top can
run its own M6 wires over the band. The requirement is that a third of all
M6 tracks stay free, so the straps may take fewer than one band track in six
(0.4 times 5/6 is one third). The power grid is M1 and M2 rails with M5 and
M6 straps over the whole tile, and the tile's supply pins are its M6 straps.

Top
---

The top places two abutted rows of eight tiles with a channel of at most 10
um between them.

- Row 0 holds tiles 0 to 7 from west to east in R0, with its M6 band on the
  north side beside the channel.
- Row 1 holds tiles 8 to 15 from east to west in R180, so its band is also
  beside the channel and the control pins of both rows face the die's outer
  edges.
- The lanes turn at the east end, where a strip of the top routes tile 7's
  east pins to tile 8's, and both chain ends meet the top logic at the west.
- The three SRAMs stand west of the array with their pins facing east
  toward the logic. The macros have their pins on their own west edge, so
  they are placed mirrored (MY).
- The edge table and the update sequencer are beside tile 0, because the
  update lane starts there. The path builder and the path memories are
  between the two chain ends and apart from the edge table, so that no
  supply bump feeds more than one SRAM.
- The output stage is in the east strip. The bus to it runs east over the
  M6 bands beside the channel.
- Thin strips along the south and north edges carry the clock, reset,
  sweep controls and tie cells to the south pins of each row.
- Market data enters on the west edge, the implied book leaves on the east
  edge, and the register port is on the north edge.

The top's floorplan stage sizes the die from the tile outline and its own
strip widths. Run r13 first built the die of 520.56 by 224.64 um, which
the outline of r09 and the strips of that run still give.

.. list-table:: Top die
   :header-rows: 1
   :widths: 30 30 40

   * - Part
     - Size
     - Contents
   * - West strip
     - 59.184 um wide
     - the three SRAMs (16.72 um wide, 84 um and 42 um tall) and the top
       logic
   * - Eight tiles
     - 8 x 50.112 = 400.896 um
     - row 0 from x = 59.184 um
   * - East strip
     - 60.48 um wide
     - the U-turn corridor and the output stage
   * - Die width
     - 520.56 um
     - 9,640 sites of 0.054 um
   * - South and north strips
     - 6.48 um each, as drawn
     - clock, reset, sweep controls and ties
   * - Two rows of tiles
     - 2 x 101.52 = 203.04 um
     -
   * - Channel
     - 8.64 um, as drawn
     -
   * - Die height
     - 224.64 um
     - 832 rows of 0.27 um

The east strip begins where row 0 ends, at x = 460.08 um. The output
stage's region starts 1.08 um of halo and 12.96 um of U-turn further east,
at x = 474.12 um, and is 46.44 um wide. A placement blockage of 12.528 um
between the two, from x = 461.376 um, keeps the U-turn free of cells.

Each of the 443 lane nets of the U-turn climbs about 110 um from tile 7's
east pins to tile 8's. The global route stage buffers every one of them
once repair is done: a BUFx4 beside the driving tile's pin and a BUFx2
beside the receiving tile's pin, in a 2.16 um column that the stage opens
at the west side of the blockage. Every tile pin then drives or receives a
stub of about 2 um with a sharp edge, which is the load range in which the
tile's Liberty views follow flat timing, and the long wire lies between two
top cells.

Tile 8 stands in R180, so a pin near tile 7's bottom meets its partner near
tile 8's top, and the U-turn nets run 17 to 190 um between their buffers.
Every one of them has its midpoint at the height of the channel between the
rows. In run r28 the longest reached their capture buffers with 509.5 ps
edges at SS against the 320 ps limit. The global route stage therefore puts
a BUFx4 repeater on each U-turn net longer than 90 um (272 of the 443), in
a band of the blockage 20 um high around the channel's height that it
opens for them, so that no part of a U-turn net is longer than about
95 um.

Row 0 stands at (59.184, 6.48) um. Row 1 is placed at the nearest origin
where its pins fall on the top's M4 and M5 tracks and its cells on the
sites, which is (58.968, 115.56) um, 0.216 um west of row 0 and 1.08 um
lower than drawn. The channel is therefore 7.56 um (``make
check-physical-top``, run r22), within the 10 um limit, and the north strip
is 7.56 um as well.

The top routes on M1 to M7 and uses M8 and M9 only for power. The chip feeds
the engine from its bump array, one VDD and one VSS bump in each 50 by 50 um
cell, each a 16 um square pad. The power sources for the top's IR analysis
are the points where the M9 straps pass under each pad, never whole straps.
The M8 and M9 mesh covers the whole die, SRAMs included. Power below gives
the bumps that land on the die and the drop they leave.

Budgets
=======

Clock
-----

.. list-table:: Clock budgets
   :header-rows: 1
   :widths: 34 30 36

   * - Budget
     - Value
     - Measured
   * - Tile insertion delay, clock pin to flop
     - at most 350 ps, planned 250 ps
     - 198.0 to 232.9 ps at SS, 117.9 to 143.1 ps at FF (r37, the tile
       alone, routed and extracted)
   * - Top root to a tile clock pin
     - at most 595 ps less the latest tile insertion less 30 ps, which
       is 342.5 ps at SS and 426.7 ps at FF in r37
     - up to 245.7 ps at SS and 173.1 ps at FF (r37)
   * - Top root to any flop, through a tile
     - at most 595 ps
     - 507.0 ps at SS, 320.0 ps at FF (r37)
   * - Skew inside a tile
     - 80 ps
     - 34.9 ps at SS, 25.2 ps at FF (r37)
   * - Skew across the top
     - 100 ps
     - 84.8 ps at SS and 56.8 ps at FF (r37)
   * - Clock-pin arrival of chain neighbours, tiles 7 and 8 included
     - within 20 ps
     - 5.6 ps at SS, 5.9 ps at FF (r37)
   * - Lane skew group (lane registers and every register feeding a lane
       multiplexer)
     - within 10 ps
     - 8.6 ps at SS, 6.4 ps at FF (r37)

The figures of r37 come from flat timing of the routed engine, which times
every register of ``clk`` in both levels with the extracted parasitics.
The tile's figures come from its own extraction after the hold ECO.

The 245 ps from the top root to a tile clock pin in the first plan was a
split of the 595 ps, taken with the tile's 350 ps limit. The requirements
bind three figures instead: the top root to every flop, tile registers
included, the tile's own insertion delay, and the skew across the top.
Flat timing measures all three over every register. A tile's clock pin is
therefore budgeted at 595 ps less the latest insertion at that corner, less
a margin of 30 ps, and chain neighbours stay within 20 ps. Flat timing takes
the insertion as the latest register arrival inside any tile less that
tile's pin arrival, which is 222.5 ps at SS and 138.3 ps at FF in r37. The
budget is then 595 - 222.5 - 30 = 342.5 ps at SS and 595 - 138.3 - 30 =
426.7 ps at FF. The tile alone, timed from an ideal clock edge at its pin,
gives 232.9 ps and 143.1 ps, which would set the budget about 10 ps
lower. The budget follows the tile, so a tile rebuilt with a later latest
insertion lowers it. In r37 every tile pin is at least 96 ps inside it, and
the skew across the top, 84.8 ps at SS in r37, is the
figure that binds the tree.

The tree builder drives the registers behind each late clock gate of the
output stage from the gate's root net, which carries a double-spacing rule.
The global route stage takes that rule off the 208 such nets, since it
cost the detailed route two hours in run r25, and cuts each net of more
than 16 registers in two (166 nets), each half with its own buffer at its
centre. Routed whole and without the rule, such a net ran 81 of its 110 um
on M2 and M3 and reached 60.87 ps at TT on three clock pins in run r28,
against the 60 ps limit.

The tiles' H-tree runs in the channel on M4 and drops to each pair of tiles
on M7. The global route stage writes the guides of its eight leaves itself,
as one M7 column over each tile pin, because the router had run them up to
30 um to the side with M6 jogs. In run r26 the leaves came out 211.9 to
212.8 um long, against 212.5 to 260.8 um in r25, and the tile clock pins
of run r28 reach 245.2 ps at SS with chain neighbours 10.4 ps apart.

The tile's clock tree builder has no skew groups, so the lane group's 10 ps
is measured after the tree is built and not enforced by it. The tile's hold
ECO stage narrows the group after routing: it moves the leaf buffers of the
latest group registers to SLVT and those of the earliest to RVT until the
group spreads at most 9 ps at SS (run r24, 10.4 to 8.6 ps with five
leaves). The flat hold run checks every hop with the real latencies.

Lane hop hold
-------------

A hop runs from a register in tile k that drives a lane output (a lane
register or a register that feeds a lane multiplexer) to the lane register
in tile k + 1. The tiles abut, so there is no wire to absorb hold, and at FF
the hop needs::

    t_cq + t_mux + t_in  >=  d_pin + d_group + d_ocv + 8 ps + t_hold

The terms are:

- ``t_cq`` and ``t_mux``, the launching register's clock-to-output and the
  lane multiplexer to the output pin,
- ``t_in``, the capturing tile's path from its input pin to the lane
  register,
- ``d_pin``, the later arrival of the clock at the capturing tile's pin, at
  most 20 ps,
- ``d_group``, the spread of the skew group, at most 10 ps,
- ``d_ocv``, 5% OCV on the clock path that the two registers do not share,
  early on the launch and late on the capture,
- 8 ps of hold uncertainty and the capturing flop's hold time.

The tile's budgets allow 15 ps for ``d_ocv``, which is 5% of 300 ps of
unshared clock path at FF on the two sides together. The flat hold run
checks the real latencies on every hop, the U-turn and the chain ends
included. In r37 it gives +99.0 ps on the hops, +165.3 ps at the U-turn and
+19.5 ps at the chain ends, at FF.

Tile ports
----------

The lane budgets are measured from the clock edge at the tile's lane
registers rather than at its clock pin. Every register on a hop belongs to
the skew group, so the tile's own insertion delay cancels across the hop.

.. list-table:: Tile port budgets
   :header-rows: 1
   :widths: 40 20 20

   * - Ports
     - Max
     - Min
   * - Lane inputs (``fwd_in``, ``rev_in``, ``upd_in``)
     - 650 ps
     - -45 ps
   * - Lane outputs (``fwd_out``, ``rev_out``, ``upd_out``)
     - 650 ps
     - 0 ps
   * - Control inputs (``rst_n``, ``tile_id``, ``ctl_start``,
       ``ctl_sweeps``)
     - 500 ps
     - 0 ps

A hop has 1000 ps less 30 ps of setup uncertainty and 20 ps of neighbour
skew, which leaves 950 ps. Each side gets at most 320 ps, the launching tile
from its register's clock to its output pin and the capturing tile from its
input pin to its register, setup included. The two sides take 640 ps and the
remaining 310 ps cover the skew group and setup OCV on both clock paths (5%
of at most 595 ps each, 60 ps), with the rest as margin for the agreement
between the Liberty models and flat timing. Each side's maximum external
delay is 1000 - 30 - 320 = 650 ps.

The minimum budgets split the hold equation. The output minimum of 0 ps
makes the launching side's ``t_cq + t_mux`` non-negative. The input minimum
takes away the terms that the launching side cannot see, 0 - 20 - 10 - 15 =
-45 ps. The capturing tile's own hold check then adds the 8 ps and the
flop's hold, so ``t_in`` must be at least 53 ps plus the hold time.

That minimum delay leaves out the launching neighbour's own ``t_cq +
t_mux``, which the output minimum only holds at or above 0 ps. The tile's
hold repair therefore builds the whole 53 ps and the hold time into
``t_in`` with hold buffers, although in the engine every hop also has the
neighbour's clock-to-output and lane multiplexer, and flat hold on the hops
is +99.0 ps at FF (run r37). The hold buffers are the repair's ``hold``
instances (BUFx2 in RVT, 0.0729 um\ :sup:`2` each). On the routed tile of
run r25 each chain of them was followed back to its source and on to its
endpoints:

.. list-table:: Hold buffers in the routed tile (run r25)
   :header-rows: 1
   :widths: 70 30

   * - Where they sit
     - Buffers
   * - Lane-input paths from ``fwd_in``
     - 770
   * - Lane-input paths from ``rev_in``
     - 745
   * - Lane-input paths from ``upd_in``
     - 581
   * - Shift paths, from a flop's output to the next flop's scan input
     - 1,931
   * - Paths from ``scan_in``, ``scan_en``, ``rst_n``, ``ctl_start``,
       ``ctl_sweeps`` and ``tile_id``
     - 27
   * - All (r05: 4,161)
     - 4,054

Of the lane-input buffers, 1,653 sit between the input pin and the AND
gate of the lane register's synchronous reset, and 443, one per lane bit,
between that gate and the register. The shift-path buffers meet hold on
the direct scan connections between flops, where the repair keeps 5 ps
more margin, and do not depend on the lane budgets. The lane-input buffers
are 2,096 per tile, 152.8 um\ :sup:`2` or 4.6% of the tile's cell area,
and 33,536 in the engine.

The fix is to count the neighbour's earliest output arrival, from the
tile's min view at FF, in the lane inputs' minimum delay, which removes
most of them. It rebuilds both levels and gains area and power only, so
release 1.1 keeps the buffers.

The control inputs come from top registers across up to about 400 um of the
south or north strip. The top gets 500 ps to reach the farthest tile, and
the tile keeps 1000 - 30 - 500 = 470 ps to its input flop, which is the
first register behind every control pin. The minimum of 0 ps makes the top
responsible for the skew between its control registers and the tiles.

Top ports
---------

.. list-table:: Top port budgets in ``func``
   :header-rows: 1
   :widths: 40 60

   * - Interface
     - External delay, each direction
   * - Market data (``md_*``)
     - 450 ps
   * - Implied book (``ib_*``)
     - 500 ps
   * - Register port (``reg_*``, against ``reg_clk``)
     - 2.0 ns

``md_data`` is loaded into every empty entry of the holding queue without
waiting for ``md_valid``, which only marks the entry full. ``md_ready`` is
driven from a flop, gated only by the core reset synchronizer's output. With
450 ps outside in both directions, the 520 ps left inside a cycle are then
spent on short flop-to-pin or pin-to-flop paths, and no decode of
``md_data`` reaches ``md_ready``. In ``shift`` every port
has 4.0 ns each way.

Critical loop
-------------

The best-state loop must close within 1.0 ns at SS, 0.63 V and 100 C with
scan flops, clock gates, 5% OCV and 30 ps of uncertainty. At the first
placement the loop's placed timing must already be within 5% of the period.

Power
-----

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add, as 2% for the top and 1% for the tile. The
fakeram_256x128 counts 6 mW and each fakeram_256x64 4 mW. SLVT cells are at
most 35% of each level's cells, with LVT for flops and clock buffers and RVT
for recovery. The ECO stages on the routed databases depart from that on a
few cells, since a threshold-voltage swap keeps every wire: at the top, the
driver of a clock pin whose slew passes 57 ps at TT, the clock cells over
late registers and late tiles (four in run r37), and the driver of each
net with a standard-cell input over 300 ps at SS (none in run r37) go to
SLVT, and the H-tree's branch buffers over early tiles go to RVT unless a
tile pin below would then pass 245 ps (none in run r37); in the tile, the leaf buffers at the two ends of the lane skew group
go to SLVT or RVT (five in run r24), and the hold ECO moves flops on short
paths to RVT.

.. list-table:: Static IR drop (run r37, sign-off's ir at each level and
   their sum from ``make check-physical``)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - VDD
     - VSS
     - Limit
   * - ``ipe_tile``
     - 0.319%
     - 0.297%
     - 1%
   * - ``ipe_top``
     - 0.859%
     - 1.845%
     - 2%
   * - Sum
     - 1.178%
     - 2.142%
     - 3%

The top's VSS drop is 2.6 times its VDD drop, although both rails carry the
same current, because fewer VSS bumps land on the die and they stand
farther in from its edges. The chip's array has one VDD and one VSS bump in
each 50 by 50 um cell, the VDD pad centred at (12.5, 12.5) um of the cell
and the VSS pad at (37.5, 37.5) um. The top's bump stage
(``flow/scripts/top_bumps.tcl``) takes the die origin on a cell corner and
counts a bump whose 16 um pad reaches over the die:

- VDD pads stand at x = 12.5 + 50i um. A pad's west edge, x - 8, lies
  west of the die's east edge at 520.56 um for i = 0 to 10, which gives 11
  columns. The rows at y = 12.5 + 50j reach j = 4 (212.5 - 8 = 204.5 is
  below 224.64), which gives 5 rows and 55 bumps.
- VSS pads stand at x = 37.5 + 50i for i = 0 to 9 (the next, 537.5 - 8 =
  529.5, is past the edge), 10 columns, and at y = 37.5 + 50j for j = 0 to
  3 (237.5 - 8 = 229.5 is past 224.64), 4 rows and 40 bumps.

Each bump feeds the two M9 straps of its rail that pass 5 um either side
of its centre, at three points on each, so the top's sign-off reads 330
VDD and 240 VSS feed points (``flow/ipe_top/power_sources.toml``).

.. list-table:: Outermost bump centres, distance in from each die edge (um)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Rail
     - West
     - East
     - South
     - North
   * - VDD
     - 12.5
     - 520.56 - 512.5 = 8.06
     - 12.5
     - 224.64 - 212.5 = 12.14
   * - VSS
     - 37.5
     - 520.56 - 487.5 = 33.06
     - 37.5
     - 224.64 - 187.5 = 37.14

A band 33 to 38 um wide along every edge, with the SRAMs in it on the
west and most of the output stage on the east, is fed by VSS bumps on one
side only, and each VSS bump serves 116,939 / 40 = 2,923 um\ :sup:`2` of
die against 2,126 um\ :sup:`2` for a VDD bump.

The figures hold for that alignment only. The die is 20.56 um wider and
24.64 um taller than a whole number of cells, so for either rail the
outermost centres stand in from two opposite edges by 20.56 or 70.56 um
together across the die, and by 24.64 or 74.64 um up it. The two rails'
bumps are 25 um apart in each direction, so at most one rail can have the
shorter sum in each direction. The alignment above gives VDD both shorter
sums and VSS both longer ones. An engine placed 25 um east and north of it
swaps the two patterns, and VDD can then be expected to drop about what
VSS drops now. Other offsets move bumps on or off the die and change both
rails. No other alignment was analysed. The integration notes (Power) give
what the chip must do when it places the engine differently.

Estimates
---------

The kit gives only a typical timing view for the SRAMs. Their timing is
derated by 10%, and every figure that depends on them (the edge-table read
into the lane-end register, the window reads, and the IR drop near the
macros) is an estimate. The figures in this document that name a run are
measured in that run, and every other figure is a budget or a plan. The run
table in ``runs/`` gives the measured area, timing, clock and IR figures of
each run.

RTL freeze
==========

The RTL is frozen at commit 9f2fe9b, the last commit that changed
``rtl/``. It mends the pair buffer's capture while every entry is valid and
the register acknowledge during a core reset, and run r37 built both levels
from it. The tile's RTL is the same as at the first freeze (commit
f5bc403). Coverage of the frozen RTL is 100% of lines and 97.7% of branches
in the tile and 98.7% of lines and 98.1% of branches in the top (run
r37), against 90% for each.

After the freeze, a change to ``rtl/`` must name in its commit message the
report, review finding or failing test that calls for it. A change asked for
as an ECO leaves ``rtl/`` as it is and goes into ``eco/`` as a patch.
