# Naos-IPE

Naos-IPE is the implied spread-price engine of one product group of a futures
trading ASIC, built on ASAP7 at 1.0 GHz. It holds the best bid and offer of a
strip of 16 contract months and of the calendar spreads between them, and for
every month it publishes the best bid and offer that can be built from other
quotes, with the leg chain of each. The engine relaxes the month graph in
sweeps on a chain of 16 identical relaxation tiles (`ipe_tile`), abutted in
two rows under a top (`ipe_top`) that takes in market data, keeps the edge
table and the path memories in three SRAMs, schedules the sweeps and sends out
the implied book. The chip places the engine as one hard macro;
`doc/integration.rst` tells how.

![Routed top with its 16 tiles, run r36](runs/images/ipe_top_route_r36.png)

## Release 1.0

Release 1.0 is commit 975b68f, built by run r36: one `make signoff` from an
empty build at that commit (`runs/r35_release_1_0.rst`), which gave SIGNOFF
PASS for the tile, SIGNOFF OPEN for the top on the parasitics 'tool:' row
alone, and a pass from every project check. `make handoff RUN=r36` gathered
its 28 views (703.3 MB) with their manifest; `doc/integration.rst` tells
chip integration how to use them. The commit after 975b68f records the run:
documents, run records, the pending row's text, and the two files that the
run wrote into its checkout (`flow/ipe_top/scan_chains.tsv`,
`runs/signoff.csv`).

## Targets

Each target of the specification against its figure in run r36; the rows of
other runs name their commit. SS is the slow corner and FF the fast one.
`runs/runs.csv` lists every run.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Tile sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r36 |
| Top sign-off (`signoff run`) | SIGNOFF PASS, or OPEN on the parasitics 'tool:' row alone | SIGNOFF OPEN on the parasitics 'tool:' row alone; 28 checks pass | r36 |
| Signal slew at SS, top | at most 320 ps | 308.0 ps, `u_output_stage/place5861/A` | r36 |
| Edges at the tile input pins, top | at most 320 ps | 192.5 ps, found by a probe script (sign-off does not judge them) | r36 |
| Tile setup at SS and hold at FF, routed and extracted | at least 0 | +7.3 ps, +6.0 ps | r36 |
| Top setup at SS and hold at FF, on the tile models | at least 0 | +18.8 ps, +2.9 ps | r36 |
| Flat setup at SS (`make flat-timing`) | at least 0 | +19.1 ps in func, +839.6 ps in shift | r36 |
| Flat hold at FF | at least 0 | +2.9 ps in func, +3.7 ps in shift | r36 |
| Flat hold at FF on the lane hops, U-turn and chain ends (DR-9) | at least 0 | +100.4, +164.6, +16.6 ps | r36 |
| Tile models against flat timing (`make model-vs-flat`) | within 10 ps on every tile port path | 0 of 27,778 checks beyond 10 ps at SS and FF, worst 6.20 ps | r36 |
| Tile insertion delay | at most 350 ps | 224.8 ps at SS (tile alone), 214.9 ps in flat timing | r36 |
| Top root to any flop | at most 595 ps | 517.5 ps at SS, 344.3 ps at FF | r36 |
| Top root to a tile clock pin | 595 ps less the latest tile insertion less 30 ps: 350.1 ps at SS, 434.0 ps at FF | 240.4 ps at SS, 165.4 ps at FF | r36 |
| Skew inside a tile | at most 80 ps | 25.8 ps at SS | r36 |
| Skew across the top, every `clk` register | at most 100 ps | 98.2 ps at SS, 79.5 ps at FF | r36 |
| Clock pins of chain neighbours | within 20 ps | 6.6 ps at SS, 5.2 ps at FF | r36 |
| Lane skew group | within 10 ps | 8.9 ps at SS, 5.9 ps at FF, in flat timing | r36 |
| Clock-pin slew at TT | at most 60 ps | 43.8 ps | r36 |
| Tile outline | about 2:1 at 58%, 5,000 to 5,150 um2 | 50.112 x 101.520 um (2.026), 5,087.4 um2, scan netlist 57.56% of the core | r36 |
| Top die | at most 118,000 um2 | 520.56 x 224.64 um, 116,938.6 um2 | r36 |
| Channel between the rows | at most 10 um | 7.56 um | r36 |
| Lane pins matched west to east, and abutting in the top | every pin, M4 | 443 of 443 pairs, 6,202 of 6,202 hops | r36 |
| M6 tracks free over the tile | over one third | 83.54% | r36 |
| SLVT share | at most 35% | tile 9.45%, top 16.49% | r36 |
| Static IR drop, tile | at most 1% | VDD 0.308%, VSS 0.297% | r36 |
| Static IR drop, top | at most 2% | VDD 0.700%, VSS 1.849% | r36 |
| Static IR drop, both levels | at most 3% | VDD 1.008%, VSS 2.146% | r36 |
| Top DRC and LVS (`signoff run`) | no marker in a rule that stock blocks keep, no open, short or port fault | both pass (DRC on 244 of 1,219 windows) | r36 |
| Top detailed route | no violations | 0 after seven iterations, 54 min on 14 threads | r36 |
| `make signoff` from an empty build | within a session | 2 h 40 min on 15 cores | r36 |
| Scan chains | at most 600 flops | 482 in the tile, 570 at the top | r36 |
| Scan flush (`make scan-flush-tile`, `make scan-flush-top`) | no missed or inverted bit | 0 errors over 6 chains and 2,890 flops in the tile and 115 chains and 56,515 flops in the top | r36 |
| Two-sweep recompute interval | at most 40 cycles | 40 | r36 |
| Mutants caught, each level | 85% of 30, 70% of 20 | 96.7%, 85% at both levels | r36 |
| Coverage | 90% of lines and branches | tile 100% and 97.7%, top 98.7% and 98.1% | r07 (commit 68f4994); CI step top_bench |
| Engine placed cells | about 382,000 | about 398,000 with `MONTHS` = 16 | r02, r03 |

