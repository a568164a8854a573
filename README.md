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

![Routed top with its 16 tiles, run r22 (r23's clock ECO swapped threshold voltages only, so the picture is the same)](runs/images/ipe_top_route_r22.png)

![Routed tile, run r19 (r20's hold ECO swapped threshold voltages only, so the picture is the same)](runs/images/ipe_tile_route_r19.png)

## Status

The engine is not signed off. The tile passes its whole sign-off (SIGNOFF
PASS, setup +9.4 ps at SS, hold +6.1 ps at FF; run r20). Run r22
(runs/r22_clock_trunks.rst) rebuilt the top from its tree stage with the
clock trunks on M4 and M5 and routed with no violation. Run r23
(runs/r23_clock_skew.rst) took r22's routed top on with the clock ECO's
new skew pass (9b42f98), which moved 20 clock cells over late registers
and late tiles to SLVT in place. Its whole recorded `signoff run` gives
SIGNOFF OPEN with 28 checks passed, among them slack (setup +21.1 ps at
SS, hold +6.4 ps at FF), clocks, electrical, drc, lvs, routing and
levels; the one open item is parasitics, the abutted lane nets, a 'tool:'
row in signoff/pending. Flat timing of r23 meets setup, hold, every DR-9
figure, the top's latency (510.5 ps), the skew across the top (91.8 ps at
SS, r22 106.4 ps) and the chain neighbours (13.5 ps), and misses only the
lane skew group (10.4 ps at SS against 10 ps), which lies inside the tile.
Commit 646130d narrows that group in the tile's hold ECO stage: run r24
(runs/r24_tile_lane_group.rst) took r22's routed tile to 8.6 ps with five
leaf swaps, and the tile passes its sign-off; a flat probe of r24's tile
in r23's top passes every flat figure of func mode at SS and FF. The top is not yet
rebuilt on that tile, which its scan and tree stages take as input, so
the lane_skew_group row stays open until a build of both levels from main
measures it. Run r25 (runs/r25_lane_tile_rebuild.rst) is that build: its
tile passes its recorded sign-off, its top reached global route with
r22's figures, and its detailed route was still running when this
status was written. The tile models differ from flat timing beyond 10 ps
only at the U-turn pins, and the tiles' clock pins (232.4 to 255.4 ps)
pass the plan's 245 ps budget at 9 of the 16 tiles; both stand in
signoff/pending with their causes. The RTL is frozen at commit f5bc403
(see doc/specification.rst, RTL freeze). The table gives each target against its measured figure,
with the commit and run that made it. runs/runs.csv lists every run, and
each record in runs/ gives the tool's lines.

| Target (specification) | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Core clock at SS, tile placed, scan flops, 5% OCV, 30 ps uncertainty | slack at least -50 ps | +33.6 ps | a8b9869, r02 |
| Core clock at SS, top placed, scan flops | slack at least -50 ps | +29.1 ps | f5bc403, r06 |
| Tile sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 26 checks | 68f4994, r07 |
| Tile sign-off on the top's track grid | SIGNOFF PASS | FAIL on electrical only (7 pins, 322.2 ps at FF) | 9333ed2, r09 |
| Tile sign-off after the slew ECO | SIGNOFF PASS | SIGNOFF PASS, 26 checks, worst slew 249.1 ps | f836c65, r10 |
| Tile sign-off, rebuilt from main | SIGNOFF PASS | SIGNOFF PASS, 27 checks, the figures of r10 | 990600a, r13; fc40107, r17 (empty build) |
| Tile sign-off, rebuilt on a new machine | SIGNOFF PASS | SIGNOFF PASS, 26 checks, setup +9.39 ps, hold +1.65 ps (FAIL at -2.12 ps hold before the hold ECO) | bd6417e with 2825d9c, r19 |
| Tile sign-off after the hold ECO at a 6 ps margin | SIGNOFF PASS | SIGNOFF PASS, 26 checks, setup +9.39 ps, hold +6.08 ps (19 registers swapped to RVT) | 322451a, r20 |
| Tile sign-off after the lane-group ECO | SIGNOFF PASS | SIGNOFF PASS, setup +9.38 ps, hold +6.08 ps (five leaf buffers moved, then 19 cells to RVT); recorded in r25, 26 checks, on a database byte for byte r24's | 9b42f98 with 646130d, r24; a912c07, r25 |
| Scan flush (`make scan-flush-tile`, `make scan-flush-top`) | no missed or inverted bit | tile 6 chains, 2,890 flops, 0 errors (r20); top 115 chains, 56,515 flops, 0 errors, every net with one driver (final netlists; r22 the same) | 07dd063, r20; 9b42f98 with fe28bea, r23 |
| Tile physical checks (`make check-physical-tile`) | every check | all pass: 443 of 443 lane pins, outline 2.026, 57.56%, 83.35% of M6 tracks free | 2825d9c, r19 |
| Tile setup at SS after routing and extraction | at least 0 | +9.4 ps (r10: +7.2 ps) | bd6417e with 2825d9c, r19 |
| Tile hold at FF after routing and extraction | at least 0 | +6.1 ps after the hold ECO at a 6 ps margin (r19: +1.6 ps at a 1 ps margin) | 322451a, r20 |
| Tile clock insertion delay | at most 350 ps | 232.9 ps at SS, routed and extracted (r10: 209.5 ps) | bd6417e, r19 |
| Tile clock skew | at most 80 ps | 35.9 ps at SS over 2,890 registers (r10: 27.0 ps) | bd6417e, r19 |
| Lane skew group at SS | within 10 ps | 10.4 ps at SS, 7.5 ps at FF (flat timing of r23; r19 to r22 the same); 8.6 ps at SS and 6.4 ps at FF after the tile's lane-group ECO (tile alone, and a flat probe of r24's tile in r23's top; the top is not rebuilt on it) | 9b42f98, r23; 646130d, r24 |
| Tile outline | about 2:1 at 58% | 50.274 x 100.710 um, 58.5% placed | a8b9869, r02 |
| Lane pins matched west to east | every pin, M4 | 443 of 443 | ea0065a, CI floorplan check |
| M6 tracks free over the tile | over one third | 37.0% | a8b9869, r02 |
| Channel between rows | at most 10 um | 7.56 um (routed top, `make check-physical-top`) | 515ac53, r17; 2825d9c, r19 |
| SLVT share | at most 35% | tile 9.45%, top 16.87% (routed, `make check-physical`; r20 16.80%) | 07dd063, r20; 9b42f98, r23 |
| Tile static IR drop | at most 1% | 0.319% VDD, 0.297% VSS | 2825d9c, r19 |
| Top sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF OPEN, 28 passed; open parasitics only ('tool:'); r22 and r21 the same, r20 27 passed with clocks open too (60.176 ps at TT), r19 SIGNOFF FAIL on slack and electrical | 9b42f98, r23 |
| Top LVS (`signoff run`) | no open, short or port fault | passes (metal and vias traced to every pin; the tile traced to its pins) | da124f6, r16; 515ac53, r17; 40bb9c8 with b5e8e18's timing ECO, r18 (`--only`); 2825d9c, r19 |
| Top DRC (`signoff run`, 244 of 1,219 windows) | no marker in a rule that stock blocks keep | 0 (r16: 32,998 V6.S.1-2-3 markers at the rail stacks, mended by a 78 nm cut pitch) | 515ac53, r17; 2825d9c, r19 |
| Top setup and hold after routing and extraction | at least 0 | setup +21.1 ps at SS (scan_in[56] to g_tile[9]'s scan_in[2]), hold +6.4 ps at FF (sign-off; the flow's clock ECO read +20.8 and +6.4 ps); r22 +20.7 and +6.4 ps, r21 +6.5 and +2.3 ps, r19 -55.5 ps setup on the ib_ready paths | 9b42f98, r23 |
| Top static IR drop | at most 2% | VDD 0.700%, VSS 1.847% | 2825d9c, r19 |
| Sum of the two levels' IR drops (`make check-physical-top`) | at most 3% | VDD 1.019%, VSS 2.144% | 2825d9c, r19; 07dd063, r20 |
| Top root to any flop, top skew, neighbour skew | 595, 100, 20 ps | 510.5, 91.8, 13.5 ps at SS (flat timing of the routed engine; FF 330.1, 64.6, 14.5; r22 525.2, 106.4, 19.3 at SS; r20 530.4, 129.7, 38.5) | 9b42f98, r23 |
| Flat hold at FF on the lane hops, U-turn and chain ends (DR-9) | at least 0 | +92.1, +138.7, +33.5 ps; whole engine +2.4 ps (func, inside tile 13) and +6.4 ps (shift), top to tiles +11.2 ps (r20: +72.6, +136.7, +32.3, engine +1.7 ps) | 9b42f98, r23 |
| Flat setup at SS (`make flat-timing`) | at least 0 | +18.2 ps (func, clk), +829.8 ps (shift); lane hops +353.6 ps (r20: +5.9 ps func) | 9b42f98, r23 |
| Tile models against flat timing (`make model-vs-flat`) | within 10 ps on every tile port path | 50 of 27,778 checks beyond 10 ps at SS and 46 at FF, all at the U-turn pins of tiles 7 and 8, worst +31.44 ps at g_tile[7].u_tile/upd_out[26] (r22 the same; r20 58 and 54) | 9b42f98, r23 |
| Clock-pin slew at TT | at most 60 ps | 57.168 ps on g_buffer[0].g_slot[2].entry[58], 0 of 10,275 pins over, after the clock ECO swapped its leaf buffer to SLVT (r22 the same; r21 59.018 ps; r20 60.176 ps) | 9b42f98, r23 |
| Top global route | no overflow | 0 overflow; setup +10.0 ps at SS and hold +10.0 ps at FF after two repair passes (estimated parasitics); r20 -13.4 and +10.1 ps | 16f25a8, r22 |
| Top detailed route | no violations | 0 after nine iterations (3 h 26 min on 14 threads, at most 29.8 GB); r20 0 after seven | 16f25a8, r22 |
| Lane pins of the routed top (`make check-physical-top`) | every hop abutting, every U-turn and chain-end pin on the top's tracks | 6,202 of 6,202 hops, 886 of 886 U-turn pins, 886 of 886 chain-end pins | 2825d9c, r19 |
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
| `make ipe_tile-hold-eco` | the lane-group and hold ECO on the routed tile: extraction; the leaf buffers at the two ends of the lane skew group moved to SLVT (latest) and RVT (earliest) until it spreads at most 9 ps at SS; then the launching register and the cells of every path that misses hold at FF moved to a slower threshold voltage in place, unless setup at SS pays for it |
| `make ipe_tile-views` | the routed tile's GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF, after the slew and hold ECOs; each corner has a view of the latest clock-to-output arrivals for max paths (`ipe_tile_<corner>.lib`) and one of the earliest for min paths (`ipe_tile_<corner>_min.lib`), with setup and hold measured over clock and input transition |
| `make ipe_top-gds` | the top's scan chains, clock trees, global and detailed route, route ECO, timing ECO, clock ECO, final database, parasitics and GDS |
| `make ipe_top-eco` | the route ECO: cells whose pins lie under the grid's via stacks move aside, and the nets of the router's last violations are routed again |
| `make ipe_top-timing-eco` | the timing ECO on the routed top: extraction, and the non-SLVT cells of every failing setup path swapped to SLVT, which keeps the wires |
| `make ipe_top-clock-eco` | the clock ECO on the routed top: extraction at TT, and the driver of every register or SRAM clock pin over 57 ps (sign-off's limit is 60 ps) swapped to SLVT; then, at SS, the clock branches of the top's registers later than 505 ps and of the tiles' clock pins later than 245 ps swapped to SLVT from the sink upward (flow/scripts/top_clock_skew.tcl); both keep the wires |
| `make scan-flush-tile`, `make scan-flush-top` | a pattern shifted through every chain of a final netlist, failing on a missed or inverted bit |
| `make check-physical` | lane pins under R180, outline, channel, M6 tracks, SLVT share and the sum of the two IR drops |
| `make flat-timing`, `make model-vs-flat` | flat timing of the engine at SS and FF, each mode its own target (`make -k` runs shift after a miss in func), and the tile's Liberty models against it, with the abutted lane hops proven and given a SPEF of their own (`scripts/abutted_nets.tcl`); the port budgets' mean clock arrival counts the top's registers only, as sign-off and the model run see them |

Each stage saves its database under build/ and is redone when the content of
its inputs changes.
