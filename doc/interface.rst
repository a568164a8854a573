======================
Naos-IPE interface
======================

The engine is the block ``ipe_top``. Market data enter on the west edge and
the implied book leaves on the east edge, both on ``clk``. The register
port is on the north edge and runs on ``reg_clk``, which is asynchronous to
``clk``. Every number below is for ``MONTHS`` = 16.

Top ports
=========

.. list-table:: ``ipe_top`` ports
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - south
     - scan enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - south
     - held at 1 in ``shift``, forces every clock gate on
   * - ``scan_in``
     - in
     - 115
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 115
     - south
     - scan chain outputs, no data in ``func``
   * - ``md_valid``
     - in
     - 1
     - west
     - a market-data beat is offered
   * - ``md_ready``
     - out
     - 1
     - west
     - the engine takes the beat, driven from a flop
   * - ``md_data``
     - in
     - 128
     - west
     - market-data beat
   * - ``ib_valid``
     - out
     - 1
     - east
     - an implied-book beat is offered, driven from a flop
   * - ``ib_ready``
     - in
     - 1
     - east
     - the receiver takes the beat
   * - ``ib_data``
     - out
     - 128
     - east
     - implied-book beat, driven from flops
   * - ``reg_clk``
     - in
     - 1
     - north
     - register-port clock, 200 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - north
     - register-port reset, active low, asynchronous at the pin
   * - ``reg_req``
     - in
     - 1
     - north
     - request level
   * - ``reg_ack``
     - out
     - 1
     - north
     - acknowledge level, driven from a ``reg_clk`` flop
   * - ``reg_we``
     - in
     - 1
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - north
     - read data, driven from the held read-data register

Scan bits 0 to 95 belong to the tiles, with chain c of tile t at bit
6t + c, and the top passes them straight to the tile pins. Bits 96 to 113
are the top's own 18 ``clk`` chains and bit 114 its ``reg_clk`` chain.

Market data
===========

A beat is taken in a ``clk`` cycle in which ``md_valid`` and ``md_ready``
are both high. An offered beat must hold, with its data, until it is taken.
Each beat carries one quote.

.. list-table:: Market-data beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - bid price, signed ticks
   * - [55:32]
     - bid quantity, unsigned
   * - [56]
     - bid present
   * - [88:57]
     - offer price, signed ticks
   * - [112:89]
     - offer quantity, unsigned
   * - [113]
     - offer present
   * - [117:114]
     - month a
   * - [121:118]
     - month b
   * - [127:122]
     - ignored

A beat with a equal to b is month a's outright quote. Any other beat is the
spread that buys month a and sells month b. The engine turns a beat with a
greater than b into its canonical form on (b, a) as the specification
states (Quotes and the canonical pair).

Every beat taken gets the next sequence number. The first beat after the
core reset is number 1, and the count is 32 bits wide and wraps. A beat
that fails the range check (specification, Price range) is taken, uses its
number, changes nothing and is counted in ``REJECTED``.

A beat taken in cycle t is decided in cycle t + 2 at the earliest and
written to the edge table in the cycle after its decision (specification,
The sequencer pipeline). ``md_ready`` is low:

- from the cycle in which the core reset takes effect until recompute 1
  has passed its cycle 0 after it,
- when the port cycle that it would promise (t + 3) belongs to a lane read,
  a register read or a pair-buffer write-back,
- while the two-entry holding queue is full, which happens when a beat waits
  to be decided, for example on a pair whose buffered quote has not yet
  been written back,
- while the pair buffer is full,
- after a beat has found no slot in either timeline, until the next
  recompute has passed its cycle 0.

Do not rely on the exact cycles of ``md_ready`` in a testbench. You can
rely on the rates derived in the specification (Sustained market-data
rate).

Implied book
============

A beat leaves in a ``clk`` cycle in which ``ib_valid`` and ``ib_ready`` are
both high. An offered beat holds, with its data, until it is taken. Each
recompute sends one burst, a header beat followed by 16 month beats in
ascending month order. Bursts leave in recompute order, and the recompute
numbers run 1, 2, 3 and on after every core reset.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - cut, the sequence number of the last beat included (0 if none)
   * - [63:32]
     - recompute number, 1 for the first recompute after the core reset
   * - [65:64]
     - sweeps n of this recompute
   * - [125:66]
     - zero
   * - [127:126]
     - 2'b01

.. list-table:: Month beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - implied bid price
   * - [55:32]
     - implied bid quantity
   * - [56]
     - bid present
   * - [88:57]
     - implied offer price
   * - [112:89]
     - implied offer quantity
   * - [113]
     - offer present
   * - [117:114]
     - month
   * - [121:118]
     - bid predecessor
   * - [125:122]
     - offer predecessor
   * - [127:126]
     - 2'b10

