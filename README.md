# Tewkesbury-LPM

Tewkesbury-LPM is the SQL LIKE pattern-match filter slice of an analytics
query accelerator, in ASAP7 at 1.47 GHz (680 ps). A string column arrives as
32-bit offsets and bytes on a 512-bit AXI4-Stream, is held in a 64 KiB banked
row buffer, and is matched by 8 hardened tiles of `ENGINES` shift-and
engines each against a compiled LIKE pattern of up to 64 characters in 8
segments. One match bit per row leaves, in row order, as 64-bit bitmap words
on a 64-bit AXI4-Stream. The top level `lpm_top` holds the buffer, crossbar,
dispatcher, reorder banks, MBIST and TAP with 22 SRAMs; the tile `lpm_tile`
is placed 8 times as `u_tile_0` to `u_tile_7`.

![Routed top level: tiles north and south of the SRAM spine](runs/lpm_top_routed.png)

## Status

The design is **not signed off**. The tile passes its whole sign-off run
(SIGNOFF PASS). The top reaches GDS, but its routing still has violations
over the middle of the spine and its setup timing is far from closed, so
its whole sign-off run fails; every miss is listed in `signoff/pending`.
The RTL is frozen at commit a0f5bd6 (outline in the specification,
section 7).

Figures come from commit fdb9df0 (`make top-final`, build/top) and, for
the tile's sign-off, from commit fd4389b (`signoff run
signoff/lpm_tile.toml --record`, build/signoff/lpm_tile), unless a row
names another run. Records of the runs that decided something are in
[runs/](runs/).

| Target (the specification's) | Value | Measured | Status |
|---|---|---|---|
| Cells, all levels | about 292,000 placed | 320,827 final (8 x 26,425 + 109,427) at `ENGINES` = 8 | nearest value of `ENGINES` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +11.1 ps, hold +9.4 ps | met |
| Top sign-off | SIGNOFF PASS | whole run of fdb9df0: crossings, lvs, electrical, slack and ir fail, gatesim passes (runs/ record 'Sign-off runs'); its last checks had not ended when this was written | open |
| Top placement | WNS no worse than -34 ps | -73.4 ps (TNS -4,518 ps); -32.4 ps before the top's chains and bank flips | open |
| Top setup after routing | met | -107.2 ps (TNS -8,074 ps, 536 endpoints) at sign-off; -183.3 ps on the flow's global-route estimates | open |
| Top hold at FF | met | met at sign-off, every mode | met |
| Router violations | 0 | tile 0, top 64 | open at the top |
| Throughput (`bench_stream_bpc`) | 64 B/cycle at 16 engines; 32 B/cycle at 8 | 60.93 B/cycle (`+test=workload`) | pending: locked goal is for 16 engines |
| Refill round trip | at most 12 cycles, built as exactly 12 | exactly 12 uncontended in every run (RTL assertions) | met in simulation |
| Tile utilization | 68% | 68.2% final, die 85.914 x 71.820 um | met |
| Tile outline | square to 1.2:1 | core 1.20:1, long side along the spine | met |
| Channels between tiles | at most 12 um | 11.958 um, top die 429.732 x 281.880 um | met |
| Routing layers | tile M6, top M7, supply M9 | tile M2 to M6; top M2 to M7, grid to M9 | met |
| Insertion delay, skew | 650 ps, 120 ps | 446 to 485 ps from the clk pin to every flop, tiles included, skew 39 ps (`make clock-check`, flat at SS, fdb9df0) | met |
| SLVT share | at most 28% | 0% (RVT and LVT cells only), `make vt-check` | met |
| Scan chains | at most 500 flops, balanced | tile 11 of 434/435, top 42 of 443/444, 130 ports; shift passes on every chain | met |
| Static IR drop at power virus | tile 0.6%, top 1.8% | tile 0.580%; top 19.7% (VDD) and 20.8% (VSS) at the east reorder banks | top open |
| Power-virus ratio | at least 1.3 | 0.975 (`make virus-ratio`) | open |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 98.3% and 97.0% | met |
| Mutants | 26 of 30, 14 of 20 in control | tile 27 and 20; top 26 and 15 (commit 12b14cf) | met |
| MBIST and TAP on the final netlist | pass | every bench run passes on both levels' synthesized and final netlists (sign-off gatesim, 22 of 22 each) | met |
| Four-state reset | no unknown control output | pass (`make xcheck`) | met |

## RTL freeze

The RTL is frozen at commit a0f5bd6, the last commit that changed `rtl/`,
and the outline with it. From then on an RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`.

