=============================
Flat timing and layout checks
=============================

1. Checks
=========

Four checks judge what the sign-off command leaves out at the top, where
each tile stands as its Liberty view: timing through both levels at once,
the clock from the ``clk`` pin to every flop, the SLVT share and the
floorplan figures. They are make targets of ``scripts/checks_sta.mk``, run
in OpenSTA and OpenROAD, and write their reports under ``build/checks/``.
Each target fails when a limit is missed, an input is missing, or a report
has no verdict line. The checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Target
     - Reads
     - Fails on
   * - ``flat-timing``
     - Top netlist, tile netlist linked under ``u_tile_0`` to ``u_tile_7``,
       the top's SPEF and the tile's SPEF (``read_spef -path`` for each
       instance), ``constraints/lpm_top_MODE.sdc``; one session for each of
       the four modes at SS and at FF
     - Negative setup or hold slack on an item that ``PENDING_OK`` does not
       name, or a driver that a given SPEF does not annotate
   * - ``clock-check``
     - The same design in mode ``func`` at SS, clocks propagated
     - Latest flop more than 650 ps from the ``clk`` pin, more than 120 ps
       between the earliest and the latest flop, or an SRAM without a clock
   * - ``vt-check``
     - Both netlists
     - SLVT cells over 28% of the standard cells of the tile, of the top's
       own cells, or of the whole with the tile counted eight times
   * - ``util-check``
     - Tile DEF of its last stage, top DEF, tile LEF
     - Tile utilization more than 3 points from 68%, and the other checks
       of ``scripts/check_floorplan.tcl``; a channel between neighbouring
       tiles wider than 12 um

The tile's utilization is computed by ``scripts/check_floorplan.tcl``, which
``util-check`` runs on the tile's last stage, so the figure has one
definition: cell area without fill and decap over the core area. The
channel measurement is new and lives in ``scripts/utilization.tcl``.

2. Inputs
=========

By default the checks read the hand-off netlists (``make tile-netlist
top-netlist``) and, for a level whose last stage is ``6_final``, the
flow's ``6_final_slow.spef`` and ``6_final_fast.spef``. With
``TOP_SIGNOFF_OUT`` or ``TILE_SIGNOFF_OUT`` set to a sign-off run's
folder, its ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef``
are read instead. Every name can be set alone (``FLAT_TOP_NETLIST``,
``FLAT_TILE_SPEF_SS`` and so on). The checks build no input, because a
make rule for one would start the layout flow. A hand-off netlist or a DEF
that is older than the database it was written from fails instead, and a
SPEF from another run is caught because every driver of a level with a
SPEF must be annotated.

