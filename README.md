# Naos-IPE

Naos-IPE is the implied spread-price engine of one product group of a futures
trading ASIC. It holds the best bid and offer of a strip of 16 contract months
and of the calendar spreads between them, and for every month it publishes the
best bid and offer that can be built from other quotes, with the leg chain of
each. The months are graph nodes and the spreads are edges. The engine relaxes
the graph in sweeps on a chain of 16 identical relaxation tiles (`ipe_tile`),
one month in each, abutted in two rows under a top (`ipe_top`) that takes in
market data, keeps the edge table and the path memories in three SRAMs,
schedules the sweeps and sends out the implied book. It is built on ASAP7 at
1.0 GHz.

![Routed top with its 16 tiles, run r18](runs/images/ipe_top_route_r18.png)

![Routed tile, run r19](runs/images/ipe_tile_route_r19.png)

## Status

The engine is not signed off. Run r19 (see runs/r19_new_machine.rst)
rebuilt both levels from an empty build on a new machine, at commit
bd6417e with the tile hold ECO of 2825d9c. The tile passes its whole
sign-off (SIGNOFF PASS, setup +9.4 ps at SS, hold +1.6 ps at FF) after
the new hold ECO stage mended two scan data paths that routing had left
2.1 and 1.0 ps short. The top reached global routing with no overflow,
setup -35.8 ps at SS on the `ib_ready` input paths, and one clock driver
over 70 ps of slew at SS (r18: 142) after the clock-tree mend of
bd6417e. Its detailed route had not finished when the session landed, so
the top's figures below are still those of run r18, which had no whole
sign-off on a correct database. There, setup, hold, rtl, equiv, structure,
gatesim and crossings passed, clock-pin slew failed at 79.9 ps at TT, and
the abutted lane nets stay open in parasitics (a 'tool:' row). Flat
timing of r18 meets setup at SS and every DR-9 hold figure at FF, and
misses hold by 1.0 ps on two scan inputs at FF, the top skew (111.0 ps)
and the lane skew group (11.1 ps). The RTL is frozen at commit f5bc403
(see doc/specification.rst, RTL freeze). The table gives each target
against its measured figure, with the commit and run that made it.
runs/runs.csv lists every run, and each record in runs/ gives the tool's
lines.

