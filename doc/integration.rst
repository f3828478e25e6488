================================
Tewkesbury-LPM Integration Notes
================================

1. Block
========

Tewkesbury-LPM is the SQL LIKE pattern-match filter slice of an analytics
query accelerator, in ASAP7 at 1.47 GHz (680 ps). It is delivered as one
hard macro, ``lpm_top``, of 429.732 x 281.880 um, with the eight
``lpm_tile`` instances ``u_tile_0`` to ``u_tile_7`` and the 22 SRAMs
inside it. The chip connects to the row stream on the west edge, the
bitmap stream and the TAP on the east edge, the clock, reset and test
pins beside the row stream, the scan ports on the north and south edges,
and the supply bumps on M9. The behaviour at the ports is given in the
Tewkesbury-LPM Interface Specification, and these notes give what the
chip needs to place, time, power and test the block.

The RTL and the outline were frozen at commit a0f5bd6 (Tewkesbury-LPM
Specification, section 7). Figures below name the run that measured them.
Where no run is named they come from release 1.2 (commit 3baa2e7): the
final databases of both levels that a clean checkout of it built, which
the hand-off views are written from, and the whole sign-off runs and the
project's own checks of that checkout. Figures named as release 1.1's
(commit 5910898) are those of the RTL before the repairs of the MBIST
controller, the TAP and the tile's load tree.

2. Views
========

2.1 Contents
------------

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff``, one folder a level, and checks them
against each other. Each level's folder holds the files listed below,
named ``lpm_top*`` or ``lpm_tile*``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``.gds``
     - Layout, the top's with the tile merged. The SRAMs are abstract
       cells of the kit and have no layout of their own.
   * - ``.lef``
     - Abstract: signal pins on the edges, supply pins, and obstructions on
       every layer that the level uses, over its whole outline (section 7)
   * - ``_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), with the clock insertion delay of each corner
   * - ``.v``
     - Sign-off netlist, scan chains stitched, without taps, end caps and
       fill
   * - ``_lvs.v``
     - The same netlist with the supply connections and every physical cell,
       for LVS against the GDS
   * - ``_slow.spef``, ``_fast.spef``
     - Parasitics of the routed level. The kit has one set of extraction
       rules, so both files hold the same extraction, and the typical
       corner reads the slow file.
   * - ``_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_mbist.sdc``
     - Constraints of each mode, plain SDC (section 2.2). The tile has no
       ``mbist`` mode.
   * - ``_abstract.sdc``
     - The constraints that the timing views were written from
   * - ``MANIFEST``
     - Every file with its SHA-256, the commit at which it was written and
       the final database it comes from

Each timing view is written in a session of its own with one corner
loaded, from the routed database with its parasitics. With several
corners loaded, the fast view would take the slow corner's clock-to-output
delay and hide hold misses at the chip. The views are written from
constraints without driving cells, because the delay of a driving cell
would be counted into every arc, the clock port's included.

2.2 Constraints
---------------

The flow's constraints are ``constraints/lpm_top_<mode>.sdc`` and
``constraints/lpm_tile_<mode>.sdc``. They count each port budget from the
mean clock arrival at the registers, which they read from the layout they
are applied to through ``at_mean_arrival``, an SDC procedure of the
sign-off command, so that they follow the clock tree from one layout to the
next. The hand-off SDC of a
mode is the flow's file applied once to the final database with the
parasitics of SS, TT and FF loaded, and written out as plain SDC. It holds
the same clocks, uncertainties, exceptions, case analysis, derates,
drivers and loads, with each budget written port by port, and it sources
no file.

Each budget names as ``-reference_pin`` the clock pin of the register
nearest the mean arrival at every corner, so that a timer places the
budget at that register's clock arrival. The register and its arrival at
each corner are listed in the file's heading. The sign-off command reads
the flow's files one corner at a time and takes the register nearest the
mean at that corner, which can be another register with an arrival close
to this one's. A new layout needs new hand-off files, since the register
named belongs to this one.

The timing views are written from ``_abstract.sdc``. For the tile this is
the flow's own abstract mode. For the top it is the layout mode, with
``test_mode`` and ``scan_en`` left free, so that the views hold the scan
arcs, and without the driving cells.

2.3 Checks
----------