Clocks are ideal while either level's last stage comes before the clock
tree, and propagated after it. ``clock-check`` always propagates them.
``PENDING_OK`` takes glob patterns of items such as ``hold/*/FF``. The
sessions are independent, and ``make -j4 flat-timing`` runs four at once.

3. Results
==========

3.0 Release 1.1 (commit 5910898) and its candidate (commit 730e3e1)
--------------------------------------------------------------------

``make signoff`` in a clean checkout of commit 5910898 ran the own checks
four at a time after both levels' whole sign-off runs had passed (record
'Sign-off runs', section 6), on the flow's final netlists and SPEF of both
levels in that checkout. Every mode and corner meets, and the target
exited 0.

::

  setup/func/SS             1.2          0.0          0  ok
  hold/func/SS             24.7          0.0          0  ok
  setup/func/FF           127.8          0.0          0  ok
  hold/func/FF              9.0          0.0          0  ok
  setup/capture/SS          1.2          0.0          0  ok
  setup/mbist/SS            1.2          0.0          0  ok
  setup/shift/SS          101.8          0.0          0  ok
  hold/shift/FF            10.3          0.0          0  ok

  Worst setup paths, slack ps
     1.2  s_axis_row_tdata[390] -> u_input_port.entry[969]$_DFFE_PP_/D
     3.1  s_axis_row_tdata[114] -> u_input_port.entry[114]$_DFFE_PP_/D
  Worst setup paths across a tile edge, slack ps
     4.0  u_reorder.res_credit[4]$_DFF_P_/QN -> u_tile_4/res_credit_q$_SDFF_PP0_/D

The worst path across a tile edge runs from the reorder banks' credit to
``u_tile_4`` (+4.0 ps; the next +27.1 ps). The clock check read 495.5 to
546.4 ps at SS (mean 506.3 ps), a skew of 51.0 ps, with the tiles' flops
1.3 ps after the top's on average; the latest flop is
``u_crossbar.half_data[1][0][71]``, one of five crossbar read registers
that the repair stage clocks through a buffer of their own.

The candidate's run, below, read 2 ps more setup on the row stream, where
28 entry registers had clock buffers of their own that the sign-off
command's port register skew then failed.

``make signoff`` in a clean checkout of commit 730e3e1 ran the own checks
four at a time after both levels' whole sign-off runs (record 'Sign-off
runs', section 5), on the flow's final netlists and SPEF of both levels
in that checkout.

::

  setup/func/SS             3.2          0.0          0  ok
  hold/func/SS             23.4          0.0          0  ok
  setup/func/FF           127.6          0.0          0  ok
  hold/func/FF              5.9          0.0          0  ok
  setup/capture/SS          3.2          0.0          0  ok
  setup/mbist/SS            3.2          0.0          0  ok
  setup/shift/SS          101.7          0.0          0  ok
  hold/shift/FF             5.9          0.0          0  ok

Every mode and corner meets. The worst setup paths at SS run from row
stream pins to entry registers (+3.2 ps, ``s_axis_row_tdata[111]`` to
``u_input_port.entry[690]``), and the worst across a tile edge keeps
+27.8 ps. The clock check read 495.5 to 549.8 ps at SS (mean 506.4 ps),
a skew of 54.4 ps, with the tiles' flops 0.9 ps after the top's on
average.

3.1 Release 1.0 (commit 98f174b)
--------------------------------

``make signoff`` in a clean checkout of commit 98f174b ran ``flat-timing``
and ``clock-check`` after both levels' whole sign-off runs had passed
(record 'Sign-off runs', section 4), on the flow's final netlists and
SPEF of both levels in that checkout, one session per mode and corner,
one after another (about 5 minutes each).

::

  setup/func/SS           -12.6      -2029.2        563  FAIL
  hold/func/SS             27.8          0.0          0  ok
  setup/func/FF           117.6          0.0          0  ok
  hold/func/FF              8.4          0.0          0  ok
  setup/capture/SS        -12.6      -2029.2        563  FAIL
  setup/mbist/SS          -12.6      -2022.4        562  FAIL
  setup/shift/SS           36.2          0.0          0  ok
  hold/shift/FF             8.4          0.0          0  ok

  Worst setup paths, slack ps
     -12.6  s_axis_row_tdata[442] -> u_input_port.entry[1021]$_DFFE_PP_/D
     -12.3  s_axis_row_tdata[440] -> u_input_port.entry[1019]$_DFFE_PP_/D
  Worst setup paths across a tile edge, slack ps
      24.7  u_tile_0/u_refill_arbiter.rdreq_word[4]$_DFF_P_/QN -> u_crossbar.g_port[0].u_port.spine[5]$_DFF_P_/D
  Worst hold paths across a tile edge, slack ps (FF)
      27.3  scan_in[124] -> u_tile_7/rddata_data_q[99]$_DFF_P_/SI

Every failing path still runs from a row-stream input pin to an entry
register of the input port, the cause of section 3.2; the paths across
tile edges gained about 19 ps of setup from the repair stage's clock
buffers behind tile outputs (record 'Top layout to GDS', section 13).
The figures of section 3.2 read the sign-off command's netlists and
SPEF of another layout, so the two are not compared path by path.

The clock check read 434.4 to 479.3 ps from the ``clk`` pin to the
56,881 flops at SS (mean 455.1 ps), a skew of 44.9 ps, inside 650 ps and
120 ps, and every SRAM clock pin within 12.9 ps of the mean.

3.2 Final layouts
-----------------

The latest results are from the sign-off netlists and SPEF of the top's
whole run of section 2.1 of record 'Sign-off runs' (layout of commit
0a24e7b) under the tile's of section 1.1 (commit 2632fbb), read with
``TOP_SIGNOFF_OUT`` and ``TILE_SIGNOFF_OUT`` (``make -j4 flat-timing``,
then ``make clock-check``). Setup at SS misses in ``func`` by -16.4 ps on
1,032 endpoints (-6,350.8 ps in all), and in ``mbist`` by the same on
1,031 (-6,338.2 ps), with ``capture`` alike; ``shift`` meets. Hold meets
at FF in every mode (+8.6 ps at worst). Every failing path runs from a
row-stream input pin to an entry register of the input port. Every path
across a tile edge meets setup (+5.6 ps at worst; ``u_tile_0`` to
``spine[6]``, the sign-off slack group's worst path, reads +6.0 ps flat).

The clock check reads at most 477.4 ps from the ``clk`` pin to any flop
at SS, tiles included (mean 457.4 ps), and a skew of 47.5 ps, inside 650
ps and 120 ps.

The input registers are clocked 20 to 25 ps before the mean arrival that
their budget counts from (record 'Top layout to GDS', sections 10.3 and
11, with the three attempts at it), and the miss is on the pending list
as ``flat_timing``.

3.3 Layout of commit 50cf674
----------------------------

The results below are from the routed top of commit 50cf674 under the
routed tile of commit fd4389b, each with its flow's final netlist and
SPEF (``make -j4 flat-timing``, then ``make clock-check``). The flat slack
of each mode and corner is listed below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``func``
     - -3.6 (9 endpoints, -13.6 in all)
     - +27.5
     - +122.2
     - +9.0
   * - ``shift``
     - +184.6
     - +26.2
     - +380.4
     - +6.4
   * - ``capture``
     - -3.6 (9 endpoints)
     - +27.5
     - +122.2
     - +9.0
   * - ``mbist``
     - -3.6 (9 endpoints)
     - +27.5
     - +122.2
     - +9.0

All nine failing paths run from the row stream's input pins to the input
port's entry registers:

::

  -3.6  s_axis_row_tdata[494] -> u_input_port.entry[494]$_DFFE_PP_/D
  -2.8  s_axis_row_tdata[95]  -> u_input_port.entry[1253]$_DFFE_PP_/D
  -2.7  s_axis_row_tkeep[3]   -> u_input_port.entry[1094]$_DFFE_PP_/D

Their 370 ps budget counts from the mean clock arrival of the flops. Flat,
that mean takes in every tile's flops (38,240 of 56,881), while the sign-off
command, which times the tiles by their views, reads +4.1 ps on the same
layout. Every path across a tile edge meets setup (+7.0 ps, a tile's
request register into the spine's input register) and hold (+74.9 ps).

The clock check reads 429.5 to 462.4 ps from the clk pin to the 56,881
flops, tiles included (mean 450.1 ps), a skew of 32.9 ps, and SRAM clock
pins within 9.4 ps of the mean. Both are inside their limits of 650 ps
and 120 ps.

The results below are from an earlier snapshot in ``build/checks/inputs/``: the
tile routed at 12:31 (``6_final``, 26,122 cells, with its SPEF) under the
top's placed netlist, which has no SPEF and no clock tree. Wires of the
top are therefore not timed, and ideal clocks leave the top's hold and the
clock check without meaning until the top is routed. The tile LEF of that
run had been replaced by a later tile run, so ``lpm_tile_1231.lef`` was
written from the snapshot's tile DEF (``write_abstract_lef``, 84.456 x
70.47 um) to match the placed top.

The flat slack of each mode and corner is listed below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``func``
     - +25.8
     - +32.4
     - +183.8
     - -13.5 (98 endpoints)
   * - ``shift``
     - +197.4
     - +32.4
     - +282.1
     - -13.5 (98 endpoints)
   * - ``capture``
     - +25.8
     - +32.4
     - +183.8
     - -13.5 (98 endpoints)
   * - ``mbist``
     - +25.8
     - +32.4
     - +183.8
     - -13.5 (98 endpoints)

The worst paths across a tile edge are listed below, setup at SS and hold
at FF. The setup path runs from a crossbar data register into a tile's
refill input through eight buffers on the top's side.

::

  +157.4  u_crossbar.rddata_data[490] -> u_tile_3/rddata_data_q[106]   (func, SS)
   +39.9  u_tile_1/u_refill_arbiter.rdreq_engine[3] -> u_crossbar.g_port[1].u_port.spine[16]/SI   (hold, FF)

Hold at FF misses by up to 13.5 ps (98 endpoints) in every mode. The worst
ten are the top's registers into SRAM inputs (``ce_in``, ``wen_in``,
``wdata_in``), which the placed top has not yet had hold repair for. Paths
across a tile edge keep +39.9 ps.

The other checks gave these figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - SLVT share, tile / top / whole
     - 0% / 0% / 0% (RVT and LVT only)
     - 28%
     - pass
   * - Tile utilization, routed
     - 70.3%
     - 68% within 3 points
     - pass
   * - Tile outline, routed
     - 1.205:1
     - 1.2:1
     - pass
   * - Channels, placed top with its own tile LEF
     - 11.976 um
     - 12 um
     - pass
   * - Clock insertion, placed top
     - 26.1 ns (no tree at the top)
     - 650 ps
     - fail, expected before the tree
   * - Clock skew inside each tile
     - 21.7 ps
     - 120 ps overall
     - for information

The clock check means little until the top has its tree. Inside each routed
tile the flops span 21.7 ps. Timed alone, with its own SDC and SPEF, the
tile has 177.6 to 187.0 ps from its ``clk`` pin to its flops (9.5 ps of
skew), inside the planned tile share of 200 ps.

4. Checks seen to fail
======================

Each check was run once on a bad input, as listed below. The doctored
files are in ``build/checks/doctored/``, and the commands ran from the
project's root with ``M='make -f Makefile -f scripts/checks_sta.mk'`` and
``I=build/checks/inputs``.

4.1 Flat timing
---------------

Eight buffers on the worst path across a tile edge were made ``HB4xp67``
delay cells in a copy of the top netlist (``lpm_top_slow_path.v``). The
check failed, and passed as pending once the item was named:

::

  $M flat-timing FLAT_MODES=func FLAT_CORNERS=SS CHECKS_DIR=build/checks/demo_slow \
     FLAT_TOP_NETLIST=build/checks/doctored/lpm_top_slow_path.v \
     FLAT_TILE_NETLIST=$I/lpm_tile_6_final.v FLAT_TILE_SPEF_SS=$I/lpm_tile_6_final_slow.spef
  setup/func/SS          -504.3       -504.3          1  FAIL
  flat_timing func SS: FAIL setup/func/SS
  make: *** [scripts/checks_sta.mk:109: flat-timing] Error 1

  (the same with PENDING_OK=setup/func/SS)
  setup/func/SS          -504.3       -504.3          1  pending
  flat_timing func SS: pending setup/func/SS          (exit 0)

  (the snapshot at FF with PENDING_OK='hold/*/FF')
  hold/func/FF            -13.5       -241.3         98  pending
  flat_timing func FF: pending hold/func/FF           (exit 0)