The price, quantity and predecessor of an absent side are zero. A burst with
cut C equals the relaxation of the specification (What a recompute
computes), with the header's n, over the latest quote of each canonical pair
among beats 1 to C that passed the range check.

With ``ib_ready`` held high, two sweeps and no register accesses, the header
beats of consecutive bursts leave 40 cycles apart once the engine is
running. When ``ib_ready`` is low the two burst buffers of the output stage
fill, and a recompute does not start until a whole buffer is free. No beat
is ever dropped by back-pressure.

Register port
=============

Handshake
---------

The register port uses a four-phase handshake, synchronous to ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The engine performs the access in the core and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The engine drops ``reg_ack``.

The host raises ``reg_req`` again only after ``reg_ack`` is low, so at most
one transfer is in flight. The engine performs every transfer exactly once.
A write leaves ``reg_rdata`` unchanged. The request fields must stay stable
until ``reg_ack`` rises, and the engine samples them once when it takes the
request.

Register map
------------

Addresses are word addresses. An address that is not listed reads 0 and
ignores writes, and a write to a read-only register is ignored. Every
register below is on ``clk`` and is reset by the core reset only.

.. list-table:: Registers
   :header-rows: 1
   :widths: 18 16 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``INFO``
     - RO
     - constant 0x0000_0010
     - [7:0] ``MONTHS``, the rest 0
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x0000_0009
     - see below
   * - 0x0002
     - ``STATUS``
     - RO
     - 0
     - see below
   * - 0x0003
     - ``RECOMPUTES``
     - RO
     - 0
     - recomputes started
   * - 0x0004
     - ``TAKEN``
     - RO
     - 0
     - market-data beats taken, which is the sequence number of the last
       beat taken
   * - 0x0005
     - ``REJECTED``
     - RO
     - 0
     - beats rejected by the range check
   * - 0x0006
     - ``LAST_CUT``
     - RO
     - 0
     - cut of the last recompute started
   * - 0x1000 + 8w + p
     - ``EDGE`` window
     - RO
     -
     - edge-table word w, part p
   * - 0x2000 + 2w + p
     - ``BID_PATH`` window
     - RO
     -
     - bid path word w, part p
   * - 0x2200 + 2w + p
     - ``OFFER_PATH`` window
     - RO
     -
     - offer path word w, part p

The counters are 32 bits wide and wrap. Each counter steps one cycle later
than its event inside the core (a beat taken for ``TAKEN``, a rejected beat
decided for ``REJECTED``), so a read performed in the same or the next core
cycle may not count it yet. ``RECOMPUTES`` and ``LAST_CUT`` step at the end
of the recompute's cycle 1, and a read performed from its cycle 2 sees the
new values. A read of the ``EDGE`` window sees every beat decided before its
port cycle.

.. list-table:: ``CONTROL``
   :header-rows: 1
   :widths: 15 15 15 55

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - run
     - 1
     - new recomputes may start. Clearing it lets the running recompute
       finish and send its burst
   * - [3:2]
     - sweeps
     - 2
     - sweep count n of later recomputes. 0 runs one sweep and reads back
       as 0
   * - others
     -
     - 0
     - read 0, writes ignored

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Meaning
   * - [0]
     - a recompute is running
   * - [1]
     - the cut of the next recompute is closed, so taken quotes go to the
       one after it
   * - [2]
     - the pair buffer is full

Windows
-------