``make handoff-check`` runs at the end of ``make handoff`` and fails on any
of the points below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Views
     - Checked
   * - LEF against DEF
     - Size equals the die, every pin is in both with the same direction
       and use, signal pin shapes are equal, and every supply pin shape of
       the DEF on the supply layer (M9, in the tile M6) lies on a supply
       pin of the LEF. The top's LEF supply pins are exactly the M9 straps
       of its DEF.
   * - LEF against GDS
     - Top cell extent equals the size, each signal pin shape is a pin
       shape of the GDS with the pin's label in it, every pin shape has
       metal under it, and every label names a LEF pin. The tile's
       ``test_mode`` is the one pin allowed no metal, because no tile logic
       reads it and no wire reaches it until the top's lands.
   * - Liberty against LEF
     - One cell of the LEF's name, the same signal pins with the same
       directions and the same supply pins, at each corner
   * - Netlists against LEF
     - Ports of the sign-off netlist equal the signal pins, and those of the
       LVS netlist every pin
   * - SDC against netlist
     - Each mode's file read by sta on the hand-off netlist with no warning
       or error, and with no ``source`` line or tool path
   * - Manifest
     - Every file named with its checksum, and no other file

3. Pins
=======

3.1 Signal pins
---------------

The top has 925 signal pins. Side pins are on M4 (0.084 x 0.024 um), and
north and south pins on M5 (0.024 x 0.084 um), each at the die edge. The
pins lie on the edges as listed below, with the span of each group along
its edge measured from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 10 28

   * - Edge
     - Layer
     - Pins
     - Count
     - Span (um)
   * - West
     - M4
     - ``s_axis_row_tdata`` and ``tkeep``, in byte lanes of eight data
       bits and the lane's keep bit, evenly over the spine's height on
       each side of the clock and reset pins
     - 576
     - y 74.99 to 206.89
   * - West
     - M4
     - ``s_axis_row_tuser``, ``tlast``, ``tvalid``, ``tready``
     - 5
     - y 150.06 to 150.83
   * - West
     - M4
     - ``clk`` on the spine's centre line, ``scan_en``, ``test_mode``,
       ``rst_n``
     - 4
     - y 141.42, 142.86, 133.07, 132.97
   * - East
     - M4
     - ``m_axis_bm_tdata``, ``tkeep``, ``tlast``, ``tvalid``, ``tready``
     - 75
     - y 110.70 to 155.44
   * - East
     - M4
     - ``tap_tck``, ``tap_tdi``, ``tap_tms``, ``tap_trst_n``, ``tap_tdo``
     - 5
     - y 75.18 to 83.53
   * - North
     - M5
     - ``scan_in`` and ``scan_out`` 42 to 52 (``u_tile_0``)
     - 22
     - x 112.03 to 114.07
   * - North
     - M5
     - ``scan_in`` and ``scan_out`` 0 to 20 (top) and 53 to 63
       (``u_tile_1``)
     - 64
     - x 209.86 to 219.77
   * - North
     - M5
     - ``scan_in`` and ``scan_out`` 64 to 85 (``u_tile_2``, ``u_tile_3``)
     - 44
     - x 307.78 to 317.59
   * - South
     - M5
     - ``scan_in`` and ``scan_out`` 86 to 96 (``u_tile_4``)
     - 22
     - x 112.03 to 114.07
   * - South
     - M5
     - ``scan_in`` and ``scan_out`` 21 to 41 (top) and 97 to 107
       (``u_tile_5``)
     - 64
     - x 209.86 to 219.77
   * - South
     - M5
     - ``scan_in`` and ``scan_out`` 108 to 129 (``u_tile_6``, ``u_tile_7``)
     - 44
     - x 307.78 to 317.59

The north and south scan pins stand over the 12 um channels between tile
columns. Their exact places, and those of every other pin, are in the LEF.

3.2 Supply pins
---------------

The supply pins are the M9 straps of the block's mesh, 2 um wide over the
whole die height. VDD has 72 straps centred at x = 1.5 + 6k um, and VSS has
71 centred at x = 4.5 + 6k um. The block has no other supply pins. The
tile's supply pins are its M6 straps, which the top joins from M7.

4. Clocks
=========

4.1 Clocks and modes
--------------------

The block has two clocks, listed below. ``clk`` also carries the scan
shift clock.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 20 40

   * - Clock
     - Port
     - Period
     - Modes
     - Setup uncertainty
   * - ``clk``
     - ``clk``
     - 680 ps
     - ``func``, ``capture``, ``mbist``
     - 20.4 ps (3%)
   * - ``clk``
     - ``clk``
     - 5 ns
     - ``shift``
     - 150 ps (3%)
   * - ``tck``
     - ``tap_tck``
     - 20 ns
     - every mode, asynchronous to ``clk``
     - 600 ps (3%)