The tile netlist of a later tile run against the SPEF of the earlier one
stops the session before timing, and the target fails for want of a
verdict:

::

  $M flat-timing FLAT_MODES=func FLAT_CORNERS=SS CHECKS_DIR=build/checks/demo_spef \
     FLAT_TOP_NETLIST=$I/lpm_top_3_place.v FLAT_TILE_NETLIST=$I/lpm_tile_6_final_1312.v \
     FLAT_TILE_SPEF_SS=$I/lpm_tile_6_final_slow.spef
  flat_timing: 303744 drivers in the tiles unannotated, so a SPEF is not its netlist's: ...
  flat_timing build/checks/demo_spef/flat/func_SS.rpt: FAIL, no verdict
  make: *** [scripts/checks_sta.mk:109: flat-timing] Error 1

The snapshot itself fails hold at FF in every mode (section 3). On the
working tree at 14:20 the default inputs were stale, and every target that
reads the top's netlist or DEF stopped before its tool ran:

::

  $M vt-check
  build/top/lpm_top.v is older than build/top/results/asap7/lpm_top/base/3_place.odb: write it again
  make: *** [scripts/checks_sta.mk:81: netlists-fresh] Error 1

  $M util-check
  build/top/results/asap7/lpm_top/base/3_place.odb.def is older than build/top/results/asap7/lpm_top/base/3_place.odb: write it again
  make: *** [scripts/checks_sta.mk:151: util-check] Error 1