.. list-table:: Window parts
   :header-rows: 1
   :widths: 22 18 60

   * - Window
     - Part p
     - Contents
   * - ``EDGE``
     - 0 to 3
     - word bits [32p + 31:32p]
   * - ``EDGE``
     - 4
     - {31'b0, valid}
   * - ``EDGE``
     - 5 to 7
     - 0
   * - ``BID_PATH``, ``OFFER_PATH``
     - 0
     - word bits [31:0]
   * - ``BID_PATH``, ``OFFER_PATH``
     - 1
     - word bits [63:32]

The ``EDGE`` window shows word w = 16a + b as the latest quote of canonical
pair (a, b) decided before the read's port cycle, including a quote that
still waits in the pair buffer. The word is bits [121:0] of the canonical
beat, with bits [127:122] zero. A read of a pair with a buffered quote
returns that quote with valid 1. Otherwise the valid bit is set by the
first write of the pair to the edge table and cleared by the core reset. A
word with a greater than b is never written and reads valid 0. Parts 0 to 3
of a word whose valid bit is 0 are undefined.

An ``EDGE`` part-0 read is granted the edge-table port at most 7 core cycles
after its request reaches the port, because lane reads come first and every
eighth port cycle is free of them. Seen from the host, ``reg_ack`` of an
``EDGE`` part-0 read rises within 10 ``reg_clk`` cycles of ``reg_req``, and
the testbench holds every such read to that bound.

The path word w = {recompute number[3:0], month[3:0]} holds the leg chain of
that month's implied bid or offer in that recompute.

.. list-table:: Path word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [2:0]
     - M, the number of months on the path (2 to 4), or 0 if the side is
       absent
   * - [7:3]
     - zero
   * - [11:8]
     - months[0], the month itself
   * - [15:12]
     - months[1], its predecessor
   * - [19:16]
     - months[2]
   * - [23:20]
     - months[3]
   * - [31:24]
     - zero
   * - [63:32]
     - implied price, zero if absent

Unused month fields are zero, and months[M - 1] is the outright source.
The word of an absent side is zero. The words of a recompute are all
written before the last beat of its burst enters the output stage. Once you
have seen a burst's last beat, its 32 path words can be read until
recompute number + 16 overwrites them.

Each window has its own capture register. A read of part 0 reads the
memory word (and for the edge table its valid bit) and captures it whole.
A read of any other part returns that window's captured copy, whatever word
address it names. To read a word, read part 0 first and then the other
parts of the same window.

Resets
======

Each reset pin passes through a two-flop synchronizer in its own domain.
Hold ``rst_n`` low for at least three ``clk`` cycles and ``reg_rst_n`` for at
least three ``reg_clk`` cycles. A reset takes effect in the cycle in which
its synchronizer output asserts. For the core reset, ``md_ready`` and
``ib_valid`` fall in that cycle, and the core logic is reset from the next
cycle by registers that copy the synchronizer's output. For the register
reset, the port takes no request from that cycle, and ``reg_ack`` is low
from the next ``reg_clk`` cycle. The specification lists what each reset
clears (Resets).

.. list-table:: Core reset alone
   :header-rows: 1
   :widths: 35 65

   * - In flight
     - Outcome
   * - Market-data beat
     - ``md_ready`` is 0 from the cycle the reset takes effect. Beats taken
       before it are lost with the core state, their edge-table words read
       valid 0, and the sequence count restarts at 1.
   * - Implied-book burst
     - ``ib_valid`` is 0 from the cycle the reset takes effect. A burst
       partly sent is abandoned. The first burst after the reset is
       recompute 1.
   * - Register access performed before the reset took effect
     - completes at the host with ``reg_ack``, which stays high until the
       host drops ``reg_req``. Its effect and read data stand, although the
       reset then returns the registers to their reset values.
   * - Register access taken but not yet performed when the reset takes
       effect, or raised while the core is in reset
     - ``reg_ack`` stays low while the core is in reset. Once the core has
       left reset, the access is performed once and then acknowledged.
   * - Register port
     - keeps running, and no access is ever performed twice or without a
       request

.. list-table:: Register reset alone
   :header-rows: 1
   :widths: 35 65

   * - In flight
     - Outcome
   * - Register access
     - the register side returns to idle with ``reg_ack`` low, and the host
       sees no acknowledge. The core performs the access at most once if it
       had already seen the request, then returns its acknowledge level to
       0.
   * - Request raised in the first two ``reg_clk`` cycles after
       ``reg_rst_n`` falls
     - can still be taken before the reset takes effect. It is then
       performed once, without an acknowledge.
   * - Request raised after the register reset has taken effect
     - not taken
   * - Market data, implied book and recomputes
     - continue unchanged, and the registers keep their values

The held address, write data and read data have no reset. The read data
therefore stay undefined until the core performs its first read after power
up.

In the first cycle after the core reset ends, a register access is
performed normally. A market-data beat is taken once ``md_ready`` rises,
in recompute 1's cycle 1 at the earliest. After the register reset ends, a
request is taken once the core's acknowledge level has passed the two-flop
synchronizer, which resets to 1, so in the third ``reg_clk`` cycle at the
earliest and later if the core still finishes a transfer. A host
that holds ``reg_req`` high through a register reset starts a new transfer
when the reset ends, because the port keeps no record of the old one.

Where requests meet
===================

.. list-table:: Collisions
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Edge-table port in one cycle: lane read, register read, pair-buffer
       write-back, write of a decided beat
     - served in that order of priority. A lane read is never delayed, a
       register read is granted within 7 cycles, and ``md_ready`` is low in
       a cycle whose promised port cycle another request takes.
   * - Register read of an edge word and the write of a quote on the same
       pair, both wanting one port cycle
     - the read goes first and returns the word before the quote, which is
       written in a later port cycle
   * - Quote written, or path word written, between the part 0 read and the
       other part reads of one window
     - the other parts return the copy captured by part 0, so all parts come
       from one word
   * - Path-memory port: path write and register read in one cycle
     - the path write wins. The read is performed in a later cycle and
       returns the word as written
   * - Register read of a path word before its recompute's burst has ended
     - the order is free. The word may be the one written 16 recomputes
       earlier
   * - Write of ``CONTROL`` sweeps
     - the new count applies from the second recompute launched after the
       write is performed, because each recompute's count is latched in
       the launch cycle of the recompute before it, which is that
       recompute's cycle -3. When the write is performed in a launch cycle,
       the order is free. Every header states the count that was used.
   * - Clearing ``CONTROL`` run while a recompute runs
     - that recompute finishes and sends its burst, and no new one starts
       until run is set again
   * - Quote on (b, a) after a quote on (a, b)
     - both are the same canonical pair, so the later quote replaces the
       earlier one in the edge table and in the tiles
   * - Quote on a pair that has an unsent reservation in its timeline
     - coalesces. The edge-table word is rewritten, no slot is added, and
       the one send carries the later quote.
   * - Quote of the next cut on a pair that has an unsent reservation of the
       closed cut
     - waits in the pair buffer, and a later quote of the same cut on the
       pair replaces it there. It is written back to the edge table after
       the pair's lane read of the closed cut. The ``EDGE`` window shows the
       buffered quote from the cycle it is decided.
   * - Quote on a pair whose buffered quote has been passed by the closed
       cut's lane read but not yet written back
     - waits until the write-back is done. Beats behind it wait in the
       holding queue, and ``md_ready`` falls when the queue is full.
   * - The next cut's lane read of a pair whose buffered quote has not yet
       been written back
     - sends the buffered quote
   * - Register read or write raised while the core is in reset
     - performed once after the core has left reset, then acknowledged
       (see Resets)
   * - Register request raised while the register reset is asserted
     - not taken once the reset has taken effect (see Resets)

Tile
====

Every tile has the same layout and ports. The top ties ``tile_id`` to the
tile's month and connects the lanes of neighbours by abutment.

.. list-table:: ``ipe_tile`` ports
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``fwd_in``
     - in
     - 160
     - west
     - forward lane from tile k - 1
   * - ``fwd_out``
     - out
     - 160
     - east
     - forward lane to tile k + 1
   * - ``rev_in``
     - in
     - 160
     - east
     - reverse lane from tile k + 1
   * - ``rev_out``
     - out
     - 160
     - west
     - reverse lane to tile k - 1
   * - ``upd_in``
     - in
     - 123
     - west
     - update lane from tile k - 1
   * - ``upd_out``
     - out
     - 123
     - east
     - update lane to tile k + 1
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - the top's distributed core reset, active low, registered once in
       the tile and used synchronously
   * - ``tile_id``
     - in
     - 4
     - south
     - month number, tied by the top
   * - ``ctl_start``
     - in
     - 1
     - south
     - one-cycle start pulse
   * - ``ctl_sweeps``
     - in
     - 2
     - south
     - sweep count, valid with ``ctl_start``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan controls
   * - ``scan_in``
     - in
     - 6
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - south
     - scan chain outputs

``ctl_start`` is high in a recompute's cycle -2, as the specification's
recompute timing gives it. Each lane output is the tile's lane register,
except in the cycles where the tile puts its own record (sweep cycle 0) or
its result (drain cycle 0) on it. The top drives ``fwd_in`` of tile 0 and
``rev_in`` of tile 15 with zeros.

.. list-table:: Record on ``fwd_*`` and ``rev_*``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [3:0]
     - source month
   * - [5:4]
     - kind: 0 empty, 1 record, 2 result
   * - [37:6]
     - bid price
   * - [61:38]
     - bid quantity
   * - [62]
     - bid present
   * - [78:63]
     - bid visited mask, bit m for month m
   * - [82:79]
     - bid predecessor
   * - [114:83]
     - offer price
   * - [138:115]
     - offer quantity
   * - [139]
     - offer present
   * - [155:140]
     - offer visited mask
   * - [159:156]
     - offer predecessor

.. list-table:: Update on ``upd_*``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [0]
     - valid
   * - [4:1]
     - month a of the canonical pair
   * - [8:5]
     - month b
   * - [40:9]
     - bid price
   * - [64:41]
     - bid quantity
   * - [65]
     - bid present
   * - [97:66]
     - offer price
   * - [121:98]
     - offer quantity
   * - [122]
     - offer present

An update driven on tile 0's ``upd_in`` in cycle s is in tile t's lane
register in cycle s + t + 1. Tile t writes it into its spread file at the
end of that cycle if t is a or b, and passes it on in every case.