| Target (specification) | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock at SS, tile placed, scan flops, 5% OCV, 30 ps uncertainty | slack at least -50 ps | +33.6 ps | a8b9869, r02 |
| Core clock at SS, top placed, scan flops | slack at least -50 ps | +29.1 ps | f5bc403, r06 |
| Tile sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 26 checks | 68f4994, r07 |
| Tile sign-off on the top's track grid | SIGNOFF PASS | FAIL on electrical only (7 pins, 322.2 ps at FF) | 9333ed2, r09 |
| Tile sign-off after the slew ECO | SIGNOFF PASS | SIGNOFF PASS, 26 checks, worst slew 249.1 ps | f836c65, r10 |
| Tile sign-off, rebuilt from main | SIGNOFF PASS | SIGNOFF PASS, 27 checks, the figures of r10 | 990600a, r13; fc40107, r17 (empty build) |
| Tile sign-off, rebuilt on a new machine | SIGNOFF PASS | SIGNOFF PASS, 26 checks, setup +9.39 ps, hold +1.65 ps (FAIL at -2.12 ps hold before the hold ECO) | bd6417e with 2825d9c, r19 |
| Scan flush (`make scan-flush-tile`, `make scan-flush-top`) | no missed or inverted bit | tile 6 chains, 2,890 flops, 0 errors; top 115 chains, 56,515 flops, 0 errors, every net with one driver (final netlists) | 40bb9c8 with bcad58b's cell models, r18 |
| Tile physical checks (`make check-physical-tile`) | every check | all pass: 443 of 443 lane pins, outline 2.026, 57.56%, 83.54% of M6 tracks free | 990600a, r13; 515ac53, r17 (all pass) |
| Tile setup at SS after routing and extraction | at least 0 | +9.4 ps (r10: +7.2 ps) | bd6417e with 2825d9c, r19 |
| Tile hold at FF after routing and extraction | at least 0 | +1.6 ps after the hold ECO (r10: +5.0 ps) | bd6417e with 2825d9c, r19 |
| Tile clock insertion delay | at most 350 ps | 232.9 ps at SS, routed and extracted (r10: 209.5 ps) | bd6417e, r19 |
| Tile clock skew | at most 80 ps | 35.9 ps at SS over 2,890 registers (r10: 27.0 ps) | bd6417e, r19 |
| Lane skew group at SS | within 10 ps | 11.1 ps at SS, 8.1 ps at FF (flat timing; measured, not enforced) | 40bb9c8, r18 |
| Tile outline | about 2:1 at 58% | 50.274 x 100.710 um, 58.5% placed | a8b9869, r02 |
| Lane pins matched west to east | every pin, M4 | 443 of 443 | ea0065a, CI floorplan check |
| M6 tracks free over the tile | over one third | 37.0% | a8b9869, r02 |
| Channel between rows | at most 10 um | 7.56 um (routed top, `make check-physical-top`) | 515ac53, r17 |
| SLVT share | at most 35% | tile 9.45% (routed, `make check-physical-tile`), top 17.25% (routed, `make check-physical-top`; r17 15.90%) | 990600a, r13; 40bb9c8, r18 |
| Tile static IR drop | at most 1% | 0.308% | f836c65, r10 |
| Top sign-off (`signoff run`, whole) | SIGNOFF PASS | stopped after 30 min on r18's first database: slack, rtl, equiv, structure, crossings, gatesim, ir and 13 more pass; clocks (slew 79.9 ps), parasitics (a 'tool:' row), routing and lvs (router's patches lost, since mended) fail; drc, levels and record not reached. r17: SIGNOFF FAIL, 19 pass | 40bb9c8, r18 |
| Top LVS (`signoff run`) | no open, short or port fault | passes (metal and vias traced to every pin; the tile traced to its pins) | da124f6, r16; 515ac53, r17; 40bb9c8 with b5e8e18's timing ECO, r18 (`--only`) |
| Top DRC (`signoff run`, 244 of 1,219 windows) | no marker in a rule that stock blocks keep | 0 (r16: 32,998 V6.S.1-2-3 markers at the rail stacks, mended by a 78 nm cut pitch) | 515ac53, r17 |
| Top setup and hold after routing and extraction | at least 0 | setup +19.8 ps at SS (func), hold +0.9 ps at FF (sign-off); the timing ECO read +19.1 and +0.9 ps and changed nothing | 40bb9c8, r18 |
| Top static IR drop | at most 2% | VDD 0.756%, VSS 1.847% | 515ac53, r17 |
| Sum of the two levels' IR drops (`make check-physical-top`) | at most 3% | VDD 1.065%, VSS 2.144% | 515ac53, r17 |
| Top root to any flop, top skew, neighbour skew | 595, 100, 20 ps | 521.5, 111.0, 12.9 ps at SS (flat timing of the routed engine; r17 541.4, 135.5, 13.0) | 40bb9c8, r18 |
| Flat hold at FF on the lane hops, U-turn and chain ends (DR-9) | at least 0 | +94.8, +140.5, +39.6 ps; whole engine -1.0 ps (func, scan_in[39] and scan_in[22] into tile chains), +2.8 ps (shift) | 40bb9c8, r18 |
| Flat setup at SS (`make flat-timing`) | at least 0 | +32.8 ps (func, clk); lane hops +347.2 ps; shift +836.2 ps | 40bb9c8, r18 |
| Tile models against flat timing (`make model-vs-flat`) | within 10 ps on every tile port path | 244 of 27,778 checks beyond 10 ps at SS (192 scan_in, the rest U-turn), 54 at FF (U-turn), worst +32.65 ps (r17 with the old views: 25,939, worst +156.38 ps) | 903470c's views and checks on r18's databases, run by hand |
| Clock-pin slew at TT | at most 60 ps | 79.907 ps, 137 pins over, behind the directly driven clock gates (r17: 58.503 ps); r19 at global route: one driver over 70 ps at SS (r18: 142), not yet signed off | 40bb9c8, r18; bd6417e, r19 |
| Top global route | no overflow | 0 overflow; setup -35.8 ps at SS (ib_ready to ib_data[85]) and hold +10.1 ps at FF after repair (estimated parasitics); r18 -26.1 and +10.0 ps | bd6417e, r19 |
| Top detailed route | no violations | 1 M2 spacing marker after nine iterations (2 h 31 min on 14 threads, at most 24.4 GB); the route ECO, a whole new route, was stopped (r17: 0). r19: 23 after eight iterations, not finished when the session landed | 40bb9c8, r18; bd6417e, r19 |
| Lane pins of the routed top (`make check-physical-top`) | every hop abutting, every U-turn and chain-end pin on the top's tracks | 6,202 of 6,202 hops, 886 of 886 U-turn pins, 886 of 886 chain-end pins | 515ac53, r17 |
| Two-sweep recompute interval | at most 40 cycles | 40 | ea0065a, r08 |
| Mutants caught, top | 85% of 30, 70% of 20 | 86.7%, 85% | ea0065a, r08 |
| Coverage, tile | 90% of lines and branches | 100%, 97.7% | 68f4994, r07 |
| Coverage, top | 90% of lines and branches | 98.7%, 98.1% | CI step top_bench |
| RTL freeze | declared with coverage in CI | frozen at f5bc403 | f5bc403 |
| Engine placed cells | about 382,000 | about 398,000 at placement, MONTHS = 16 | r02, r03 |

