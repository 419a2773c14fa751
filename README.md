# Bignayo-TCM

Bignayo-TCM is the banked data memory and gather engine of a baseband DSP's vector coprocessor, in ASAP7 at
900 MHz (SS, 0.63 V, 100 C). It holds 64 KB in sixteen banks of two `fakeram_256x64` each, serves 8-lane gathers
of 32-bit samples and aligned 256-bit loads and stores from the vector core, fills and drains over a 128-bit AXI4
slave, and takes its hash and arbiter weights over a 100 MHz APB port. The bank tile `tcm_tile` is hardened once
and placed eight times as four mirrored pairs beside a central spine; the top level `tcm_top` holds the address
generation, sorter, spine stations, landing FIFOs, eight `fakeregfile_32x46` lane buffers and the retire ring.

![routed tile](runs/tcm_tile_route.png)

The picture is the routed bank tile (runs/tile_route.rst). The specification is doc/plan.rst,
the port and register behaviour doc/interface.rst, the review table doc/design_review.rst, the protocol models
doc/models.rst and the integration notes doc/integration.rst.

## Status

The design is **not signed off**. The tile `tcm_tile` is signed off: its whole `signoff run` at 1adced4, on the
routed database of run f1, ends in SIGNOFF PASS with its figures recorded in runs/signoff.csv (runs/tile_signoff.rst).

The top `tcm_top` has had its first whole pass, however dirty (run r3, runs/top_route.rst sections 6 and 7):
placement s2w, a clock tree with balanced branches, a global route with no overflow, a detailed route bounded to
seven iterations that left 3,585 violations, the final stage, the stream, and a whole `signoff run`, which had reported
every check but routing when this landed and fails several (runs/top_route.rst section 7).
3,482 of the route's violations lie in one 16 x 40 um spot at the spine's bottom west corner, where the placer had
put all eight lanes' 16-to-1 write selections from the landing FIFOs; its 83 LVS shorts come from the route's
shorts, and the detours there lengthen its worst setup path (-0.533 ns at SS), from a landing FIFO to a lane
buffer. Its hold misses (-0.046 ns at FF) are chain paths into SI pins. Run r4 (976d081) screens that corner during global placement and moves failing chain hops onto nets of their own before hold
repair: at global route it reads setup -0.117 ns and hold -0.027 ns with no overflow, and the spot's cell density
fell from 57-75% to 15-49% (runs/top_route.rst section 8). Its detailed route ended with **no violation** after seven
iterations (1 h 33 min), and its final stage reads setup -0.231 ns and hold -0.069 ns on the flow's extraction, with
the worst paths in the AXI slave and at the vector core's response port instead of the lane writes. Its whole
`signoff run` had not ended at this landing; so far its LVS check finds no short and its gate-level runs pass.
Every open item of the top stands in signoff/pending with its figure and cause; the rows describe r3, except
that LVS has no row, since r4's run passes it.

![routed top, spine bottom](runs/tcm_top_route_zoom.png)

The picture above is a 70 x 70 um window of r4's routed top at the spine's bottom (x 60 to 130, y 40 to 110 um,
`make top-zoom`); the same window of r3 is runs/tcm_top_r3_zoom.png, and the whole die is runs/tcm_top_route.png
(r4), where at that scale only the cell outlines show.