4.2 Clock tree
--------------

The placed top has no clock tree, so one unbuffered net drives all 16,914
of its flops and the eight tile clock pins. The check failed on it, and
passed only with both limits raised far beyond the specification's:

::

  $M clock-check FLAT_TOP_NETLIST=$I/lpm_top_3_place.v FLAT_TILE_NETLIST=$I/lpm_tile_6_final.v \
     FLAT_TILE_SPEF_SS=$I/lpm_tile_6_final_slow.spef
  FAIL insertion delay   26097.4 ps, at most 650 ps
  FAIL skew               2908.4 ps, at most 120 ps
  clock_tree: FAIL
  make: *** [scripts/checks_sta.mk:125: clock-check] Error 1

  (the same with CLOCK_MAX_INSERTION=30000 CLOCK_MAX_SKEW=3000)
  ok   insertion delay   26097.4 ps, at most 30000 ps
  ok   skew               2908.4 ps, at most 3000 ps
  clock_tree: pass

4.3 SLVT share
--------------

Every RVT cell of the tile was renamed to its SLVT twin in a copy of the
tile netlist (``lpm_tile_slvt.v``):

::

  $M vt-check FLAT_TOP_NETLIST=$I/lpm_top_3_place.v \
     FLAT_TILE_NETLIST=build/checks/doctored/lpm_tile_slvt.v CHECKS_DIR=build/checks/demo
  tile           26122         0      4466     21656         0       0    82.90  FAIL
  whole         311632     65814     72570    173248         0       0    55.59  FAIL
  vt_share: FAIL
  make: *** [scripts/checks_sta.mk:137: vt-check] Error 1

