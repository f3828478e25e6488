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
   In the virus run the same top also watches the refill words landing at
   each tile port. A word holds at most 16 bytes, so an engine that waits
   G cycles for its next word idles in at least G - 16 of them, and the
   top fails the bench if that sum exceeds 10% of the window for any
   engine. ``POWER_VIRUS_ARGS`` passes plusargs to every virus run, RTL and
   netlist alike.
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
- Power is averaged over each window. Peaks inside a window are not
  reported.
- The check fails unless both levels have SPEF.

1.2 First virus
---------------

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

1.3 Virus at the full input rate
--------------------------------

The first virus lost power in two ways. Its input was stalled for the whole
window, so the input port, the writer and the crossbar's write side had
nothing to do, and its rows of pattern prefixes and ``#`` filler changed few
bits of an engine's byte, match vector and state. At 8 engines the input's
64 B/cycle is also what the 64 engines take, so a virus does not need a
burst to keep them busy.

``+test=virus`` now sends one batch at the full input rate, as the
Tewkesbury-LPM Specification, section 9, describes. The rows are 255 and 257 bytes in turn,
and their bytes are 0x55 and 0xAA in turn along the buffer, swapped every 64
bytes. The pattern is one segment of 64 alternating characters, so a partial
match can fill the whole state register. The window opens after 640 beats
of the batch and lasts 6,000 cycles. The choices were made in RTL runs with
temporary monitors on the engines' registers and the page table, which are
not kept. The table gives the activity in the two power windows.

.. list-table::
   :header-rows: 1

   * - Activity in the window
     - ``workload``
     - ``virus``
   * - Engines holding a byte (mean of 64)
     - 84.9%
     - 93.7%
   * - Bits changed per engine and cycle: byte, match vector, state
     - 1.70, 1.18, 0.31
     - 7.55, 60.41, 30.08
   * - Bits changed per engine and cycle: word register
     - 1.85
     - 1.87
   * - Bits of the row buffer's write data changed per cycle
     - 151.4
     - 504.1
   * - Free pages of 64 at the least
     - 0
     - 19

Other choices were tried in the same runs. In a 3,000-cycle window, eight
segments of 8 characters change 6.17 state bits per engine and cycle
against 30.13 for one segment. Longer rows keep the engines busier but
dispatch fewer rows: 89.8% of engines hold a byte at 128 bytes, 91.9% at
192 and 93.7% at 256 in the 6,000-cycle window, and 93.9% at 256 and 95.6%
at 512 in a 3,000-cycle one. The engines stay under 96% mostly
because a tile's 8 engines share one refill port. A request that waits a
cycle there lands after the engine's word register has run dry, and the
last word of each row is partial.

Two attempts were measured with ``make virus-ratio`` on the final
netlists and typical SPEF of the routed tile, from its whole sign-off run
on commit 612753f, and of the routed top, from a copy of its last whole
sign-off run, given as ``SIGNOFF_TILE`` and ``SIGNOFF_TOP``. The second
differs only in ``POWER_VIRUS_ARGS=+virus_swap_bytes=128``, which
swaps the byte pair every 128 bytes, so the state register fills for longer
between swaps but an input lane changes only in every other beat.

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells (mW)
     - Tiles, 8 (mW)
     - Each tile (mW)
     - Standard cells (mW)
     - Ratio
   * - ``workload``
     - 79.01
     - 128.67
     - 16.05 to 16.10
     - 207.68
     -
   * - ``virus``, swap every 64 bytes
     - 107.48
     - 211.31
     - 26.34 to 26.46
     - 318.79
     - 1.535
   * - ``virus``, swap every 128 bytes
     - 86.71
     - 215.71
     - 26.88 to 27.04
     - 302.42
     - 1.456

The first attempt passes and is the test kept:

::

  run          from_ns     to_ns    top_mw  tiles_mw  cells_mw   sram_mw  saif_pct
  workload      924.46   4873.90     79.01    128.67    207.68    106.06     100.0
  virus         524.62   4604.62    107.48    211.31    318.79    106.06     100.0
  ratio 1.535 against at least 1.3 (parasitics: top SPEF, tile SPEF)
  PASS

Each tile draws 10.3 mW more than in the workload, from the engines' byte,
match vector and state. The top's cells draw 28.5 mW more, most of it in
the input path. The second attempt shows the input's share: with half the
lane changes the top loses 20.8 mW, while the longer runs of partial
matches add only 4.4 mW over the tiles. The SRAM power is the same in every
run, 106.06 mW, because the kit's SRAM Liberty puts nearly all of it on the
clock pin and in leakage.

The netlist runs pass and print the window of the RTL runs. In the virus
run the rows finished at 60.96 B/cycle, against the bench's 58, and the
worst engine of any tile idled in at least 270 of the 6,000 cycles (4.5%),
against the watch's 10%:

::

  FIGURE virus_start_ns 524.62
  FIGURE virus_end_ns 4604.62
  virus: 1788 rows of 256 bytes, 22 bitmap words in the window, rows finished at 60.96 B/cycle
  POWER IDLE u_tile_2 worst engine idle at least 270 of 6000 cycles
  test virus: 7266 beats taken, 1788 rows in 1 batches, 1788 matches, 0 error rows, 28 words checked, 8427 cycles
  BENCH PASS

