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

Both levels are **signed off** by the sign-off command: one `make
signoff` from a clean checkout of commit 98f174b (release 1.0) gave
SIGNOFF PASS for the tile `lpm_tile` (27 checks) and for the top
`lpm_top` (29 checks, the tile's run read by its `levels` check), at the
power virus, with IR drop, timing at every corner and mode, DRC, LVS,
equivalence, netlist simulation (MBIST through the TAP among it),
coverage and mutants passing. One of the project's own checks is open:
flat timing across the hierarchy misses setup by -12.6 ps at SS on 563
row-stream input paths in release 1.0 (pending row `flat_timing`, three
attempts recorded; a fourth, made after the release, meets it but has
had no whole sign-off run, section Closed and open). Every other own
check passes.

Figures come from that run (runs/ record 'Sign-off runs', section 4):
`signoff run signoff/lpm_tile.toml --record` and `signoff run
signoff/lpm_top.toml -j 8 --record` on the layouts that the same clean
checkout built, and the project's own checks after them, unless a row
names another run. Records of the runs that decided something are in
[runs/](runs/).

| Target (the specification's) | Value | Measured | Status |
|---|---|---|---|
| Cells, all levels | about 292,000 placed | 318,268 (tile 26,264 placed eight times, top 108,156 of its own; tap and fill cells left out, `make vt-check`) at `ENGINES` = 8 | nearest value of `ENGINES` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +13.7 ps, hold +7.9 ps | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met |
| Top setup after routing | met | +5.66 ps at SS in func, capture and mbist at sign-off; +0.1 ps at the flow's final report | met |
| Top hold at FF | met | +3.26 ps at FF in every mode at sign-off; +6.3 ps at the flow's final report | met |
| Router violations | 0 | tile 0, top 0 | met |
| Throughput (`bench_stream_bpc`) | 32 B/cycle at 8 engines | 60.93 B/cycle (`+test=workload`) | met |
| Refill round trip | at most 12 cycles, built as exactly 12 | exactly 12 uncontended in every run (RTL assertions) | met in simulation |
| Tile utilization | 68% | 67.9% of the core (`make util-check`), die 85.914 x 71.820 um (6,170.3 um2 of at most 6,171) | met |
| Tile outline | square to 1.2:1 | core 1.20:1, long side along the spine | met |
| Channels between tiles | at most 12 um | 11.958 um, top die 429.732 x 281.880 um (121,133 um2 of at most 121,134) | met |
| Routing layers | tile M6, top M7, supply M9 | tile M2 to M6; top M2 to M7, grid to M9 | met |
| Insertion delay, skew | 650 ps, 120 ps | 479.3 ps at most (mean 455.1 ps), skew 44.9 ps, from the `clk` pin to every flop at SS, tiles included (`make clock-check`) | met |
| SLVT share | at most 28% | 0% (RVT and LVT cells only), `make vt-check` | met |
| Scan chains | at most 500 flops, balanced | tile 11 of 434/435, top 42 of 443/444, 130 ports; shift passes on every chain | met |
| Static IR drop at power virus | tile 0.6%, top 1.8% | tile 0.318% (VDD) and 0.320% (VSS); top 1.790% (VDD, at `u_tile_6`'s supply node) and 1.541% (VSS, at `u_tile_3`'s), from the bumps | met |
| IR drop at each tile instance | 2.4% (3% at 1.25 times) | worst `u_tile_6` 2.108% on VDD (2.636% at 1.25 times), `make ir-tiles` | met |
| Power-virus ratio | at least 1.3 | 1.531 (`make virus-ratio` on the final netlists: 320.11 mW of cells under the virus against 209.11 mW under the workload) | met |
| Power at the virus | reported | top 526.52 mW at TT, each tile counted with 26.46 mW | reported |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 98.7% and 97.5% | met |
| Mutants | 26 of 30, 14 of 20 in control | tile and top pass their bars (top 26 of 30, 18 of 20 in control), survivors listed in runs/ record 'Testbench, mutants and equivalence' | met |
| MBIST and TAP on the final netlist | pass | the sign-off command's netlist simulation, 24 of 24 items, `test=mbist` (MBIST through the TAP) on the final netlist among them | met |
| Four-state reset | no unknown control output | pass (`make xcheck`) | met |
| Flat timing across the hierarchy | met | setup -12.6 ps at SS on 563 row-stream input paths; hold +8.4 ps at FF; paths across tile edges +24.7 ps | open |

## RTL freeze

The RTL was frozen at commit a0f5bd6, and the outline with it. From then on
an RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`. The one change since is commit 57e678e (the crossbar's
half selects, the result pad, the registered tag successor and the tiles'
idle samples), whose reasons are in runs/ record 'Placement', section 4.
It leaves the outline, the flop count's chain count and every port as
they were. Later RTL edits changed only assertions (held off until the
first reset), and left the synthesized netlists byte for byte the same.

| Level | Die (um) | Core (um) | Final figures | Scan chains |
|---|---|---|---|---|
| Tile | 85.914 x 71.820 | 83.754 x 69.660 (1.20:1) | 68.2% utilization | 11 |
| Top | 429.732 x 281.880 | 427.572 x 279.720 | channels of 11.958 um | 42, and 8 x 11 through the tiles (130 ports) |

## Closed and open

Closed: the specification, interface, review table and integration notes;
the full-size RTL of both levels, frozen; the testbench and reference
model, with coverage and mutants above their bars; the power virus at the
full input rate; constraints of every mode; both levels through scan
stitching, clock tree, routing, a repair stage on the routed top, and GDS;
the whole sign-off of both levels (SIGNOFF PASS) from a clean checkout;
the power grids of both levels under the virus (tile 0.320%, top 1.790%
at worst); the hand-off views (`make handoff`); the project's own checks
listed in the table above, except flat timing.

Open (listed in `signoff/pending` with its figure):

- Flat timing across the hierarchy (`make flat-timing`, pending row
  `flat_timing`): setup -12.6 ps at SS in `func`, `capture` and `mbist`
  (563 endpoints, -2,029.2 ps in all in `func`), every one from a
  row-stream input pin to the input port's entry registers. Their input
  budget counts from the mean clock arrival of every flop, and in flat
  timing that mean holds the tiles' flops, which the tiles' own trees
  clock later than the top's, so the reference moves later while the
  input registers stay early. The sign-off command, which times the
  tiles by their views, meets the same paths. Hold meets at FF (+8.4 ps),
  `shift` meets, and every path across a tile edge meets (+24.7 ps setup
  at worst). Delaying the input registers' clock branch by leaf, holding
  twice their delay in hold margin, and skew per register were tried and
  missed (runs/ record 'Flat timing and layout checks'). A fourth
  attempt after the release, the repair stage balancing the means of the
  tiles' and the top's register arrivals in place of the middles of their
  ranges (`make top-final top-netlist TOP_ECO_BALANCE=mean
  TOP_ECO_BALANCE_OFFSET=13.3`), meets flat timing in every mode (+3.8 ps
  setup at SS, +8.6 ps hold at FF) and passes the sign-off command's
  slack group alone (+3.40 ps, +4.94 ps), but has had no whole sign-off
  run, so the flow's default stays that of release 1.0 (runs/ record
  'Top layout to GDS', section 14). Closing the row needs a whole `make
  signoff` from a clean checkout of a commit that makes it the default.

The top's setup slack, open until commit 98f174b at -0.87 ps on two
paths out of `u_tile_0`, closed on a fourth attempt: the repair stage
clocks each top register behind a tile output, whose setup in the flow
stays under the 18 ps by which the sign-off command's delay calculation
reads such paths slower, through a buffer of its own (runs/ record 'Top
layout to GDS', section 13).

## Release

**Release 1.0** is commit 98f174b. From a clean clone of it with an empty
build folder, `make signoff` (from 18:34 UTC on 2026-12-22) rebuilt both
levels to GDS in 7 minutes, gave SIGNOFF PASS for `lpm_tile` and for
`lpm_top`, and ran the project's own checks, of which all passed but
`flat-timing`, so the target itself exits with a failure. `make handoff`
in the same checkout wrote the hand-off views of both levels from that
checkout's final databases, with a manifest at commit 98f174b, and its
cross-checks passed (27 files; runs/ record 'Hand-off views', section
7). The state of each target is the table above; the one open item is
the flat timing of the row-stream inputs. Records: runs/ 'Sign-off
runs', section 4.

Commits after 98f174b change only documents and records, and add the
repair stage's `TOP_ECO_BALANCE` and `TOP_ECO_BALANCE_OFFSET` settings,
whose defaults (`middle`, 0) give release 1.0's stage: rerun with them,
the stage wrote the release's final DEF byte for byte.

An earlier clean-checkout run, of commit 95ad566, found that the target
did not build the tile's final DEF (fixed in commit afdb1e3); runs/
'Sign-off runs', section 3.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs lint, the
reference-model check, both levels through detailed routing to GDS with
their floorplan checks, the bump feed check, early sign-off and route
gates, the equivalence
proofs, the chain check, the scan shift through every chain, the
four-state reset check, the Vt share and utilization checks, and the
sign-off command's function checks (design rules, the twelve testbench
runs, mutants, coverage) at both levels. `make signoff` builds every level
to GDS and runs the whole sign-off of the tile, then of the top, and the
project's own checks. Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
| `make tile-place`, `make top-place` | synthesis, floorplan and placement of a level |
| `make tile-final`, `make top-final` | clock tree, routing and final database of a level |
| `make top-eco` | the top's repair stage on its routed database |
| `make top-sources`, `make sources-check` | the bumps' feed points from the grid; the committed copy against them |
| `make tile-gds`, `make top-gds` | the GDS, the top's with the tile's merged |
| `make tile-abstract` | the tile's LEF and timing views at slow, typical and fast |
| `make top-abstract` | the top's LEF and timing views at slow, typical and fast |
| `make handoff`, `make handoff-check` | the views of both levels with a manifest in `build/handoff`; the views checked against each other |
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