The RTL is frozen at b55aa15. Later RTL changes need a reason from a report, a review or a failing test, and CI runs
coverage and mutants on every landing.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained gather rate, turbo stream (RTL) | at least 0.6 per cycle | 0.958 | 1adced4, tile `signoff run` (bench) | met on RTL |
| Conflict-free gather latency (RTL) | at most 16 cycles | 13 | 1adced4, tile `signoff run` (bench) | met on RTL |
| Latency spread over banks (RTL) | 0 | 0 | 1adced4, tile `signoff run` (bench) | met on RTL |
| Rate on gate-level netlists | at least 0.6 | tile: the bench passes on the tile's synthesized and final netlists (gatesim 22 of 22); top: gatesim passes on the synthesized netlist and on the final netlists of r3 and r4 (r4: 22 of 22 items) | 1adced4 (tile); r3 and r4, top `signoff run` (runs/top_route.rst sections 7, 8) | met |
| Mutants caught | 26 of 30, 14 of 20 control | top 30 of 30, 18 of 20; tile 29 of 30, 20 of 20 | 88c600a (top), 1adced4 (tile) | met |
| Coverage, lines and branches | 90% | top: passes (3 of 3 items); tile: 100% and 100% | b55aa15 RTL, `signoff --only coverage` (top); 1adced4 (tile) | met |
| Reference model rate, depth 16 / 32 / 48 | at least 0.6 | 0.962 / 0.962 / 0.962 | 3a1a738, `python3 model/tcm_ref.py rates` | met in the model |
| Protocol models | no error | no error found | 3a1a738, `make model` | met |
| Tile cells (estimate about 20,000) | `GATHER_QUEUE_DEPTH` 16 to 48 | 10,791 / 13,093 / 15,626 synthesized at 16 / 32 / 48 | runs/tile_place_depth32.rst, runs/signoff.csv | below the estimate at every depth; 48 chosen |
| Top cells (estimate about 16,000; plan 24,000) | | 47,387 synthesized, 12,417 flip-flops | b55aa15, `make top-synth` | over the estimate; the landing FIFOs, read buffer and stations hold most of it |
| Tile placed setup WNS, slow corner | at least -0.055 ns at placement | +0.022 ns | runs/tile_route.rst, run p11 | met |
| Tile signed-off setup and hold, every mode and corner | no negative slack | setup +0.132 ns, hold +0.004 ns | 1adced4, tile `signoff run` | met |
| Top placed setup WNS, slow corner | at least -0.055 ns at placement | -0.032 ns (TNS -0.032 ns, one endpoint) | 21bca5a, run s2w (runs/top_place.rst) | met |
| Tile utilization | 54% | 54.0% at floorplan, 54.57% placed | 7bd2ae2 `make check-targets-tile`; run p11 | met |
| SLVT share | at most 32% per level | tile 6.0%; top 11.9% | 7bd2ae2 (tile), 21bca5a run s2w (top), `make check-targets-*` | met at placement |
| Channels between tiles | at most 12 um | 10.80 um widest | 21bca5a, run s2w, `make check-targets-top` | met |
| Scan shift through every chain | every chain | tile: 4 of 4 chains; top on r3's final netlists (tiles as their final netlists): 40 of 40 chains and all 44,806 scan flip-flops on a chain | 3e639e8 (tile); 7ec059a, run r3, `make check-scan-top` | met on r3's final netlists |
| Four-state control outputs after reset | none unknown | tile 4 of 4; top 15 of 15 | 3e639e8 (tile), b55aa15 (top), `make check-xprop-*` | met |
| Top setup and hold, every mode and corner (sign-off) | no negative slack | r3 (routed with 3,585 violations): setup -0.533 ns at SS (805 endpoints), -0.036 ns at TT; hold -0.046 ns at FF (162 endpoints), -0.043 at SS, -0.033 at TT. r4 (routed clean): flow's extraction -0.231 ns setup, -0.069 ns hold, not yet judged by sign-off | r3: 77e42bf `signoff run`; r4: 976d081 flow, 7ec059a final (runs/top_route.rst sections 7, 8) | open |
| Flat timing across both levels | closes in every mode | r3, sign-off parasitics: func slow setup -533.4 ps, hold -43.2 ps; func fast setup +106.4 ps, hold -46.3 ps; shift slow setup -5.6 ps, hold -43.2 ps; shift fast setup +445.4 ps, hold -46.3 ps; paths across the tiles' edges -105.1 ps setup at func slow | 7ec059a `make flat-timing` on r3's whole run | open |
| Static IR drop | 1% tile, 2% top, 3% total | tile 0.323% at 28.7 mW; top: r3's run could not count the clock buffers' current (their supply pins were on no net, fixed in 7ec059a) | 1adced4, tile `signoff run`; r3 | tile met; top open |
| DRC and LVS | clean | tile: drc and lvs pass; top r3: drc 11 of 14 items fail and lvs finds 83 shorts, all from its bounded route; top r4: no router violation, and its run's lvs finds no short (7 of 8 items; the 8th was r3's pending row, now removed); its drc not yet judged | 1adced4, tile `signoff run`; r3, r4 (runs/top_route.rst sections 7, 8) | tile met; top open |
| Spine cross-sections | below 70% of tracks | 72.5% at the south band's top edge in the spine; 65.4% beside the keep-out; at most 64% elsewhere | bd641a8, run r2 global route, `make bus-plan` (doc/bus_plan.rst) | missed at one cross-section |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and, for `make model` only, rumur (Debian package).

## Use

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run of tb/runs.txt |
| `make model` | runs both Murphi models (outside CI) |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level |
| `make top-cts top-route top-final` | the top's clock tree, routing, final database and stream |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own scripts (scripts/signoff.sh) |
| `make bus-plan` | spine cross-sections from the top's global route |
| `make tile-budgets` | the tile's port budgets at every position in the top (doc/tile_budgets.rst) |
| `make tile-cts tile-route tile-final tile-views` | the tile's later stages and its views for the top |
| `make check-targets-tile`, `make check-targets-top` | the project's own target checks |
| `make check-scan-tile`, `make check-xprop-top` | scan shift simulation and the four-state reset check |
| `make ci` | the landing checks (`.ci/run` calls it) |

The test command is `make ci`: `signoff run --only lock,design,bench,coverage,mutants` on the top,
`signoff run --only lock,design,bench` on the tile (tested where it stands in the top's bench), the tile's flow
through placement with its placed-database gate and floorplan check, the top's synthesis, and `signoff run --early`
on both levels. The tile has no bench of its own: it is tested where it stands, because its function (queues,
arbiter, return channel) is only meaningful with the sorter and return path around it, and every one of its eight
copies is exercised by the top's runs.

`build/` is written by every target and may be a link to a cache folder. Stages are redone when the content of
their inputs changes.
