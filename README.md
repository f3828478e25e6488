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

Release 1.0 (commit 98f174b) is the design's signed-off release: one `make
signoff` from a clean checkout of it gave SIGNOFF PASS for the tile
`lpm_tile` (27 checks) and the top `lpm_top` (29 checks, the tile's run
read by its `levels` check), at the power virus, with IR drop, timing at
every corner and mode, LVS, equivalence, netlist simulation (MBIST through
the TAP among it), coverage and mutants passing. The sign-off command's DRC
deck ran on a fifth of the top's windows (250 of 1,247), and the markers of
the 17 rules that stock blocks break too (314,265 in the run of commit
4cc01e2) are not judged; the rest of the die has the router's own check,
0 violations. One own check failed in release 1.0: flat timing, -12.6 ps at
SS on 563 row stream input paths.

Release 1.1 is **not made**. Its candidate, commit 730e3e1, places the
input FIFO's entries beside their pins and balances the mean clock arrival
of the tiles' and the top's flops as the flat clock check measures it
(runs/ record 'Top layout to GDS', section 15). Its clean-checkout `make
signoff` gave SIGNOFF PASS for `lpm_tile` and SIGNOFF FAIL for `lpm_top` on
two checks that release 1.0 passed: IR drop on VSS, 1.8386% against 1.8% at
the west edge beside the row stream pins, and the skew of the port
registers, 44.1 ps against 34 ps at SS, on 28 entry registers that the
repair stage had given clock buffers of their own. Every other sign-off
check passed (setup +5.79 ps, hold +2.52 ps), and so did every own check,
flat timing among them (+3.2 ps at SS). Commit 909429e keeps the port registers on the tree's clock (the
sign-off command's slack group alone passes on its layout; its clocks group
had not finished when this was written), and the IR drop at the west edge
is open (section Closed and open).

The table gives release 1.0's figures from its clean-checkout run (runs/
record 'Sign-off runs', section 4) unless a row names another run, with
the candidate's beside them where they differ (section 5 of that record).
Records of the runs that decided something are in [runs/](runs/).
Figures that rest on the kit's typical-only SRAM views are estimates:
setup and hold of paths to and from the SRAMs (timed with 10% derating
each way), MBIST at speed, and the SRAMs' share of power.

| Target (the specification's) | Value | Measured | Status |
|---|---|---|---|
| Cells, all levels | about 292,000 placed | 318,268 (tile 26,264 placed eight times, top 108,156 of its own; tap and fill cells left out, `make vt-check`) at `ENGINES` = 8; candidate 320,232 (top 110,120) | nearest value of `ENGINES` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +13.7 ps, hold +7.9 ps | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; candidate 1.1 SIGNOFF FAIL on `ir` and `clocks` (27 passed) | met in release 1.0 |
| Top setup after routing | met | +5.66 ps at SS in func, capture and mbist at sign-off; +0.1 ps at the flow's final report; candidate +5.79 ps and +3.9 ps | met |
| Top hold at FF | met | +3.26 ps at FF in every mode at sign-off; +6.3 ps at the flow's final report; candidate +2.52 ps and +4.7 ps | met |
| Router violations | 0 | tile 0, top 0 | met |
| Throughput (`bench_stream_bpc`) | 32 B/cycle at 8 engines | 60.93 B/cycle (`+test=workload`) | met |
| Refill round trip | at most 12 cycles, built as exactly 12 | exactly 12 uncontended in every run (RTL assertions) | met in simulation |
| Tile utilization | 68% | 67.9% of the core (`make util-check`), die 85.914 x 71.820 um (6,170.3 um2 of at most 6,171) | met |
| Tile outline | square to 1.2:1 | core 1.20:1, long side along the spine | met |
| Channels between tiles | at most 12 um | 11.958 um, top die 429.732 x 281.880 um (121,133 um2 of at most 121,134) | met |
| Routing layers | tile M6, top M7, supply M9 | tile M2 to M6; top M2 to M7, grid to M9 | met |
| Insertion delay, skew | 650 ps, 120 ps | 479.3 ps at most (mean 455.1 ps), skew 44.9 ps, from the `clk` pin to every flop at SS, tiles included (`make clock-check`); candidate 549.8 ps (mean 506.4 ps), skew 54.4 ps | met |
| SLVT share | at most 28% | 0% (RVT and LVT cells only), `make vt-check` | met |
| Scan chains | at most 500 flops, balanced | tile 11 of 434/435, top 42 of 443/444, 130 ports; shift passes on every chain | met |
| Static IR drop at power virus | tile 0.6%, top 1.8% | tile 0.318% (VDD) and 0.320% (VSS); top 1.790% (VDD, at `u_tile_6`'s supply node) and 1.541% (VSS, at `u_tile_3`'s), from the bumps; candidate 1.792% (VDD) and **1.839%** (VSS, at the west edge) | met in release 1.0, open in the candidate |
| IR drop at each tile instance | 2.4% (3% at 1.25 times) | worst `u_tile_6` 2.108% on VDD (2.636% at 1.25 times), `make ir-tiles`; candidate 2.111% | met |
| Power-virus ratio | at least 1.3 | 1.531 (`make virus-ratio` on the final netlists: 320.11 mW of cells under the virus against 209.11 mW under the workload); candidate 1.540 | met |
| Power at the virus | reported | top 526.52 mW at TT, each tile counted with 26.46 mW (candidate 530.41 mW); the SRAMs' share is an estimate | reported |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 98.7% and 97.5% | met |
| Mutants | 26 of 30, 14 of 20 in control | tile and top pass their bars (top 26 of 30, 18 of 20 in control; candidate 27 of 30, the BIST compare now caught), survivors listed in runs/ record 'Testbench, mutants and equivalence' | met |
| MBIST and TAP on the final netlist | pass | the sign-off command's netlist simulation, 24 of 24 items, `test=mbist` (MBIST through the TAP) on the final netlist among them | met |
| Four-state reset | no unknown control output | pass (`make xcheck`) | met |
| Port register skew | 34 ps (the sign-off command's bar) | release 1.0 pass; candidate **44.1 ps** at SS on 28 entry registers with own clock buffers; commit 909429e gives no register behind a data input its own clock buffer, not yet judged by the command | met in release 1.0, open in the candidate |
| MBIST fault detection | each SRAM's own fail bit | the `mbist` run puts a stuck data bit in each of the 22 SRAM models in turn (stuck at 0 and at 1) and reads that memory's fail bit alone, then a clean test; passes on the RTL (21 s for all twelve runs) | met (RTL) |
| Flat timing across the hierarchy | met | release 1.0: setup -12.6 ps at SS on 563 row-stream input paths; candidate 1.1: +3.2 ps at SS, hold +5.9 ps at FF, paths across tile edges +27.8 ps, every mode and corner (`make flat-timing`) | met in the candidate; row listed until a whole run passes |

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
model, with coverage and mutants above their bars, and MBIST seen to fail
on a stuck bit in each SRAM; the power virus at the full input rate;
constraints of every mode; both levels through scan stitching, clock
tree, routing, a repair stage on the routed top, and GDS; the whole
sign-off of both levels (SIGNOFF PASS) from a clean checkout of release
1.0; the hand-off views (`make handoff`); the project's own checks of the
table above.

Flat timing across the hierarchy, open in release 1.0 at -12.6 ps, met in
every mode and corner in the candidate's clean-checkout run (setup +3.2 ps
at SS, hold +5.9 ps at FF). The input FIFO's entry registers had stood up
to 137 um from their pins behind two weak buffers; they now stand within
16 um of them, the row stream pins are spread evenly over the spine's
height, and the repair stage takes off hold padding that the row stream
paths did not need. The repair stage measures the mean clock arrival of the
tiles' and the top's flops as the flat clock check does, from a figure
that the tile's abstract step writes, and balances the two means (0.9 ps
apart, against 17.4 ps in release 1.0), with no offset from one layout.
It also reads its routed result and repairs again until setup keeps half
its aim (runs/ record 'Top layout to GDS', section 15). The pending row
`flat_timing` stays until one whole run passes.

Open (listed in `signoff/pending` with their figures):

- Static IR drop on VSS at the top (`lpm_top:ir:drop/VSS`): 1.8386%
  against 1.8% in the candidate's run, at the west edge beside the row
  stream pins (x 1 to 20 um, y 100 to 140 um), outside the first column of
  bumps. The entry registers, their hold padding and the port buffers now
  stand there instead of spread over the first 120 um. The grid there is
  the mesh at the kit's widest straps, so the next attempt moves the entry
  columns east towards the bumps or thins the hold padding, and then needs
  a whole run. VDD reads 1.792%.
- Skew of the port registers (`lpm_top:clocks:port_skew/*/SS/clk`): 44.1 ps
  against 34 ps at SS in the candidate's run, on 28 entry registers to
  which the repair stage gave a clock buffer of their own. From commit
  909429e the stage leaves every register behind a data input on the
  tree's clock; on its rebuilt layout the flow reads +2.2 ps of setup and
  +4.1 ps of hold, flat timing +1.2 ps at SS in `func`, and the sign-off
  command's slack group alone passes. Closing the row needs a whole run.

The top's setup slack, open until commit 98f174b at -0.87 ps on two
paths out of `u_tile_0`, closed on a fourth attempt: the repair stage
clocks each top register behind a tile output, whose setup in the flow
stays under the 18 ps by which the sign-off command's delay calculation
reads such paths slower, through a buffer of its own (runs/ record 'Top
layout to GDS', section 13).

## Release

**Release 1.0** is commit 98f174b, the signed-off release. From a clean
clone of it with an empty build folder, `make signoff` (from 18:34 UTC on
2026-12-22) rebuilt both levels to GDS, gave SIGNOFF PASS for `lpm_tile`
and for `lpm_top`, and ran the project's own checks, of which all passed
but `flat-timing`. `make handoff` in the same checkout wrote and checked
the hand-off views (27 files, manifest at 98f174b). Records: runs/
'Sign-off runs', section 4, and 'Hand-off views', section 7. It stays
buildable from its own commit.

**Release 1.1 is not made.** Its candidate, commit 730e3e1, ran `make
signoff` from a clean clone with an empty build folder from 04:22 UTC on
2026-12-23: SIGNOFF PASS for `lpm_tile` (27 checks), SIGNOFF FAIL for
`lpm_top` on `ir` and `clocks` (27 checks passed), and every own check
passed, so the target exited with status 2 on the top's run alone (141
minutes). `make handoff` in the same checkout passed (27 files). The
design is therefore not signed off by the specification's definition
beyond release 1.0. Records: runs/ 'Sign-off runs', section 5, and
'Hand-off views', section 8. Commit d3e6a1f rebuilds the candidate's
layout byte for byte; commit 909429e changes the repair stage as above
and has had no whole run.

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
project's own checks, four at a time. Other targets:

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