Hold uncertainty is 8 ps on both clocks. Setup is checked at SS and hold
at SS and FF, with 5% on-chip variation on cells and wires and 10% on
the SRAMs, whose views are typical only. Paths between ``clk`` and
``tck`` are bounded to one ``clk`` period and have no hold check.

4.2 Insertion delay
-------------------

The clock enters on the west edge on the spine's centre line. A trunk runs
east along the spine and branches to each tile's clock pin and to the
top's register tree, and each tile builds its own tree. The repair stage
balances the mean arrival at the tiles' flops against the mean at the
top's by a delay ahead of the trunk, and the repair stage may give a top
register behind a tile output or a missed path a clock buffer of its own
(in release 1.2 ``u_reorder.res_valid_pad[0]`` among them). No register
behind a data input port has one. The insertion delay and skew below hold
from the ``clk`` pin to every flop, the tiles' included.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Item
     - Limit
     - Measured
   * - Insertion delay, ``clk`` pin to any flop
     - 650 ps
     - 506.4 ps at most at SS (``make clock-check``); release 1.1 546.4
       ps
   * - Skew
     - 120 ps
     - 46.6 ps at SS; release 1.1 51.0 ps

The figures are from ``make clock-check`` (flat timing of both levels at
SS on the final netlists and SPEF of both levels of release 1.2). The
timing views give the insertion at the ``clk`` pin of each corner, early
and late with the on-chip variation, for a rising edge at zero slew:
432.6 to 501.1 ps at SS, 313.2 to 362.8 ps at TT and 243.9 to 283.9 ps at
FF (release 1.1: 468.7 to 541.1, 339.5 to 387.6 and 261.7 to 302.2 ps).
The hand-off SDC names the arrival at the reference register of each
clock, the same in every mode of the top, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Clock
     - Reference register
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - ``u_row_buffer.write_data[328]$_DFF_P_``
     - 469.5
     - 338.6
     - 263.9
   * - ``tck``
     - ``u_tap.u_status_sync.meta[4]$_DFF_P_``
     - 205.6
     - 153.9
     - 123.3

Release 1.0 (commit 98f174b) read 479.3 ps at most, 455.1 ps mean and
44.9 ps of skew at SS, with the tiles' flops 17.4 ps after the top's on
average; its views give 409.8 to 475.8 ps at SS, 295.4 to 344.3 ps at TT
and 231.0 to 276.1 ps at FF, and its hand-off SDC names
``u_page_table.count[20]$_DFF_P_`` at 443.4, 320.6 and 251.2 ps for
``clk`` and ``u_tap.u_status_sync.stable[3]$_DFF_P_`` at 232.0, 172.1 and
136.8 ps for ``tck``. Release 1.1's hand-off SDC named
``u_page_table.link[58]$_DFFE_PP_`` at 505.4, 361.9 and 280.6 ps and
``u_tap.u_status_sync.meta[27]$_DFF_P_`` at 232.3, 172.1 and 136.8 ps.
An integrator uses the views and SDC of the release that it builds in.

The port budgets of section 5 count from these arrivals, so the chip's
registers that face the block's ports must be clocked at the same time.
The chip's clock tree must therefore deliver its clock at those registers
about as late as the block's insertion delay after it reaches the ``clk``
pin.

5. Port Timing Budgets
======================

Each budget below is the delay outside the block, counted from the clock
arrival at the reference register of section 4.2. The block's share is the
rest of the period less the setup uncertainty. Every budget has a minimum
delay of 0 for hold.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Direction
     - Outside the block
     - Block's share
   * - ``s_axis_row_tdata``, ``tkeep``, ``tuser``, ``tlast``, ``tvalid``
     - in
     - 370 ps
     - 289.6 ps
   * - ``s_axis_row_tready``
     - out
     - 300 ps
     - 359.6 ps
   * - ``m_axis_bm_tdata``, ``tkeep``, ``tlast``, ``tvalid``
     - out
     - 270 ps
     - 389.6 ps
   * - ``m_axis_bm_tready``
     - in
     - 270 ps
     - 389.6 ps
   * - ``scan_in``, ``test_mode``, ``scan_en``
     - in
     - 20% of the period (136 ps, 1 ns in ``shift``)
     - the rest
   * - ``scan_out``
     - out
     - 20% of the period (136 ps, 1 ns in ``shift``)
     - the rest
   * - ``tap_tdi``, ``tap_tms``
     - in
     - 8 ns of ``tck``
     - 11.4 ns
   * - ``tap_tdo``
     - out, changes on the falling edge
     - 8 ns of ``tck``
     - 1.4 ns after the falling edge
   * - ``rst_n``
     - in
     - asynchronous, bounded to 680 ps inside
     -
   * - ``tap_trst_n``
     - in
     - asynchronous, bounded to 8 ns inside
     -