4.4 Utilization and channels
----------------------------

A copy of the tile settings with ``TILE_UTILIZATION = 64`` failed the
utilization line, and a copy of the top DEF with ``u_tile_1`` moved 3 um
east failed the channel between ``u_tile_0`` and ``u_tile_1``:

::

  $M util-check TILE_CHECK_DEF=$I/lpm_tile_6_final.odb.def TOP_CHECK_DEF=$I/lpm_top_3_place.odb.def \
     TILE_LEF=$I/lpm_tile_1231.lef TILE_CONFIG=build/checks/doctored/tile_config_util64.mk
  FAIL utilization            70.3% of the core, target 64% within 3 points
  check_floorplan: 1 checks failed
  make: *** [scripts/checks_sta.mk:153: util-check] Error 1

  $M util-check TILE_CHECK_DEF=$I/lpm_tile_6_final.odb.def \
     TOP_CHECK_DEF=build/checks/doctored/lpm_top_tile1_east.def TILE_LEF=$I/lpm_tile_1231.lef
  u_tile_0     u_tile_1      207.630       14.976  FAIL
  Widest channel 14.976 um, at most 12 um
  channels: FAIL
  make: *** [scripts/checks_sta.mk:155: util-check] Error 1

5. Run time and memory
======================

The figures were taken with other layout runs on the machine, at a load
average near 30.

