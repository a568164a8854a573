# Naos-IPE

Naos-IPE is the implied spread-price engine of one product group of a futures
trading ASIC, built on ASAP7 at 1.0 GHz. It holds the best bid and offer of a
strip of 16 contract months and of the calendar spreads between them, and for
every month it publishes the best bid and offer that can be built from other
quotes, with the leg chain of each. The months are graph nodes and the spreads
are edges. The engine relaxes the graph in sweeps on a chain of 16 identical
relaxation tiles (`ipe_tile`), one month in each, abutted in two rows under a
top (`ipe_top`) that takes in market data, keeps the edge table and the path
memories in three SRAMs, schedules the sweeps and sends out the implied book.

![Routed top with its 16 tiles, run r25](runs/images/ipe_top_route_r25.png)

## Targets

Each target of the specification against its latest measured figure, with the
commit and run that made it. `runs/runs.csv` lists every run, and each record
in `runs/` gives the tool's lines. SS is the slow corner and FF the fast one.

| Target (specification) | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Tile sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 26 checks | a912c07, r25 |
| Top sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, parasitics open ('tool:') | 2711187, r25 |
| Tile setup at SS and hold at FF, routed and extracted | at least 0 | +9.4 ps, +6.1 ps | a912c07, r25 |
| Top setup at SS and hold at FF, on the tile models | at least 0 | +21.1 ps, +6.4 ps | 2711187, r25 |
| Flat setup at SS (`make flat-timing`) | at least 0 | +18.2 ps in func, +829.8 ps in shift | 2711187, r25 |
| Flat hold at FF | at least 0 | +2.4 ps in func, +6.4 ps in shift | 2711187, r25 |
| Flat hold at FF on the lane hops, U-turn and chain ends (DR-9) | at least 0 | +92.1, +138.7, +33.5 ps | 2711187, r25 |
| Tile models against flat timing (`make model-vs-flat`) | within 10 ps on every tile port path | 0 of 27,778 checks beyond 10 ps at SS and FF, worst +6.30 ps, with the U-turn buffered (r25 without: 50 and 46 beyond, worst +31.44 ps) | 8c41305, r28 |
| Tile insertion delay | at most 350 ps | 232.9 ps at SS | a912c07, r25 |
| Top root to any flop | at most 595 ps | 510.5 ps at SS | 2711187, r25 |
| Top root to a tile clock pin | at most 595 ps less the latest tile insertion in flat timing less 30 ps: 339.5 ps at SS, 425.3 ps at FF | 255.4 ps at SS, 190.5 ps at FF | 2711187 with 8112759's flat script, r25 |
| Skew inside a tile | at most 80 ps | 34.9 ps at SS | a912c07, r25 |
| Skew across the top | at most 100 ps | 90.8 ps at SS, 64.6 ps at FF | 2711187, r25 |
| Clock pins of chain neighbours | within 20 ps | 13.5 ps at SS, 14.5 ps at FF | 2711187, r25 |
| Lane skew group | within 10 ps | 8.6 ps at SS, 6.4 ps at FF, in flat timing of the built engine | 2711187, r25 |
| Clock-pin slew at TT | at most 60 ps | 57.168 ps (r25); 60.866 ps on 3 pins with 8c41305's flow (r28, a miss) | 2711187, r25; 8c41305, r28 |
| Tile outline | about 2:1 at 58%, 5,000 to 5,150 um2 | 50.112 x 101.520 um (2.026), 5,087.4 um2, scan netlist 57.6% of the core | 9333ed2, r09 |
| Top die | at most 118,000 um2 | 520.56 x 224.64 um, 116,938.6 um2 | f9fe835, r13 |
| Channel between the rows | at most 10 um | 7.56 um | 2711187, r25 |
| Lane pins matched west to east, and abutting in the top | every pin, M4 | 443 of 443 pairs, 6,202 of 6,202 hops | 2711187, r25 |
| M6 tracks free over the tile | over one third | 83.35% | 2711187, r25 |
| SLVT share | at most 35% | tile 9.46%, top 16.87% | 2711187, r25 |
| Static IR drop, tile | at most 1% | VDD 0.319%, VSS 0.297% | 2711187, r25 |
| Static IR drop, top | at most 2% | VDD 0.700%, VSS 1.847% | 2711187, r25 |
| Static IR drop, both levels | at most 3% | VDD 1.019%, VSS 2.144% | 2711187, r25 |
| Top DRC and LVS (`signoff run`) | no marker in a rule that stock blocks keep, no open, short or port fault | both pass | 2711187, r25 |
| Top detailed route | no violations | 0 after seven iterations, 51 min on 14 threads (r25 3 h 17 min) | 8c41305, r28 |
| Scan chains | at most 600 flops | 482 in the tile, 570 at the top | 4096210, r18 |
| Scan flush (`make scan-flush-tile`, `make scan-flush-top`) | no missed or inverted bit | 0 errors over 6 chains and 2,890 flops in the tile and 115 chains and 56,515 flops in the top | 2711187, r25 |
| Two-sweep recompute interval | at most 40 cycles | 40 | 2711187, r25 |
| Mutants caught, top | 85% of 30, 70% of 20 | 96.7%, 85% (r08 86.7%, 85%) | edb6f10, r27 |
| Coverage | 90% of lines and branches | tile 100% and 97.7%, top 98.7% and 98.1% | 68f4994, r07; CI step top_bench |
| Engine placed cells | about 382,000 | about 398,000, `MONTHS` = 16 | r02, r03 |