| Level | Die (um) | Core (um) | Final figures | Scan chains |
|---|---|---|---|---|
| Tile | 85.914 x 71.820 | 83.754 x 69.660 (1.20:1) | 68.2% utilization | 11 |
| Top | 429.732 x 281.880 | 427.572 x 279.720 | channels of 11.958 um | 42, and 8 x 11 through the tiles (130 ports) |

## Closed and open

Closed: the specification, interface, review table and integration notes;
the full-size RTL of both levels, frozen; the testbench and reference
model, with coverage and mutants above their bars; constraints of every
mode; both levels through scan stitching, clock tree, routing and GDS; the
tile's views written from its routed database, one corner a session; the
tile's whole sign-off (SIGNOFF PASS); the project's own checks (chains,
scan shift, four-state reset, flat timing, clock tree, Vt share,
utilization and channels, power-virus ratio, IR drop at each tile
instance).

Open, each listed in `signoff/pending` with its figure:

- Top placement misses its goal of -34 ps. The crossbar pipeline reached
  -32.4 ps (runs/ record 'Placement'), but with the top's chains stitched
  and every second bank pair flipped the same RTL places at -73.4 ps. The
  worst paths are the bank data wires to the port data registers across
  the spine and the dispatcher's second-choice select.
- Top routing: 64 router violations, all over the row banks at the
  middle of the spine, where about 6,600 nets cross from west to east
  against about 5,700 tracks. The next step is in the RTL: select each
  port's word in a west and an east half, so that one 128-bit partial
  crosses the middle for each port instead of every bank's data.
- Top setup after routing: -107.2 ps at sign-off (-183.3 ps on the flow's
  global-route estimates), from the same crossing; flat timing across both
  levels reads -102.0 ps. Slew is over its limit at 7 pins at SS.
- Top sign-off: crossings had no entries in its run (written since), and
  LVS finds 38 shorts from the router's violations.
- Top IR drop: 19.7% on VDD and 20.8% on VSS at the reorder banks at the
  east end of the spine, which the grid reaches poorly; the drop at each
  tile instance waits for that run's report.
- Power-virus ratio: 0.975 against 1.3. At 8 engines the workload already
  keeps an engine busy in 85% of cycles, against 92% in the burst.
- `bench_stream_bpc`: the locked goal is the rate at 16 engines; at the
  chosen 8 engines the specification's rate is 32 B/cycle and 60.93 is
  measured.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs lint, the
reference-model check, both levels through detailed routing to GDS with
their floorplan checks, early sign-off and route gates, the equivalence
proofs, the chain check, the scan shift through every chain, the
four-state reset check, the Vt share and utilization checks, and the
sign-off command's function checks (design rules, the eleven testbench
runs, mutants, coverage) at both levels. `make signoff` builds every level
to GDS and runs the whole sign-off of the tile, then of the top, and the
project's own checks. Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
| `make tile-place`, `make top-place` | synthesis, floorplan and placement of a level |
| `make tile-final`, `make top-final` | clock tree, routing and final database of a level |
| `make tile-gds`, `make top-gds` | the GDS, the top's with the tile's merged |
| `make tile-abstract` | the tile's LEF and timing views at slow, typical and fast |
| `make tile-check`, `make top-check` | floorplan and settings check of a placed level |
| `make tile-early`, `make top-early` | `signoff run --early` on a placed level |
| `make equiv-tile`, `make equiv-top` | final netlist against the RTL |
| `make chains-check`, `make tile-scan-shift`, `make top-scan-shift` | chains traced in the netlists, shift through every chain |
| `make xcheck` | four-state reset simulation of the final netlists |
| `make flat-timing`, `make clock-check` | flat timing and clock tree across the hierarchy |
| `make vt-check`, `make util-check` | SLVT share; tile utilization and channels |
| `make virus-ratio`, `make ir-tiles` | power-virus ratio; IR drop at each tile instance |
| `make model-check` | the reference LIKE function against Python's `re` |
| `make designs` | writes `designs/*.json` from the source tree |

Stages rerun when the content of their inputs changes (`flow/stamps.mk`).
Results go under `build/`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Verilator 5, Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`,
Python 3 and Tcl. The synthesis, layout, simulation and equivalence tools of
the flow, their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `tile/`, `top/` |
| `tb/`, `model/` | testbench, own SRAM models, reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, pins, scan, clock trunk, routing hooks and make files |
| `tools/` | tool settings and scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list |
| `scripts/` | CI, the project's own checks, lint waivers, design JSON writer |
| `runs/` | run records, sign-off figures and layout pictures |

`designs/*.json` are written by `scripts/design_json.py`.
