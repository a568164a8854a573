===========================
Naos-IPE integration notes
===========================

You place the engine in the chip as one hard macro, ``ipe_top``, of 520.56
by 224.64 um. It holds 16 relaxation tiles (``ipe_tile``) in two abutted
rows and three SRAMs on its west edge. It routes its signals on M1 to M7
and carries its supply on an M8 and M9 mesh, which the chip's bumps feed
from above. Market data enter on the west edge and the implied book leaves
on the east edge, both on ``clk`` at 1.0 GHz. The register port is on the
north edge on ``reg_clk`` at 200 MHz. The clock, the resets, the test
controls and 115 scan chains are on the south edge.

This guide is for release 1.1, which run r37 built from an empty build
with ``make signoff`` (README, Release 1.1). The tile passes its whole sign-off.
The top's sign-off is SIGNOFF OPEN on the parasitics 'tool:' row alone, so
the top is not signed off; Open items below explains. Every figure in this guide names the run that
measured it, and ``runs/runs.csv`` lists the runs.

Views
=====

The hand-off folder holds every view of both levels, as the chip needs the
tile's views to time, check or simulate the engine flat.

.. list-table:: Views in the hand-off folder
   :header-rows: 1
   :widths: 32 14 54

   * - File
     - Corner
     - Contents
   * - ``ipe_top.gds``
     -
     - layout of the engine, the tile's layout included
   * - ``ipe_top.lef``
     -
     - abstract: outline, signal pins on M4 and M5, obstructions on M1 to
       M7, VDD and VSS pins on the M8 and M9 straps
   * - ``ipe_top.v``
     -
     - final netlist, with the tiles as ``ipe_tile`` instances
   * - ``ipe_top_ss.lib``, ``_tt``, ``_ff``
     - SS, TT, FF
     - timing models of the engine
   * - ``ipe_top_ss.spef``, ``_tt``, ``_ff``
     - SS, TT, FF
     - parasitics of the top's own nets
   * - ``ipe_top_func.sdc``, ``ipe_top_shift.sdc``
     -
     - the top's constraints in each mode
   * - ``ipe_tile.gds``, ``ipe_tile.lef``, ``ipe_tile.v``
     -
     - layout, abstract and netlist of the tile
   * - ``ipe_tile_ss.lib``, ``_tt``, ``_ff``
     - SS, TT, FF
     - tile models with the latest clock-to-output, for max paths
   * - ``ipe_tile_ss_min.lib``, ``_tt_min``, ``_ff_min``
     - SS, TT, FF
     - tile models with the earliest clock-to-output, for min paths
   * - ``ipe_tile_ss.spef``, ``_tt``, ``_ff``
     - SS, TT, FF
     - parasitics of the tile
   * - ``ipe_tile_func.sdc``, ``ipe_tile_shift.sdc``
     -
     - the tile's constraints in each mode
   * - ``MANIFEST.tsv``
     -
     - every file with its size, SHA-256, level, corner, commit and run

The folder also holds the two measured checks of the exit criteria as short
reports with their run: every lane pin matched across opposite edges in
offset and layer, and the tile models against flat timing.

The three SRAMs are the kit's ``fakeram_256x128`` and ``fakeram_256x64``,
whose LEF and Liberty you take from the ASAP7 platform. The kit has no
layout for them, so ``ipe_top.gds`` holds them as empty cells, and a chip
that keeps them must bring its own memories of the same outline and pins.

Rebuilding the views
--------------------

The views come from the databases of a complete build in the same
checkout. Build both levels and their sign-off with ``make signoff``, which
takes hours, then gather the views with the run's name::

    make handoff RUN=r37

The target reruns no stage of either level's flow. It writes the top's
abstract and its timing models, one corner in each OpenROAD session, and
copies the rest into ``build/handoff``. It stops when ``RUN`` is missing or
a view is missing or empty. The manifest records the commit and whether
the checkout had changes, so check its SHA-256 column after every copy.

Outline and placement
=====================

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 520.56 by 224.64 um, 116,938.6 um\ :sup:`2` (run r37)
   * - Origin
     - lower left corner, on a corner of the chip's 50 um bump cell
   * - Orientation
     - R0 only
   * - Pin grid
     - M4 pins at y = 0.012 + 0.048k um, M5 pins at x = 0.012 + 0.048k um
   * - Signal routing inside the engine
     - M1 to M7
   * - M8 and M9
     - VDD and VSS straps only, over the whole die

Place the origin at a multiple of 0.048 um in x and in y from the origin
of the chip's M4 and M5 tracks, so that every pin lies on a chip track.
Use R0, in which the views, the pin grid and the IR analysis were all
made. In a mirrored or rotated engine the pins whose positions flip fall
0.024 um off the 0.048 um grid, so its origin must move by 0.024 um to
bring them back, and the bump alignment changes as well (see Power).