The budgets assume a BUFx2_ASAP7_75t_R driving every input, the clock
pins included, and a load of 5 fF on every output. The row stream's memory
fabric lies across the die and the bitmap's result writer beside the
block, which is why the two streams' budgets differ. ``test_mode`` and
``scan_en`` are held by case analysis in every mode and change only
between modes. Layout timed their paths over seven periods of ``clk``
(4.76 ns), so a change must come at least that long before the edge that
uses it, which the 5 ns shift period gives.

6. Resets
=========

6.1 Domains
-----------

``rst_n`` resets the ``clk`` domain and ``tap_trst_n`` the TAP. Both are
active low, asserted asynchronously, and free in their order. The outcome
of each reset applied alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - State
     - ``rst_n`` alone
     - ``tap_trst_n`` alone
   * - Rows, bytes and results in flight, input queue
     - lost
     - kept, traffic carries on
   * - Pattern
     - no segments, every row but an error row matches
     - kept
   * - Error flags, MBIST status
     - cleared
     - kept
   * - MBIST test requested or running
     - abandoned
     - carries on
   * - TAP state and instruction
     - kept
     - Test-Logic-Reset, IDCODE
   * - ``s_axis_row_tready``, ``m_axis_bm_tvalid``
     - low at once, without a clock edge
     - unchanged

``rst_n`` must be held low for at least 8 cycles of ``clk`` with the clock
running. Its release passes a two-flop synchronizer and one register near
each unit group. The TAP can also be reset by five rising edges of
``tap_tck`` with ``tap_tms`` high. In ``shift`` and ``capture``
(``test_mode`` 1) the synchronizer is bypassed and ``rst_n`` drives the
datapath reset directly.

6.2 First access
----------------

After ``rst_n`` rises, ``s_axis_row_tready`` stays low through the synchronizer
and the 64-cycle sweep of the reorder banks. The source must wait for
``s_axis_row_tready`` and must not count cycles. The first beat must be an
offsets beat or the first beat of a configuration packet, because no batch is
open, and until a configuration packet is applied every row but an error row
matches. The first bitmap word belongs to the first batch after the reset.

After ``tap_trst_n`` rises, the TAP is in Test-Logic-Reset with IDCODE
selected, and the first DR scan returns 0x1A5C0A01.

7. Layout
=========

7.1 Layers
----------

The layers are used as listed below. No layer from M1 to M9 is left free
over the block, so the chip routes around it and joins its pins at the
edges, and its supply from above M9.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Use in ``lpm_top``
   * - M1, M2
     - Cell rails, and signals from M2
   * - M2 to M7
     - Signals. Over the tiles only M7 is free to the top.
   * - M4, M5
     - Side pins and north and south pins, SRAM supply pins (M4) and their
       straps (M5)
   * - M5 to M7
     - Spine supply straps, and M7 straps onto the tiles' M6 supply pins
   * - M8, M9
     - Supply mesh, 2 um straps on a 6 um pitch for each net, M9 the pin
       layer

Inside a tile, signals and the supply use M1 to M6, the port pins are on
M5 and the supply pins on M6.

7.2 Keep-outs and blockages
---------------------------

The LEF blocks M1 to M9 over the whole outline, so the chip places no cell
and routes no wire over the block. The block asks for no keep-out outside
its outline. The keep-outs below were used inside it, and the chip need
not repeat them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Keep-out
     - Extent
   * - Rows beside each SRAM
     - 1 um from its sides and 2 um from its ends
   * - Spine supply straps near the tiles
     - M5 to M7 straps keep 6 um clear of each tile's sides, which leaves
       the 12 um channels between tiles free of them, and 2 um clear of its
       port edge
   * - Side pins
     - within the spine's height on the west and east edges, 2 um clear of
       the tile rows

8. Power
========

8.1 Bumps
---------

VDD and VSS enter only from a bump array at 50 um pitch. Bump centres lie
at x = 25 + 50i um (i = 0 to 8) and y = 25 + 50j um (j = 0 to 5) from the
die's lower-left corner, 54 in all. A bump is VDD where i + j is even and
VSS where it is odd, 27 of each, and each lands on a 20 um square of the
block's M9, which puts three straps of its net under it. Drop above the
bumps is outside the budget of section 8.3.