.. list-table::
   :header-rows: 1

   * - Target
     - Time
     - Memory
   * - ``flat-timing``, one session
     - 4.0 to 7.2 min, of which about 1 min reads the tile SPEF eight times
     - 2.6 GB
   * - ``flat-timing``, eight sessions at ``-j3``
     - 16 min
     - 7.8 GB
   * - ``clock-check``, placed top
     - 8 to 10 min
     - 3.6 GB
   * - ``vt-check``
     - 30 to 50 s
     - 0.8 GB
   * - ``util-check``
     - 15 s
     - 0.3 GB

On the placed top, ``clock-check`` spends 7 minutes in the SDC's search
for the register nearest the mean clock arrival, because one unbuffered
net clocks every flop.

6. Open points
==============

- With the routed top's SPEF read, every driver of both levels and every
  net across a tile edge is annotated (the report header counts 0
  unannotated and 0 partly annotated).
- The port budgets in the SDC count from the register nearest the mean
  clock arrival. In a flat session that mean includes the tiles' 38,240
  flops, so port paths can differ from sign-off's by the difference of
  the two means.
- ``util-check`` reads the tile LEF named by ``TILE_LEF``, which must be
  the abstract that the top's layout was built from. Against the tile of
  the 13:12 run (85.914 um wide) the placed top reads 10.518 um channels.
- The tile routed at 12:31 is at 70.3%, 2.3 points above the 68% target,
  which the 3-point window of ``check_floorplan.tcl`` lets pass. The tile
  routed at 13:12, with more room for layout growth, is at 68.2% (core
  83.754 x 69.660 um, 1.202:1) and 26,425 cells, none of them SLVT.
  Under the same placed top in mode ``func`` it gives +13.8 ps of setup at
  SS, inside an engine (``pending_length`` to ``fetch_end``), and the same
  hold misses at the top's SRAM inputs at FF.

7. Fast-corner arcs of the XOR cells
====================================

The layout flow's sessions load the slow and the fast libraries together,
and link every cell to the slow one. Its logs then carry STA-1111 and
STA-1122 warnings for the RVT cells XOR2xp5, XOR2x1, XOR2x2, XNOR2xp5,
XNOR2x1, XNOR2x2 and HAxp5 (pins A and B to Y, and to SN for HAxp5). The
fast RVT SIMPLE library gives each of these inputs three arcs, positive
unate under one state of the other input, negative unate under the other,
and an unconditioned non-unate arc. The slow library has only the two
conditioned arcs, so the fast corner drops its unconditioned one. The LVT
libraries have the same arcs at both corners, and the tile netlist holds
98 RVT XOR and XNOR cells.

The sign-off command times the fast corner in a session of its own, with
the fast libraries alone, so every arc is there. The effect on the flow was
read on one XOR2x2 of the routed tile (``_23356_``, pin A), with the
sign-off command's fast SPEF, in one session with the fast libraries alone
and one with both corners:

.. list-table::
   :header-rows: 1

   * - Arc at FF
     - Fast libraries alone (ps)
     - Both corners, fast view (ps)
   * - positive unate, A rise and fall
     - 18.94, 22.14
     - 18.94, 22.14
   * - negative unate, A rise and fall
     - 22.15, 26.55
     - 22.15, 26.55
   * - non-unate, four transitions
     - 22.14 to 26.99
     - dropped

The dropped arc is never the fastest, so every hold path through these
cells is timed at FF in the flow with the same minimum delay as at sign-off,
and the largest setup difference at FF is 0.4 ps. No cell is kept out of
synthesis or repair for this reason.
