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

![Routed top with its 16 tiles, run r37](runs/images/ipe_top_route_r37.png)

## Release 1.1

Release 1.1 mends three faults of release 1.0 and rebuilds both levels from
the mended RTL:

- With all eight pair-buffer entries valid, every quote decided lost the
  quote in entry 0. The buffer now captures only into a free entry.
- A register access raised while the core was in reset was acknowledged
  and never performed. It now waits for the end of the reset, is performed
  once and then acknowledged.
- The shift constraints held `test_mode` at 1, which left every register
  behind a clock gate untimed in shift. `test_mode` is now left free in
  shift, and the flow's gates and flat timing fail on a register without a
  clock edge or an unconstrained endpoint.

Run r37 built it: one `make signoff` from an empty build, started at commit
0d3dc75 (the RTL of commit 9f2fe9b and the mended shift constraints). Its
checkout moved to commit 635d715 before the tile's sign-off and to commit
1774159 before the top's sign-off and the project's checks; those commits
change only the testbench, the checks, the tests and the documents, so
every flow stage read the same inputs. It gave SIGNOFF PASS for the tile, SIGNOFF OPEN for the top on the parasitics 'tool:' row alone, and a pass from every project check. `make handoff RUN=r37`
gathered its 28 views (698.2 MB) with their manifest; `doc/integration.rst` tells chip
integration how to use them. Release 1.1 is the commit that records the
run. No ECO or metal-change script of release 1.0 is left out of the new
layout: r37 ran every ECO stage of the flow.

## Targets

Each target of the specification against its figure in run r37; the rows of
other runs name their commit. SS is the slow corner and FF the fast one.
`runs/runs.csv` lists every run.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Tile sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r37 |
| Top sign-off (`signoff run`) | SIGNOFF PASS, or OPEN on the parasitics 'tool:' row alone | SIGNOFF OPEN on the parasitics 'tool:' row alone; 28 checks pass | r37 |
| Signal slew at SS, top | at most 320 ps | 279.8 ps, `u_sequencer/_18734_/A2` | r37 |
| Edges at the tile input pins, top | at most 320 ps | 183.1 ps, found by a probe script (sign-off does not judge them) | r37 |
| Tile setup at SS and hold at FF, routed and extracted | at least 0 | +9.4 ps, +6.1 ps in func; +5,659.4 ps, +6.1 ps in shift | r37 |
| Top setup at SS and hold at FF, on the tile models | at least 0 | +19.8 ps, +5.5 ps in func and in shift | r37 |
| Flat setup at SS (`make flat-timing`), every register clocked and every endpoint constrained | at least 0 | +19.7 ps in func, +821.6 ps in shift | r37 |
| Flat hold at FF | at least 0 | +4.4 ps in func, +4.4 ps in shift | r37 |
| Flat hold at FF on the lane hops, U-turn and chain ends (DR-9) | at least 0 | +99.0, +165.3, +19.5 ps | r37 |
| Tile models against flat timing (`make model-vs-flat`) | within 10 ps on every tile port path | 0 of 27,778 checks beyond 10 ps at SS and FF, worst 6.26 ps | r37 |
| Tile insertion delay | at most 350 ps | 232.9 ps at SS (tile alone), 222.5 ps in flat timing | r37 |
| Top root to any flop | at most 595 ps | 507.0 ps at SS, 320.0 ps at FF | r37 |
| Top root to a tile clock pin | 595 ps less the latest tile insertion less 30 ps: 342.5 ps at SS, 426.7 ps at FF | 245.7 ps at SS, 173.1 ps at FF | r37 |
| Skew inside a tile | at most 80 ps | 34.9 ps at SS | r37 |
| Skew across the top, every `clk` register | at most 100 ps | 84.8 ps at SS, 56.8 ps at FF | r37 |
| Clock pins of chain neighbours | within 20 ps | 5.6 ps at SS, 5.9 ps at FF | r37 |
| Lane skew group | within 10 ps | 8.6 ps at SS, 6.4 ps at FF, in flat timing | r37 |
| Clock-pin slew at TT | at most 60 ps | 46.8 ps | r37 |
| Tile outline | about 2:1 at 58%, 5,000 to 5,150 um2 | 50.112 x 101.520 um (2.026), 5,087.4 um2, scan netlist 57.56% of the core | r37 |
| Top die | at most 118,000 um2 | 520.56 x 224.64 um, 116,938.6 um2 | r37 |
| Channel between the rows | at most 10 um | 7.56 um | r37 |
| Lane pins matched west to east, and abutting in the top | every pin, M4 | 443 of 443 pairs, 6,202 of 6,202 hops | r37 |
| M6 tracks free over the tile | over one third | 83.35% | r37 |
| SLVT share | at most 35% | tile 9.46%, top 16.52% | r37 |
| Static IR drop, tile | at most 1% | VDD 0.319%, VSS 0.297% | r37 |
| Static IR drop, top | at most 2% | VDD 0.859%, VSS 1.845% | r37 |
| Static IR drop, both levels | at most 3% | VDD 1.178%, VSS 2.142% | r37 |
| Top DRC and LVS (`signoff run`) | no marker in a rule that stock blocks keep, no open, short or port fault | both pass (DRC on 244 of 1,219 windows) | r37 |
| Top detailed route | no violations | 0 after eight iterations, 2 h 26 min on 14 threads | r37 |
| `make signoff` from an empty build | within a session | 5 h 38 min on 15 cores at 2.0 GHz | r37 |
| Scan chains | at most 600 flops | 482 in the tile, 570 at the top | r37 |
| Scan flush (`make scan-flush-tile`, `make scan-flush-top`) | no missed or inverted bit | 0 errors over 6 chains and 2,890 flops in the tile and 115 chains and 56,515 flops in the top | r37 |
| Two-sweep recompute interval | at most 40 cycles | 40 | r37 |
| Mutants caught, each level | 85% of 30, 70% of 20 | tile 96.7% and 95%, top 96.7% and 85% | r37 |
| Coverage | 90% of lines and branches | tile 100% and 97.7%, top 98.7% and 98.1% | r37 |
| Engine placed cells | about 382,000 | about 398,000 with `MONTHS` = 16 | r02, r03 |