Open items stand in signoff/pending with their figures and causes. One row
has a 'tool:' reason: signoff's parasitics check counts the 6,202 lane nets
between abutted tiles as nets without parasitics, since they have no wire.
`make check-physical-top` (every hop abutting pin to pin on one net) and
`scripts/abutted_nets.tcl` (each wireless net proven a hop before the flat
timing reads it) stand in for it. Figures that rest on the SRAMs'
typical-only timing view (derated 10%) are estimates.

## Repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench (12 runs) |
| model/ | Python reference model; Murphi models of the update order |
| tests/ | model tests and hand-worked cases |
| constraints/ | SDC for each level and mode |
| flow/ | ORFS synthesis settings and the Tcl stages of both levels |
| signoff/ | sign-off configuration and locked limits |
| designs/ | design description of each level |
| scripts/ | floorplan checks and CI steps |
| doc/ | specification, interface and design review |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, Verilator, KLayout, Python 3 with pytest, and rumur for
`make model`. `.ci/run` installs the Debian and PyPI packages that the checks
import.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks: model tests, both levels' design and bench checks, the top's coverage and mutants, the tile through placement with its flow gates and floorplan check, early sign-off of both levels (this is the test command that CI runs) |
| `make signoff` | both levels from RTL to GDS, `signoff run` on each (the tile's beside the top's flow, the top's beside the scan flush and flat timing), then the physical checks |
| `make ipe_tile-place` | tile synthesis, scan swap, floorplan, pins, power grid and placement |
| `make ipe_tile-check` | holds the placed tile to its floorplan targets |
| `make ipe_top-place` | tile views, top synthesis, floorplan, pins, power grid and placement |
| `make ipe_top-check` | holds the placed top to its floorplan targets |
| `make model` | Murphi models of the update order (outside CI) |
| `make ipe_tile-eco` | the slew search on the routed tile and the ECO that splits each net it lists |
| `make ipe_tile-hold-eco` | the hold ECO on the routed tile: extraction, and the launching register and then the cells of every path that misses hold at FF moved to a slower threshold voltage in place, unless setup at SS pays for it |
| `make ipe_tile-views` | the routed tile's GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF, after the slew and hold ECOs; each corner has a view of the latest clock-to-output arrivals for max paths (`ipe_tile_<corner>.lib`) and one of the earliest for min paths (`ipe_tile_<corner>_min.lib`), with setup and hold measured over clock and input transition |
| `make ipe_top-gds` | the top's scan chains, clock trees, global and detailed route, route ECO, timing ECO, final database, parasitics and GDS |
| `make ipe_top-eco` | the route ECO: cells whose pins lie under the grid's via stacks move aside, and the nets of the router's last violations are routed again |
| `make ipe_top-timing-eco` | the timing ECO on the routed top: extraction, and the non-SLVT cells of every failing setup path swapped to SLVT, which keeps the wires |
| `make scan-flush-tile`, `make scan-flush-top` | a pattern shifted through every chain of a final netlist, failing on a missed or inverted bit |
| `make check-physical` | lane pins under R180, outline, channel, M6 tracks, SLVT share and the sum of the two IR drops |
| `make flat-timing`, `make model-vs-flat` | flat timing of the engine at SS and FF, and the tile's Liberty models against it, with the abutted lane hops proven and given a SPEF of their own (`scripts/abutted_nets.tcl`) |

Each stage saves its database under build/ and is redone when the content of
its inputs changes.