Route no chip signal over the engine. The abstract obstructs M1 to M7 over
the whole die, and M8 and M9 hold the supply straps.

Pins
----

Every signal pin is a 0.024 by 0.084 um shape at the die edge. The pins of
one interface are grouped as the table gives, read from the final DEF of
run r36. The pin stage read the same inputs in run r37.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 38 12 14 36

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``md_valid``, ``md_ready``, ``md_data[127:0]``
     - west
     - M4
     - y = 112.284 to 125.436
   * - ``ib_valid``, ``ib_ready``, ``ib_data[127:0]``
     - east
     - M4
     - y = 110.268 to 122.652
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_we``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - north
     - M5
     - x = 49.116 to 57.180
   * - ``clk``
     - south
     - M5
     - x = 257.724
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - M5
     - x = 56.028 to 57.180
   * - ``scan_in[95:0]``, ``scan_out[95:0]`` (the tiles' chains)
     - south
     - M5
     - x = 72.732 to 446.268, each tile's under its column
   * - ``scan_in[113:96]``, ``scan_out[113:96]`` (the top's ``clk``
       chains)
     - south
     - M5
     - x = 18.732 to 518.124, each at its chain's end
   * - ``scan_in[114]``, ``scan_out[114]`` (the ``reg_clk`` chain)
     - south
     - M5
     - x = 49.740 and 53.772

The interface specification gives each port's direction, width and
protocol.

Power
=====

.. list-table:: Power grid of the top
   :header-rows: 1
   :widths: 18 42 40

   * - Layer
     - Straps
     - Use
   * - M1, M2
     - 0.018 um rails on the 0.27 um rows
     - standard cells
   * - M7
     - 0.544 um wide, VDD and VSS alternating every 2.7 um
     - feeds the rails, the tiles' M6 straps and the SRAMs' M5 and M6
       straps
   * - M8
     - 1.6 um wide, horizontal, VSS at y = 2.77 + 10k um and VDD at
       y = 7.77 + 10k um
     - mesh
   * - M9
     - 1.6 um wide, vertical, VSS at x = 2.5 + 10k um and VDD at
       x = 7.5 + 10k um
     - the engine's supply pins, under the bumps

Each tile has M1 and M2 rails and M5 and M6 straps of its own, and its M6
straps are its supply pins, which the top joins from M7.

Bump alignment
--------------

The chip's array has one VDD and one VSS bump in each 50 by 50 um cell,
each a 16 um square pad, with the VDD pad centred at (12.5, 12.5) um and
the VSS pad at (37.5, 37.5) um of the cell. The IR figures assume the die
origin on a cell corner. Then 55 VDD bumps and 40 VSS bumps land on the
die, each over two straps of its rail on M9, and the outer VSS bumps stand
33 to 38 um in from the die edges against 8 to 13 um for VDD. The
specification (Power) derives these counts.

If you place the engine off that alignment, the bumps that land on the die
and their distance from the edges change, and the drops change with them.
An offset of 25 um in both directions swaps the two rails' patterns. Set
the pad centres of the top's bump stage (``flow/scripts/top_bumps.tcl``)
to where your pads fall in die coordinates, write the feed points again
with ``make ipe_top-sources``, and run the top's sign-off again with
``signoff run signoff/ipe_top.toml --only ir`` and ``make
check-physical-top`` for the sum of the two levels. The track alignment
above moves the pads by at most 0.024 um, which leaves the same straps
under every pad.

IR budget
---------

Static IR drop is limited to 3% per rail for the engine, shared as 2% for
the top and 1% for the tile, because the two levels' drops add.

.. list-table:: Static IR drop (run r37)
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

The top's analysis takes ideal supplies at the 330 VDD and 240 VSS feed
points under the pads, so the drop in the bumps, the package and the chip
above M9 is not part of these figures. The engine's power in its sign-off is
167.9 mW at TT on the bench's workload (run r37), with each tile counted at
its own sign-off figure of 8.0 mW and the SRAMs at 6 mW and 4 mW.

Clocks
======

``clk`` enters at the middle of the south edge and drives an H-tree in the
south and north strips to the 16 tiles' clock pins and a tree to the top's
own registers and the SRAMs. Each tile builds its own tree from its clock
pin. ``reg_clk`` enters on the north edge and drives only the register
port. The two clocks are asynchronous, and the engine carries every
transfer between them through its own two-flop synchronizers, so the chip
has no path between them to time.

.. list-table:: Clock arrival after the clock port, in ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sinks
     - SS
     - FF
     - Run
   * - ``clk``, the top's 10,249 registers
     - 422.2 to 507.0, mean 467.9
     - 263.1 to 320.0, mean 292.3
     - r37
   * - ``clk``, the three SRAMs
     - 430.8 to 466.5
     - 268.8 to 290.4
     - r37
   * - ``clk``, the 16 tile clock pins
     - 236.2 to 244.7
     - 164.2 to 171.6
     - r37
   * - ``clk``, inside a tile, after its clock pin
     - 198.0 to 232.9
     - 117.9 to 143.1
     - r37
   * - ``clk``, latest register of the engine
     - 507.0
     - 320.0
     - r37
   * - ``reg_clk``, its 26 registers
     - 41.0 to 45.9, mean 44.1
     - 24.4 to 28.0, mean 26.5
     - r37

The arrivals are the mean of the early and the late arrival. Those of the
top's registers and SRAMs come from the routed top of run r37 timed with
the tile's views and sign-off's extraction at that corner, one corner a
session (a probe script outside the repository), and so do those of the
tile clock pins, whose latest flat timing puts at 245.7 ps at SS and 173.1
ps at FF. The latest register comes from the flat timing of r37
(``make flat-timing``), and the arrivals inside a tile from the tile alone.

.. list-table:: Skew
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Limit
     - SS
     - FF
     - Run
   * - Across the engine, every ``clk`` register
     - 100 ps
     - 84.8 ps
     - 56.8 ps
     - r37
   * - Inside a tile
     - 80 ps
     - 34.9 ps
     - 25.2 ps
     - r37
   * - Clock pins of chain neighbours
     - 20 ps
     - 5.6 ps
     - 5.9 ps
     - r37
   * - The top's port registers around their mean, sign-off's bar
     - 50 ps
     - 34.8 ps
     - 21.8 ps
     - r37

What the chip must match
------------------------

The top's SDC refers every port budget to the clock edge at the engine's
registers rather than at its clock pin. The reference is the register
whose arrival is nearest the mean of the top's registers, 467.9 ps after
the ``clk`` pin at SS and 292.3 ps at FF (run r37). Balance the chip's clock tree so
that its own market-data and implied-book registers see their edge at that
time, which means the engine's ``clk`` pin is a sink with that insertion
delay. If you balance the ``clk`` pin itself against your registers, the
engine's outputs lose about 468 ps at SS of their 450 and 500 ps budgets.
The register port follows the same rule with ``reg_clk``, whose insertion
of about 44 ps at SS is small against its 2.0 ns budget.

The budgets assume that a BUFx4_ASAP7_75t_L drives every input and that
every output drives 5 fF. The minimum external delay of every port is
0 ps, so a chip input to the engine must not change before the reference
edge and an engine output may change right after it.

Port budgets
============

In ``func`` the chip and the engine share each cycle as the table gives.
The external delay is the part of the cycle outside the engine, in each
direction, from the reference edge above.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 34 10 18 38

   * - Ports
     - Clock
     - External delay
     - Source
   * - ``md_valid``, ``md_data`` in, ``md_ready`` out
     - ``clk``
     - 450 ps
     - requirements (I/O budgets), specification (Top ports)
   * - ``ib_ready`` in, ``ib_valid``, ``ib_data`` out
     - ``clk``
     - 500 ps
     - requirements (I/O budgets), specification (Top ports)
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack`` out
     - ``reg_clk``
     - 2.0 ns
     - requirements (I/O budgets)
   * - ``reg_rdata`` out
     - ``reg_clk``
     - 0 ps, with the path from the held read data held within 1.0 ns
     - interface specification (Handshake)
   * - ``rst_n``, ``reg_rst_n``
     - none
     - none, with the path to the first synchronizer stage held within
       1.0 ns
     - specification (Resets)
   * - ``scan_en``, ``test_mode``, ``scan_in[113:0]``
     - ``clk``
     - 500 ps
     - specification (Tile ports), the control budget
   * - ``scan_in[114]``
     - ``reg_clk``
     - 500 ps
     - specification (Tile ports), the control budget
   * - ``scan_out``
     - none
     - carries no data in ``func`` and is not timed
     -

``reg_rdata`` has no budget outside because the host samples it only once
``reg_ack`` is high, at least two ``reg_clk`` cycles after the data settle.
In ``shift`` every port has 4.0 ns each way against the 10 ns cycle.

Resets
======

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in its own domain, and every other register resets
synchronously, so keep both clocks running while a reset is low. The
resets need no order, and you can assert and release either one alone or
both together in mid-traffic. Hold ``rst_n`` low for at least three
``clk`` cycles and ``reg_rst_n`` for at least three ``reg_clk`` cycles.

.. list-table:: Resets
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``md_ready`` and ``ib_valid`` fall in the cycle the synchronizer
       asserts. The core is reset from the next cycle and the tiles a
       cycle later. The register port keeps running, and an access that
       the core has not yet performed waits for the end of the reset.
     - Recompute 1 starts by itself, and ``md_ready`` rises in its cycle
       1 at the earliest.
   * - ``reg_rst_n``
     - the port takes no request from the cycle the synchronizer
       asserts, and ``reg_ack`` is low from the next ``reg_clk`` cycle.
       The core keeps running.
     - a request is taken from the third ``reg_clk`` cycle at the earliest

A four-state simulation (``make four-state``, run in CI) holds both resets
with every data input unknown and finds ``md_ready``, ``ib_valid``,
``reg_ack`` and ``scan_out`` known from the third ``clk`` edge after
``rst_n`` rises and from the second ``reg_clk`` edge after ``reg_rst_n``
rises. The testbench holds the core reset for 70 and 400 cycles and the
register reset for 1 to 12 ``reg_clk`` cycles, and checks each reset alone
in mid-traffic. The interface specification (Resets) gives the outcome of
a transfer in flight.

Register handshake
------------------

The register port uses a four-phase level handshake on ``reg_clk``. The
host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, the engine performs the access and raises ``reg_ack``, the host
drops ``reg_req``, and the engine drops ``reg_ack``. ``reg_rdata`` is valid
while ``reg_ack`` is high. Only one transfer is in flight. A part-0 read
of the ``EDGE`` window is acknowledged within 10 ``reg_clk`` cycles. The
interface specification gives the register map and the outcome where
requests meet.

Scan and test
=============

Scan is full, with 115 chains that never mix clocks. Each chain has its own
pair of ports.

.. list-table:: Scan chains (run r37)
   :header-rows: 1
   :widths: 30 12 12 20 26

   * - Ports
     - Chains
     - Clock
     - Flops in each
     - Flops in all
   * - ``scan_in[95:0]``, ``scan_out[95:0]``, chain c of tile t at bit
       6t + c
     - 96
     - ``clk``
     - 481 or 482
     - 46,240
   * - ``scan_in[113:96]``, ``scan_out[113:96]``
     - 18
     - ``clk``
     - 569 or 570
     - 10,249
   * - ``scan_in[114]``, ``scan_out[114]``
     - 1
     - ``reg_clk``
     - 26
     - 26

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
100 MHz. ``test_mode`` turns every clock gate on. In ``func`` both must be
0. The kit's scan flop has only an inverted output, so a chain of odd
length inverts from end to end. Take the length and the inversion of each
chain from the tables that the flow writes, ``flow/ipe_tile/scan_chains.tsv``
for the tile's chains and ``flow/ipe_top/scan_chains.tsv`` for the top's.
``make scan-flush-top`` shifted 1,903 cycles through all 115 chains of the
final netlist with no error (run r37).

Estimates
=========

These figures rest on models that are not silicon-accurate, and you should
treat them as estimates:

- The SRAMs have only a typical timing view, derated by 10% in the SDC.
  The paths through them (the edge-table read into the lane-end register
  and the window reads) are estimates.
- The SRAMs' power is the 6 mW and 4 mW of the specification, so the power
  and the IR drop near them are estimates.
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and the tiles' pins and extracts no device. It takes the
  SRAMs as their LEF pins.
- The DRC deck runs on 244 of the top's 1,219 windows (run r37).
- The top's timing models are written from the top with the tile's
  models. They have not been compared with flat timing.

Open items
==========

The project lists every open sign-off item in ``signoff/pending`` with its
figure and cause, and the README's status lists the other misses and known
weaknesses. At run r37 they are these:

.. list-table:: Open items
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Figure and cause
     - What stands in, or the fix
   * - ``ipe_top:parasitics``, a 'tool:' row
     - The sign-off counts the 6,202 lane nets between abutted tiles as
       nets without parasitics. They have no wire, since the tiles' pins
       abut, so the extractor writes nothing for them.
     - ``make check-physical-top`` finds every hop abutting pin to pin on
       one net, and ``scripts/abutted_nets.tcl`` proves each wireless net
       a hop and gives flat timing a parasitic section for it.
   * - The tiles' control and scan inputs
     - Sign-off does not judge the edges at the tile pins, since the
       tile's views set no input limit. The global route stage's repair
       holds them to 320 ps.
     - A probe script outside the repository read them on the routed top
       of run r37 with sign-off's SS extraction: worst 183.1 ps, at
       ``g_tile[7].u_tile/scan_en``.

In run r37 the tile models agree with flat timing within 6.3 ps on all
27,778 tile port checks, since every tile pin of the U-turn has a top
buffer beside it.

The lane inputs of every tile also carry about 2,100 hold buffers that
flat timing shows the engine does not need. Their removal rebuilds both
levels and is not part of release 1.1 (specification, Tile ports).