## Status

Only the tile is signed off: run r37 gives it SIGNOFF PASS. The top's sign-off is SIGNOFF OPEN, which is not signed off: 28 checks pass and the parasitics check is open on its 'tool:' row alone, which is what the release asks for.
The run's `make signoff` from an empty build took 5 h 38 min on this
machine (15 cores at 2.0 GHz, about twice the time of r36 on the earlier
machine); it started 4 minutes into its session and ended 5 h 42 min into
it. The step runner counts the tile's first sign-off as failed, since it
ran the testbench of release 1.0 against the mended RTL and was stopped;
the tile's sign-off then passed at commit 635d715 (`runs/r37_issue25_rebuild.rst`).
The project's own checks pass on the same build: flat timing in func and
shift at SS and FF with every register clocked and every endpoint
constrained, the tile models within 10 ps of flat timing on all 27,778
tile port checks, the scan flush at both levels and the physical checks;
the four-state check runs in CI.

The parasitics check stays open on its 'tool:' row in `signoff/pending`: it
counts the 6,202 lane nets between abutted tiles as nets without parasitics,
although they have no wire. `make check-physical-top` (every hop abutting pin
to pin on one net) and `scripts/abutted_nets.tcl` (each wireless net proven a
hop before flat timing reads it) stand in for it.

Known weaknesses that are not fixed:

- The tile keeps 4,054 hold buffers, about half of them on the 443 lane
  inputs, which flat timing shows the engine does not need (specification,
  Tile ports); removing them rebuilds both levels.
- The top's VSS drop is 1.845% of its 2%, with the bumps placed as
  `doc/integration.rst` (Power) gives; another bump alignment changes it.