8.2 Power figures
-----------------

The power over each workload at TT is listed below, from the power-virus
ratio run on the final netlists and typical SPEF of both levels
(``make virus-ratio``). The virus takes an input beat every cycle, and
every engine works on rows that partially match the pattern's segment.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Workload
     - Window (ns)
     - Standard cells (mW)
     - SRAMs (mW)
     - Total (mW)
   * - ``+test=workload``
     - 924.46 to 4,864.38
     - 210.4
     - 106.1
     - 316.5
   * - ``+test=virus``
     - 524.62 to 4,604.62
     - 320.8
     - 106.1
     - 426.9

The figures are those of release 1.2 (ratio 1.525; release 1.1 read
210.42 and 324.10 mW of standard cells, 1.540). The SRAM column comes from
the kit's typical-only SRAM views and is an estimate.

The top's whole sign-off run of release 1.2 measured 528.08 mW at TT over
the virus window (530.28 mW in release 1.1), the tiles included, and its
IR analysis draws that power. The specification counts each 256x128 SRAM
at 5 mW, each 256x64 at 3 mW and each 64x64 at 2.5 mW for IR, 96 mW for
all 22. The sign-off command adds these figures to the power that the
SRAMs' typical Liberty views give over the window, so its analysis of
release 1.1 drew 204.0 mW for the 22 SRAMs (7.09 mW for each 256x64,
9.19 to 9.26 mW for each 256x128, 10.56 mW for each 64x64). Every current
into the grid is then at least the specification's, so the drops of
section 8.3 are no lower than the specification's count would give.

8.3 IR drop
-----------

The specification allows 3% static drop on each rail at 1.25 times the
virus power, which is 2.4% at the virus power itself. The drops of the two
levels add, so the budget is split between them as listed below, with
the figures of the final runs.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Level
     - Share
     - Measured at virus power
   * - Tile, every instance
     - 0.6%
     - 0.392% at worst (tile's whole sign-off run of release 1.2;
       release 1.1 0.318% on VDD and 0.320% on VSS)
   * - Top, bumps to the tile pins and top cells
     - 1.8%
     - 1.7839% on VDD at the supply node of ``u_tile_6``, 1.7971% on VSS
       at the spine's east end (405.2, 136.1 um), in the top's whole
       sign-off run of release 1.2; release 1.1 read 1.7921% and 1.722%
       (VSS at the west edge)
   * - Top's drop at each tile plus the tile's own
     - 2.4%
     - 2.166% at worst, ``u_tile_6`` on VDD (``make ir-tiles``, release
       1.2; 2.111% in release 1.1)

``make ir-tiles`` gives, for each tile instance and rail, the top's drop at
the instance, the tile's own worst, their sum against 2.4% and at 1.25
times against 3%, and the place of each worst point. The top's analysis
puts each tile's current at one node in the middle of its supply pins,
where the top's VDD drop reaches its worst, 1.7839% at ``u_tile_6``.
On VSS the worst, 1.7971%, lies at the spine's east end, 0.02 mV inside
the top's share; the west edge, where the input FIFO's entry registers
stand beside their pins half way between two VSS bumps, has its own VSS
strap at the core's edge. A chip whose own grid adds drop above the bumps
must take it from outside this budget; the top leaves it no margin.

9. Test
=======

9.1 Scan
--------

The block has 130 scan chains, each with its own ports, as listed below.
Every ``clk`` flop is on a chain except the reset synchronizers', and no
``tck`` flop is.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Level
     - Ports
     - Flops a chain
     - Chains
   * - Top
     - ``scan_in[41:0]``, ``scan_out[41:0]``
     - 443 or 444
     - 42
   * - Chain c of ``u_tile_t``
     - index 42 + 11t + c
     - 438 or 439
     - 8 x 11

The chains shift at up to 200 MHz on ``clk`` with ``test_mode`` 1 and
``scan_en`` 1, and capture at 680 ps with ``scan_en`` 0. ``scan_en`` also
enables every clock gate. The data inverts at every flop, because each scan
flop passes QN to the next one's input. The longest chain loads in
2.22 us at 200 MHz. ``test_mode`` is 0 in ``func`` and ``mbist``.

9.2 MBIST through the TAP
-------------------------

