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
The top `tcm_top` is placed at full size on its designed floorplan (run s2w, runs/top_place.rst), with the units in
the bands, the landing FIFOs in the spine below the keep-out, the stations next to their tiles and each tile chain
between top flip-flops. The spine is 72 um wide instead of the plan's 48, because at 48 um its global route
overflowed beside the keep-out. Placement s2w meets the placed target (WNS -0.032 ns). Its first clock tree and
global route (run r2) end with no overflow, but the detailed route of r2 was stopped after 10 iterations with 2,939
violations, nearly all in one spot at the spine's bottom edge, where every lane write crosses into the south band
(runs/top_route.rst section 4). The tree builder clocked gated registers about 130 ps after free ones; the clock
stage now balances the branches (flow/tcm_top/clock_balance.tcl), which brings 90% of the top's registers within
46 ps of each other on placement estimates, and keeps the tree's buffers as built through the repairs. Run r3, the tree with
balanced branches, had not ended its fifth attempt at this landing (runs/top_route.rst section 6). The top has no detailed
route, stream or sign-off run yet, and its open items stand in signoff/pending with their causes. Its clock-domain
crossings are listed in signoff/tcm_top.toml and pass `signoff run --only crossings` on r2's global-route database.

The RTL is frozen at b55aa15. Later RTL changes need a reason from a report, a review or a failing test, and CI runs
coverage and mutants on every landing.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained gather rate, turbo stream (RTL) | at least 0.6 per cycle | 0.958 | 1adced4, tile `signoff run` (bench) | met on RTL |
| Conflict-free gather latency (RTL) | at most 16 cycles | 13 | 1adced4, tile `signoff run` (bench) | met on RTL |
| Latency spread over banks (RTL) | 0 | 0 | 1adced4, tile `signoff run` (bench) | met on RTL |
| Rate on gate-level netlists | at least 0.6 | tile: the bench passes on the tile's synthesized and final netlists (gatesim 22 of 22); top: all 11 runs pass on the synthesized netlist | 1adced4, tile `signoff run`; d3d0233, top `signoff run --only bench,gatesim` | met for the tile; the top's final netlist not run |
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
| Scan shift through every chain | every chain | tile: 4 of 4 chains; top on its placed netlist (run s2w, tiles as their final netlists): 40 of 40 chains and every scan flop on a chain | 3e639e8 (tile), 21bca5a (top), `scripts/scan_shift_sim.py` | tile met; top met on the placed netlist, not yet on a final one |
| Four-state control outputs after reset | none unknown | tile 4 of 4; top 15 of 15 | 3e639e8 (tile), b55aa15 (top), `make check-xprop-*` | met |
| Top setup and hold, every mode and corner (sign-off) | no negative slack | not routed in detail. After the tree and global route of r2 the flow reads setup -0.265 ns and hold -0.105 ns; after the balanced tree of r3 (third attempt) setup -0.095 ns (TNS -3.16 ns) and hold -0.182 ns on placement estimates | bd641a8 run r2; e355c40 run r3 (runs/top_route.rst) | open |
| Flat timing across both levels | closes in every mode | not run on extracted layouts | | open |
| Static IR drop | 1% tile, 2% top, 3% total | tile 0.323% at 28.7 mW; top not routed | 1adced4, tile `signoff run` | tile met; top open |
| DRC and LVS | clean | tile: drc and lvs pass; top not routed (r2's detailed route stopped with 2,939 violations at the spine's bottom edge) | 1adced4, tile `signoff run`; bd641a8, run r2 | tile met; top open |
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