- Hold at FF has 5.5 ps of margin at the top, 4.4 ps in flat timing, and
  6.1 ps inside the tile, in func and in shift.
- The skew across the top is 84.8 ps at SS in r37 against 100 ps, but it
  was 98.2 ps in r36 and 101.1 ps, a miss, in r35. Two builds from empty at
  the same flow files are not bit for bit alike: the tile's detailed
  placement mirrored 9,874 cells in r35 and r37 and 9,873 in r36, and every
  stage after it differs by a little.
- The skew across the top rests on the clock ECO's threshold-voltage swaps:
  without them r37's top tree gives 522.7 ps at the latest register
  (`beat_q` behind the beat clock gate's copies).
- The edges into the tile pins are held to 320 ps by the global route
  stage's repair and were measured by a probe script outside the
  repository (worst 183.1 ps in r37); sign-off does not judge them, since
  the tile's views set no input limit.
- Mutants survive at both levels: sign-off's draw in r37 caught 29 of 30 at
  each level and 19 of 20 (tile) and 17 of 20 (top) in control logic, within
  the limits;
  `runs/r27_bench_survivors.rst` gives the arguments for the survivors of r08.
  The repeated lane blocks in `rtl/ipe_tile.sv` and the counter halves in
  `rtl/ipe_update_sequencer.sv` stay, since the RTL is frozen at commit
  9f2fe9b.
- In the bench test `pair_buffer_full`, the check that `md_ready` stays low
  for at least 12 cycles while a ninth pair waits also passes on the RTL
  before the fix; the burst comparison and the `EDGE` reads are what catch
  the lost quote.
- DRC runs on 244 of the top's 1,219 windows. The SRAMs have a typical timing
  view only (derated 10%) and no layout, so paths through them and their
  power are estimates.
- The chain stages of both levels write `flow/ipe_tile/scan_chains.tsv`
  and `flow/ipe_top/scan_chains.tsv` into the checkout (the tile's in
  `make ci` too), so a build whose chains differ from the committed tables
  leaves them changed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and rumur for `make model`. `.ci/run` installs the Debian and
PyPI packages that the checks import.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, and the test command that CI runs, in three groups of steps side by side: model tests, both levels' design and bench checks, the four-state check, the top's coverage and mutants, the tile through placement with its flow gates and floorplan check, early sign-off of both levels (12 min 7 s from a clean clone at commit dd24a3e, `THREADS=8`, on 15 cores at 2.0 GHz) |
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, scan flush, flat timing, the tile models against flat timing and the physical checks (about five and a half hours on 15 cores at 2.0 GHz) |
| `make handoff RUN=rNN` | after `make signoff`: the views of both levels and their manifest in `build/handoff` |
| `make ipe_tile-place`, `make ipe_top-place` | one level through placement; `-cts`, `-grt`, `-route` and `-gds` go further |
| `make flat-timing`, `make model-vs-flat` | flat timing of the engine at SS and FF in both modes, and the tile's models against it |
| `make scan-flush-tile`, `make scan-flush-top`, `make check-physical` | the project's own checks of the final netlists and layouts |
| `make model` | Murphi models of the update order (outside CI) |
| `python3 scripts/repeated_pair_rate.py` | after `make bench-top`: the beats taken in each recompute when fixed pairs are quoted in every cycle, at `MONTHS` = 16 and 12 (`runs/repeated_pair_rate.rst`; outside CI) |

Each stage saves its database under `build/` and is redone when the content of
its inputs changes. `make help` lists the rest.

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file (frozen at commit 9f2fe9b) |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model; Murphi models of the update order |
| tests/ | model tests, unit benches, hand-worked cases and check inputs |
| constraints/ | SDC for each level and mode |
| flow/ | ORFS synthesis settings and the Tcl stages of both levels |
| signoff/ | sign-off configuration, locked limits and pending rows |
| designs/ | design description of each level |
| scripts/ | the project's checks, the rate measurement and the steps of `make ci` and `make signoff` |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table, run records and layout pictures |