The TAP controller, the 4-bit instruction register, IDCODE and BYPASS
follow IEEE 1149.1, and registers shift least significant bit first. The
block has no boundary-scan register, and SAMPLE/PRELOAD and EXTEST are not
provided. The instructions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Code
     - Instruction
     - DR bits
     - Action
   * - 0001
     - IDCODE
     - 32
     - Captures 0x1A5C0A01, selected after reset
   * - 1111
     - BYPASS
     - 1
     - Captures 0, as do the unused codes
   * - 0010
     - MBIST_START
     - 1
     - Update-DR with 1 requests a test
   * - 0011
     - MBIST_STATUS
     - 24
     - Bit 0 done, bit 1 any SRAM failed, bits 2 to 23 a fail bit for each
       SRAM (Tewkesbury-LPM Interface Specification, section 5.3)
   * - 0100
     - ERR_STATUS
     - 8
     - The sticky error flags of the row stream

A test runs March C- on all 22 SRAMs at the ``clk`` rate and is started and
read in the steps below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - TAP
     - Block
   * - 1
     - ``tap_trst_n`` low, or five TCK with TMS high
     - Test-Logic-Reset
   * - 2
     - IR scan 0010, DR scan of one bit, 1, through Update-DR
     - The request crosses into ``clk``, and done reads 0 from a few
       ``clk`` cycles later until the test ends
   * - 3
     - IR scan 0011
     -
   * - 4
     - DR scans of 24 bits until bit 0 reads 1
     - The test waits for the open batch to end and the datapath to drain,
       runs 2,587 ``clk`` cycles (1.76 us), and ends with a datapath
       clear and the 64-cycle sweep. A configuration packet whose first
       beat has been taken holds the test as an open batch does.
   * - 5
     - Read bits 1 to 23 of the last scan
     - Held with done, so a scan with done 1 carries the fail bits of the
       test that set it

The test interlocks with traffic. Input is still taken until the open
batch ends, and no new batch starts. Once every earlier row has retired
and its bitmap word has been taken, ``s_axis_row_tready`` goes low for the
test and the sweep that follows, and input then resumes with the pattern
kept. No row is lost. A request while a test is requested or running is
ignored, and ``rst_n`` abandons a test that is requested or running.

10. Known Limitations and Open Items
====================================

Both levels are signed off by the sign-off command in release 1.2
(commit 3baa2e7), and every own check of the project passes in the same
run, flat timing among them. The limitations of the block and its views
are listed below; the pending list is empty.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Sign-off of both levels
     - Release 1.2 (commit 3baa2e7): SIGNOFF PASS for ``lpm_tile`` and for
       ``lpm_top`` and every own check passing, from one ``make signoff``
       in a clean checkout; setup +4.08 ps at SS and hold +2.027 ps at FF
       at the top. Release 1.2 holds the repaired MBIST start, status and
       TAP logic and the repaired load tree. Release 1.1 (commit 5910898),
       signed off the same way with the RTL before those repairs, read
       +5.406 ps and +2.863 ps.
   * - Flat timing across the hierarchy
     - Met in every mode and corner in release 1.2: setup +3.4 ps at SS
       on ``s_axis_row_tdata[485]`` to ``u_input_port.entry[485]``, hold
       +9.1 ps at FF, +8.6 ps of setup across tile edges.
   * - Margins
     - The top's VSS drop stands 0.02 mV and its VDD drop 0.11 mV inside
       the 1.8% share, and flat setup 3.4 ps inside the clock. A rebuild
       from the release commit writes the same layout byte for byte, so
       these figures repeat; any change to the layout needs a whole run.
   * - DRC
     - The sign-off command's deck runs on a sample of the top's windows
       (250 of 1,247), and its markers of the 17 rules that stock blocks
       break too (313,599 in release 1.2's run) are not judged. The rest
       of the die has the router's own check, 0 violations.
   * - Empty pattern
     - A pattern with no segments matches every row but an error row, so
       ``LIKE ''``, which matches only rows of length 0, cannot be
       expressed.
   * - Timing views
     - They leave out path exceptions given with ``-through`` or ``-to``,
       so the paths between ``clk`` and ``tck`` read tighter in the views
       than in the block. The Liberty ``area`` is the cell area, not the
       outline's.
   * - SRAM views
     - The kit's SRAMs are abstract. Their timing views are typical only,
       so they are timed with 10% derating each way at every corner, and
       the GDS holds an empty cell for each. The figures that rest on these
       views are estimates: setup at SS and hold at FF of every path to
       and from an SRAM, MBIST at speed, and the SRAMs' share of the power
       (section 8.2).
   * - Constraints
     - The hand-off SDC belongs to this layout (section 2.2).
