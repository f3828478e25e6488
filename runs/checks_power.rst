=====================================
Power-virus ratio and IR at each tile
=====================================

1. Power-virus ratio
====================

1.1 Method
----------

The ratio is the standard-cell power of ``+test=virus`` over its burst
window against that of ``+test=workload`` over its steady window, and it
must be at least 1.3. SRAM power is reported but left out of the ratio.
``make virus-ratio`` measures it on the final netlists of both levels in
five steps:

1. The RTL testbench runs both tests under ``scripts/virus_power.sv``, a
   top above ``lpm_tb`` that holds the power window. The virus window is
   the one that the run prints (``virus_start_ns`` to ``virus_end_ns``).
   The workload window runs between the two beats that the test marks for
   ``stream_bpc``, whose cycles the window module prints. A clock edge with
   cycle count c falls at (c + 0.5) x 0.68 ns.
2. The testbench is built again with the tile's and the top's final
   netlists in place of the RTL. Each cell is written as the assignment of
   its Liberty function, and each flop and clock gate as a process, with
   every net and its name kept. Each test runs once to the end (it must
   pass and print the same window as the RTL run), and once to the end of
   its window, writing SAIF from a quarter period after the window opens to
   a quarter period after it closes. The window then holds exactly the
   clock edges after its start up to and including its end.
3. The SAIF writer starts every bit at 0, so a bit that is 1 when the dump
   opens gains one toggle that never happened. A third run opens the dump
   at the same time and closes it 20 ps later, before the next edge, and
   its counts are taken off net by net.
4. The counts of each net are moved onto the output pin that drives it,
   and sta carries them to the loads. At least 95% of the driven nets must
   have counts.
5. sta reads both netlists with the kit's Liberty at the typical corner,
   the corner at which sign-off takes the power for its IR check, and each
   level's SPEF (the tile's once for each instance). Power is summed for
   the top's own cells, each tile instance and the SRAMs.

The method has these limits:

- Activity comes from a zero-delay simulation, so glitch power is left out
  of both runs.
- Clocks, drivers and loads are those of ``constraints/lpm_top.sdc``
  (680 ps, BUFx2 drivers, 5 fF loads). Its port budgets are left out,
  because they cost a timing pass over every register and do not enter the
  power. A top without SPEF has no clock tree yet, so its clock ports are
  then taken as ideal.
- Power is averaged over each window. Peaks inside the burst are not
  reported.
- The check fails unless both levels have SPEF.

1.2 Runs
--------

The first measurement was made on the routed tile (its sign-off
netlist and typical SPEF) and the placed top, which has no clock tree or
SPEF yet. The windows were 924.46 to 4,884.78 ns for the workload (5,824
cycles) and 4,522.34 to 5,128.90 ns for the virus (892 cycles), the same
in the RTL and the netlist runs, and the netlist runs passed. All 316,127
driven nets of the two levels had counts. The table gives the power at the
typical corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells (mW)
     - Tiles, 8 (mW)
     - Standard cells (mW)
     - SRAMs (mW)
   * - ``workload``
     - 48.24
     - 127.87
     - 176.11
     - 106.06
   * - ``virus``
     - 41.96
     - 129.83
     - 171.79
     - 105.89

The ratio is 0.975, so the check fails:

::

  run          from_ns     to_ns    top_mw  tiles_mw  cells_mw   sram_mw  saif_pct
  workload      924.46   4884.78     48.24    127.87    176.11    106.06     100.0
  virus        4522.34   5128.90     41.96    129.83    171.79    105.89     100.0
  ratio 0.975 against at least 1.3 (parasitics: top none, tile SPEF)
  FAIL: virus over workload is 0.975, under 1.3

Each tile draws 15.97 to 16.00 mW in the workload window and 15.37 to
16.80 mW in the burst, the highest in ``u_tile_0``. The top's own cells
draw less in the burst, because the input is stalled on a full buffer and
the writer, the input port and the crossbar's write side are idle.