The whole virus run takes 1.1 s on the RTL and 18.9 s on the netlists, and
the workload 1.8 s and 21.4 s, against the 40 s that the design files give
a bench run. At 4 threads, beside other heavy jobs, the RTL bench took 11
minutes to build and the netlist bench 46 (11 to verilate, 35 to compile).
With both built, ``virus-ratio`` takes 21 minutes: 2 for the netlist runs
and 19 for the two sta sessions side by side, each 175 s to read the
design and SPEF and then 1,051 to 1,075 s for the power.

1.4 Final netlists
------------------

The kept virus was measured again on the final netlists: the tile's whole
sign-off run of commit 2632fbb and the top's layout of commit 0a24e7b,
whose sign-off netlist and typical SPEF came from the power, IR, slack and
electrical groups of the sign-off command on that layout
(``make virus-ratio SIGNOFF_TOP=... SIGNOFF_TILE=...``).

::

  run          from_ns     to_ns    top_mw  tiles_mw  cells_mw   sram_mw  saif_pct
  workload      924.46   4873.90     79.49    129.60    209.09    106.06     100.0
  virus         524.62   4604.62    107.86    212.23    320.09    106.06     100.0
  ratio 1.531 against at least 1.3 (parasitics: top SPEF, tile SPEF)
  PASS

The ratio is 1.531, against 1.535 on the layout of commit 612753f. The
grid and the repair stage changed the top's cells by under 0.5 mW in each
run.

The sign-off command's power and IR groups pass at both levels on this
virus. The tile draws 26.46 mW and drops 0.318% on VDD and 0.320% on VSS
(record 'Sign-off runs', section 1.1), and the top drops 1.790% on VDD and 1.541% on VSS with the channel straps
in its whole run (record 'Sign-off runs', section 2.1; 1.702% and 1.522%
in the power and IR groups run alone, record 'Top layout to GDS', section
12). Scaling
the tile's earlier drop with its current had given about 0.91%, but the
tile's grid was changed in the same step (record 'Tile layout to GDS',
section 5). The IR table of the eight instances is in record 'Hand-off
views', section 6.

1.5 Release 1.0
---------------

``make signoff`` in the clean checkout of commit 98f174b ran
``virus-ratio`` on that checkout's sign-off netlists and typical SPEF of
both levels (record 'Sign-off runs', section 4):

::

  run          from_ns     to_ns    top_mw  tiles_mw  cells_mw   sram_mw  saif_pct
  workload      924.46   4873.90     79.51    129.60    209.11    106.06     100.0
  virus         524.62   4604.62    107.89    212.23    320.11    106.06     100.0
  ratio 1.531 against at least 1.3 (parasitics: top SPEF, tile SPEF)
  PASS

The repair stage's 15 clock buffers behind tile outputs add 0.02 to
0.03 mW to the top in each run and leave the ratio at 1.531.
``ir-tiles`` in the same checkout gave the table of record 'Hand-off
views', section 6, to the thousandth of a percent (only the top's VSS
at 1.25 times reads 1.927% for 1.926%): worst ``u_tile_6`` on VDD, 2.108%
(2.636% at 1.25 times), PASS.

1.6 Release 1.1
---------------

``make signoff`` in the clean checkout of commit 5910898 ran
``virus-ratio`` on that checkout's sign-off netlists and typical SPEF of
both levels (record 'Sign-off runs', section 6):

::

  run          from_ns     to_ns    top_mw  tiles_mw  cells_mw   sram_mw  saif_pct
  workload      924.46   4873.90     80.83    129.59    210.42    106.06     100.0
  virus         524.62   4604.62    111.89    212.22    324.10    106.06     100.0
  ratio 1.540 against at least 1.3 (parasitics: top SPEF, tile SPEF)
  PASS

The top's cells draw 4.0 mW more under the virus than in release 1.0,
most of it in the input FIFO's entry registers, their hold padding and
the port buffers at the west edge (record 'Top layout to GDS', section
15.5). ``ir-tiles`` in the same checkout gave worst ``u_tile_6`` on VDD,
1.792% at the top plus 0.318% in the tile, 2.111% (2.638% at 1.25 times),
and the top's own worst 1.792% on VDD and 1.722% on VSS, PASS.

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
   * - Virus rows of 64 bytes, whose ends keep the engines waiting
     - ``build/power/rtl/lpm_tb +test=virus +virus_row_bytes=64``
     - ``virus: rows finished at 54.32 B/cycle in the window, under 58.0``
   * - A virus window of 20,000 cycles, which fills the row buffer
     - ``build/power/rtl/lpm_tb +test=virus +virus_cycles=20000``
     - ``virus: no beat taken in 387 cycles of the window (0 of them with
       none offered)``
   * - Virus rows of 24 bytes
     - ``build/power/rtl/lpm_tb +test=virus +virus_row_bytes=24``
     - ``virus: an engine of u_tile_1 idled 692 of the window's 6000
       cycles, over 10%``, with both bench checks

The top's voltage files for the IR cases were written by the power grid
analysis of the placed top with the same current in every instance, in
the format that sign-off writes, and then edited as listed.

4. Not yet checked
==================

- The wall time of the sign-off command's own netlist runs of the new
  virus, which were not read apart from its gate-level group.
- The first virus on the routed top, so the 0.975 of section 1.2 has no
  figure on the final netlists beside it.
- Rows of 512 bytes on the netlists. In the RTL they keep the engines 1.7
  points busier but dispatch half as many rows.