## Status

The engine is not signed off. Run r25 built both levels to GDS at commit
a912c07's flow files and was signed off at commit 2711187. The tile passes
its whole sign-off. The top gives SIGNOFF OPEN with 28 checks passed. Its
one open check, parasitics, stands in `signoff/pending` as a 'tool:' row,
because the check counts the 6,202 lane nets between abutted tiles as nets
without parasitics, although they have no wire. `make check-physical-top`
(every hop abutting pin to pin on one net) and `scripts/abutted_nets.tcl`
(each wireless net proven a hop before flat timing reads it) stand in for it.
Flat timing of r25 passes in both modes at SS and FF, the lane skew group
included, but its tile models differ from flat timing by up to 31.4 ps at
the U-turn between tiles 7 and 8.

The top flow of main (commit 8c41305) buffers the U-turn beside both tiles,
takes the tree's double spacing off register clock nets and routes the
H-tree's leaves straight. Run r28 built the top with it on r25's tile: the
models then agree with flat timing within 6.3 ps on every tile port path,
flat timing passes, and the detailed route takes 51 minutes instead of 3 h
17 min. Its timing sign-off has two new misses, both listed in
`signoff/pending`: the longest U-turn nets reach their capture buffers with
edges up to 509.5 ps against 320 ps, and three clock pins reach 60.866 ps
against 60 ps at TT. r25 and r28 were built incrementally on earlier builds,
so the release still needs one `make signoff` from an empty build at one
commit. The RTL is frozen at commit f5bc403. Figures that rest on the
SRAMs' typical-only timing view (derated 10%) are estimates. The
integration notes in doc/ say how the chip places and feeds the engine.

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
| doc/ | specification, interface, integration notes and design review |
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
| `make ipe_tile-hold-eco` | the lane-group and hold ECO on the routed tile: extraction; the leaf buffers at the two ends of the lane skew group moved to SLVT (latest) and RVT (earliest) until it spreads at most 9 ps at SS; then the launching register and the cells of every path that misses hold at FF moved to a slower threshold voltage in place, unless setup at SS pays for it |
| `make ipe_tile-views` | the routed tile's GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF, after the slew and hold ECOs; each corner has a view of the latest clock-to-output arrivals for max paths (`ipe_tile_<corner>.lib`) and one of the earliest for min paths (`ipe_tile_<corner>_min.lib`), with setup and hold measured over clock and input transition |
| `make ipe_top-gds` | the top's scan chains, clock trees, global and detailed route, route ECO, timing ECO, clock ECO, final database, parasitics and GDS |
| `make ipe_top-eco` | the route ECO: cells whose pins lie under the grid's via stacks move aside, and the nets of the router's last violations are routed again |
| `make ipe_top-timing-eco` | the timing ECO on the routed top: extraction, and the non-SLVT cells of every failing setup path swapped to SLVT, which keeps the wires |
| `make ipe_top-clock-eco` | the clock ECO on the routed top: extraction at TT, and the driver of every register or SRAM clock pin over 57 ps (sign-off's limit is 60 ps) swapped to SLVT; then, at SS, the clock branches of the top's registers later than 505 ps and of the tiles' clock pins later than 245 ps swapped to SLVT from the sink upward (flow/scripts/top_clock_skew.tcl); both keep the wires |
| `make scan-flush-tile`, `make scan-flush-top` | a pattern shifted through every chain of a final netlist, failing on a missed or inverted bit |
| `make check-physical` | lane pins under R180, outline, channel, M6 tracks, SLVT share and the sum of the two IR drops |
| `make flat-timing`, `make model-vs-flat` | flat timing of the engine at SS and FF, each mode its own target (`make -k` runs shift after a miss in func), and the tile's Liberty models against it, with the abutted lane hops proven and given a SPEF of their own (`scripts/abutted_nets.tcl`); the port budgets' mean clock arrival counts the top's registers only, as sign-off and the model run see them |
| `make ipe_top-macro` | the top's own views as the chip places it: an abstract LEF (M1 to M7 blocked, VDD and VSS on their M8 and M9 straps) and Liberty models at SS, TT and FF, each from a session of its own with the tile's max and min views and the top's extraction of that corner |
| `make handoff RUN=rNN` | both levels' GDS, LEF, Liberty (the tile's max and min views), netlists, SPEF of each corner and func and shift SDC gathered in build/handoff with MANIFEST.tsv (size, SHA-256, level, corner, commit and tree state, run), and reports of the lane pins, the tile models against flat timing and the top's models; it fails on a missing or empty view or an unset run, and needs `make model-vs-flat` first |

Each stage saves its database under build/ and is redone when the content of
its inputs changes.