## Status

Only the tile is signed off: run r36 gives it SIGNOFF PASS. The top's
sign-off is SIGNOFF OPEN, which is not signed off: 28 checks pass and the
parasitics check is open on its 'tool:' row alone, which is what release 1.0
asks for. Its `make signoff` from an empty build at commit 975b68f took 2 h
40 min on this machine; it started 2 h 25 min into its session, after run
r35, and ended 5 h 05 min into it. The project's own checks pass on
the same build: flat timing in func and shift at SS and FF, the tile models
within 10 ps of flat timing on all 27,778 tile port checks, the scan flush
at both levels and the physical checks; the four-state check runs in CI.

The parasitics check stays open on its 'tool:' row in `signoff/pending`: it
counts the 6,202 lane nets between abutted tiles as nets without parasitics,
although they have no wire. `make check-physical-top` (every hop abutting pin
to pin on one net) and `scripts/abutted_nets.tcl` (each wireless net proven a
hop before flat timing reads it) stand in for it.

Known weaknesses that are not fixed:

- The tile keeps 4,054 hold buffers, about half of them on the 443 lane
  inputs, which flat timing shows the engine does not need (specification,
  Tile ports); removing them rebuilds both levels.
- The top's VSS drop is 1.849% of its 2%, with the bumps placed as
  `doc/integration.rst` (Power) gives; another bump alignment changes it.
- Hold at FF has 2.9 ps of margin at the top and in flat timing (an output
  stage register pair), and 6.0 ps inside the tile.
- The skew across the top is 98.2 ps at SS against 100 ps, 1.8 ps of
  margin; r35, from the commit before, missed by 1.1 ps. Two builds from
  empty at the same flow files are not bit for bit alike: the tile's detailed
  placement mirrored 9,874 cells in r35 and 9,873 in r36, and every stage
  after it differs by a little. The tile clock pins came 8 to 19 ps earlier
  in r36's top than in r35's, before the clock ECO.
- The skew across the top rests on the clock ECO's threshold-voltage swaps:
  without them r36's top tree gives 531.4 ps at the latest register
  (`beat_q` behind the beat clock gate's copies) and 221.1 to 230.3 ps at
  the tile clock pins.
- The edges into the tile pins are held to 320 ps by the global route
  stage's repair and were measured by a probe script outside the
  repository (worst 192.5 ps in r36); sign-off does not judge them, since
  the tile's views set no input limit.
- Mutants survive at both levels: sign-off's draw in r36 caught 29 of 30 and
  17 of 20 in control logic at each level, within the limits;
  `runs/r27_bench_survivors.rst` gives the arguments for the survivors of r08.
  The repeated lane blocks in `rtl/ipe_tile.sv` and the counter halves in
  `rtl/ipe_update_sequencer.sv` stay, since the RTL is frozen at commit
  f5bc403.
- DRC runs on 244 of the top's 1,219 windows. The SRAMs have a typical timing
  view only (derated 10%) and no layout, so paths through them and their
  power are estimates.
- The top's chain stage writes `flow/ipe_top/scan_chains.tsv` into the
  checkout, so a build from a checkout whose table differs leaves it changed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and rumur for `make model`. `.ci/run` installs the Debian and
PyPI packages that the checks import.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, and the test command that CI runs: model tests, both levels' design and bench checks, the four-state check, the top's coverage and mutants, the tile through placement with its flow gates and floorplan check, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, scan flush, flat timing, the tile models against flat timing and the physical checks (about three hours) |
| `make handoff RUN=rNN` | after `make signoff`: the views of both levels and their manifest in `build/handoff` |
| `make ipe_tile-place`, `make ipe_top-place` | one level through placement; `-cts`, `-grt`, `-route` and `-gds` go further |
| `make flat-timing`, `make model-vs-flat` | flat timing of the engine at SS and FF in both modes, and the tile's models against it |
| `make scan-flush-tile`, `make scan-flush-top`, `make check-physical` | the project's own checks of the final netlists and layouts |
| `make model` | Murphi models of the update order (outside CI) |

Each stage saves its database under `build/` and is redone when the content of
its inputs changes. `make help` lists the rest.

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file (frozen at commit f5bc403) |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model; Murphi models of the update order |
| tests/ | model tests, unit benches, hand-worked cases and check inputs |
| constraints/ | SDC for each level and mode |
| flow/ | ORFS synthesis settings and the Tcl stages of both levels |
| signoff/ | sign-off configuration, locked limits and pending rows |
| designs/ | design description of each level |
| scripts/ | the project's checks and the steps of `make ci` and `make signoff` |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records and layout pictures |