The cause is the engine count. DR-7 assumed 128 engines, of which the
64 B/cycle input keeps only half busy. With ``ENGINES`` = 8 there are 64
engines, which consume at most 64 B/cycle, and the workload already feeds
them 60.76 B/cycle. In the RTL runs an engine holds a valid byte in 85% of
the workload's cycles and in 92% of the burst's, so no burst can raise the
engines' activity by much more than 8%. The tiles' clock power is the same
in both windows, because every engine's clock gate is open in both. The
target can only be reached through data switching (the burst rows are
pattern prefixes and ``#`` filler, against the workload's random bytes), or
by a change to the target at 8 engines a tile.

The run times at 4 threads were as follows: 9 to 17 minutes for the RTL
testbench, 40 minutes for the netlist testbench (8 to verilate, 32 to
compile), about a minute and a half for the six netlist runs (the longest,
the workload to the end of its window, 74 s), 5 s to move the counts onto
pins, and 15 minutes for the two sta sessions side by side (100 s to read the
design and eight tile SPEFs, then 13 to 14 minutes for the power of
310,000 instances). With the benches built, ``virus-ratio`` takes 17
minutes.

2. IR drop at each tile instance
================================

2.1 Method
----------

``make ir-tiles`` adds, for each instance ``u_tile_0`` to ``u_tile_7`` and
each rail, the top's static drop at the tile's supply pins to the tile's
own worst drop, and compares the sum with 2.4% of the supply (3% at 1.25
times the power-virus power). The top's drop is the worst row of the
instance in ``build/signoff/lpm_top/ir/VDD.voltage.csv`` and
``VSS.voltage.csv``, whose columns are Instance, Terminal, Layer, X
location, Y location and Voltage. The tile's drop for each rail comes from
the ``drop/VDD`` and ``drop/VSS`` items of
``build/signoff/lpm_tile/report.json``, and the larger of the two must
equal that run's ``ir_drop_pct``. The supply is the ``nom_voltage`` of the
typical Liberty (0.7 V). A missing or unreadable input fails the check.

2.2 Runs
--------

A sign-off run of the tile's power and IR before routing failed, because
extraction found no routed net. A later run of the routed tile gives the
format and its figures, 0.518% on VDD and 0.563% on VSS against 0.6%, at
12.14 mW. That power is the average of the whole ``virus`` run, which
includes the fill phase with the engines idle. In the burst window of
section 1 a tile draws up to 16.80 mW, so by the scaling of static drop
with current the tile's own drop in the burst would be about 0.78%. The
top has not been routed, so no table of the eight instances exists yet and
``make ir-tiles`` fails:

::

  FAIL: missing build/signoff/lpm_top/report.json

3. Checks seen to fail
======================

Each check was run once on a bad input. The commands and their failure
lines are listed below.

.. list-table::
   :header-rows: 1

   * - Input
     - Command
     - Failure
   * - No routed sign-off folders
     - ``make -f Makefile -f scripts/checks_power.mk virus-ratio``
     - ``missing netlist build/signoff/lpm_tile/layout/final.v``
   * - A window off the clock edges (4,522.00 ns)
     - ``virus_power.py ratio ... --windows`` (edited file)
     - ``the virus window from 4522.0 to 5128.9 ns is not bounded by clock
       edges``
   * - The two windows swapped
     - ``virus_power.py ratio ... --windows`` (swapped file)
     - ``the netlist workload run shows the window [924.46, 4884.78], not
       4522.34 to 5128.9 ns``
   * - The first measurement (section 1.2)
     - ``virus_power.py ratio`` on the routed tile and the placed top
     - ``virus over workload is 0.975, under 1.3``
   * - No top sign-off folder
     - ``make -f Makefile -f scripts/checks_power.mk ir-tiles``
     - ``missing build/signoff/lpm_top/report.json``
   * - A tile report edited to 1.2% on VDD
     - ``make ... ir-tiles SIGNOFF_TILE=...``
     - ``over 2.4 %: u_tile_1 VDD, u_tile_2 VDD``
   * - A voltage of ``nan?`` at ``u_tile_2`` on VSS
     - ``make ... ir-tiles SIGNOFF_TOP=...``
     - ``voltage 'nan?' of u_tile_2 is not a number``
   * - ``u_tile_5`` at 0.685 V, beyond the top's own worst drop
     - ``make ... ir-tiles SIGNOFF_TOP=...``
     - ``the drop at a tile on VDD exceeds the top's own ir_drop_pct 1.7``

The top's voltage files for the IR cases were written by the power grid
analysis of the placed top with the same current in every instance, in
the format that sign-off writes, and then edited as listed.

4. Not yet checked
==================

- The ratio on the routed top with its SPEF and clock tree.
- The IR table of the eight instances, which needs the top's sign-off run.
