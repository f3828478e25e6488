=========================
Top layout to GDS
=========================

1. Flow
=======

The top was taken from the synthesized netlist through placement, scan
stitching, its own clock trunk and register tree, global and detailed
routing, fill, the final report and the GDS merge at 680 ps, with setup at
SS and hold at FF in every step. The tiles are the routed tile's abstract
(LEF and one timing view per corner), and the GDS merges the tile's own
GDS. Two runs are recorded here: the last one that reached the GDS, on the
crossbar of commit 2316bac, and the first one on the crossbar of commit
12b14cf, which was stopped in detailed routing.

2. Scan chains
==============

The top's own 38 chains are stitched right after the main global
placement by ``flow/scan_stitch.tcl``, from the clk scan flops of the
spine: 16,908 flops in chains of 444 or 445 in the first run, and 18,621
in chains of 490 or 491 in the second. The 60 status synchronizer
flops of the TAP, which the scan swap of the floorplan had turned into
scan flops, are swapped back to plain DFFHQN flops under their own names
first, so every tck flop stays off the chains. No chain ends on a
synchronizer's first stage (``SCAN_NOT_LAST``). The tiles' 88 chains keep
the RTL's wiring from the top's scan ports to the tile pins. The chain
report is written to ``build/top/lpm_top_scan_chains.txt`` (second run):

::

  chain   flops   length um  first  last
  0         491       702.4  u_dispatcher.store\[133\]$_DFFE_PP_  u_dispatcher.entry_span\[16\]$_DFF_P_
  1         490       702.3  u_dispatcher.entry_span\[55\]$_DFF_P_  u_dispatcher.entry_span\[19\]$_DFF_P_

At 18,733 registers the chains are within 2% of the limit of 500. The
count of ``ceil(1.1 x flops / 500)`` that the plan asks for is now 42.

3. Clock trunk
==============

The trunk is built by ``flow/top/clock_trunk.tcl`` ahead of the tree
builder, from cells placed by script at points found from the clk pin,
the tile pins and the rows. All trunk cells are RVT BUFx12f, fixed and
kept from later repair. They are listed below (positions in um).

.. list-table::
   :header-rows: 1

   * - Cell
     - x
     - y
     - Drives
   * - ``clk_trunk_root``
     - 2.1
     - 141.3
     - the run east along the spine centre
   * - ``clk_trunk_repeat_1``
     - 103.3
     - 141.1
     - the split
   * - ``clk_trunk_split``
     - 196.1
     - 140.8
     - both row trees and the register tap, at equal distances
   * - ``clk_trunk_north``, ``clk_trunk_south``
     - 214.8
     - 205.1, 76.8
     - the middle of each tile row, 4 um inside the tile pins
   * - ``clk_trunk_north_west`` and three more
     - 117.0, 312.7
     - 205.1, 76.8
     - two tile clock pins each, at the middle of the tiles' port edges
   * - ``clk_trunk_tap``
     - 196.1
     - 140.8
     - ``clk_registers``, the root of the register tree

The tree builder then builds the register tree on ``clk_registers`` and
the TAP's tree on ``tap_tck`` alone. The 26 SRAM clock pins are taken off
before it runs, and after it each SRAM gets a copy of the leaf buffer that
stands nearest to its clock pins, fed from that leaf's own input. Hanging
the pins on the leaf nets themselves had made those leaves 60 ps late.

The tiles' registers are clocked at the tile pin's arrival plus the
insertion that the tile's slow view gives (``min_clock_tree_path`` and
``max_clock_tree_path`` at the pin's slew). ``flow/top/post_cts.tcl``
reads it and puts delay buffers ahead of the register tap or ahead of both
row trees until the middles of the two ranges lie within half a buffer.
The figures of the second run at SS after the tree, with estimated
wires and late derates, are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Tile insertion from the view
     - 154.5 to 179.1 ps at a slew of 76 ps
   * - Top registers
     - 491.4 to 508.7 ps
   * - Tile registers, before balancing
     - 461.9 to 487.5 ps
   * - Delay buffers added
     - one ahead of each row tree
   * - Tile registers, after balancing
     - 484.1 to 509.7 ps
   * - SRAM clock pins, latest
     - 522 ps

4. Routing
==========

Signals route on M2 to M7, and M8 and M9 carry the supply mesh alone.
About 6,600 nets cross the middle of the die from west to east, through
the spine alone, because the tiles leave only M7 and the row banks only
M5 to M7. Three changes were needed before the detailed router could come
close, and each was taken from a run that failed:

- The layout tool's repair buffered nets over and into the tiles against
  crosstalk (48,886 buffers, +5.1% of area, an overflow of 88,258 tracks).
  That cure is turned off in ``tools/layout_settings.tcl``.
- The platform's 25% reserve on every layer left 5,734 tracks across the
  middle for 6,617 nets (GRT-1285). The reserve is now 5 to 15% a layer
  (``flow/top/global_route.tcl``), and global routing gets 100 rounds.
- Each row bank puts its 128 read data pins in the lowest 37 um of its pin
  edge, so all read data entered the south crossbar band, and the detailed
  router stalled on M6 shorts over the lower halves of the banks. Every
  second bank pair is now flipped north to south (R180 and MX), with its
  pins still facing the pair's channel.

The runs that decided this are compared below (crossbar of commit
2316bac in the first four).

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow (tracks)
     - Detailed router markers
   * - Stock reserve
     - 109,852 after 30 rounds, and the route stopped (GRT-0116)
     - not run
   * - Lowered reserve, crosstalk buffering on
     - 7,062 after 30 rounds, then 88,258 after the repair's buffers
     - not run
   * - Crosstalk buffering off, banks as planned
     - 7,062 after 30 rounds
     - 60,057 in the first pass, 1,391 after 8 passes (47 min, stopped)
   * - Lowered reserve, every second pair flipped
     - 1,447 after 100 rounds, no gcell edge over its tracks
     - 30,721 in the first pass, 107 after 21 passes, where the router
       stopped because the count no longer fell
   * - The same, crossbar of commit 12b14cf
     - 2,981 after 100 rounds, no gcell edge over its tracks
     - 46,824 in the first pass, 194 at best (pass 19), 282 after pass 21,
       when the run was stopped

5. Figures
==========

The figures of each stage are listed below. Setup is at SS and hold at
FF, both with 5% derates and the SDC's uncertainty. Placement is timed
with ideal clocks, the tree and global route stages with estimated wires,
and the final stage with wires extracted in a session of its own (the
flow's own extraction refuses the router's shorts, section 8). The area
is the layout's design area, tiles and SRAMs included (72,425 um2 of it).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Area (um2)
     - Run time
   * - Placement, 2316bac
     - -44.7
     - -6,693
     - not timed
     - 89,121
     - 4.5 min with the floorplan
   * - Clock tree and repair, 2316bac
     - -83.9
     - -48,508
     - +3.6
     - 89,272
     - 1.6 min
   * - Global route and repair, 2316bac
     - -133.5
     - -105,559
     - +1.2
     - 89,505
     - 2.6 min
   * - Detailed route, final, 2316bac
     - -128.7
     - -58,707
     - -2.6
     - 89,505
     - 17 min, 107 markers
   * - Placement, 12b14cf
     - -20.7
     - -65
     - not timed
     - 89,544
     - 4.4 min with the floorplan
   * - Clock tree and repair, 12b14cf
     - -50.8
     - -3,009
     - +5.1
     - 89,710
     - 1.3 min
   * - Global route and repair, 12b14cf
     - -76.0
     - -15,764
     - +8.3
     - 89,886
     - 2.8 min

The worst final paths of the first run end at the row banks' pins: the
writer's data register to ``wd_in`` (-128.7 ps) and a port's request
queue through bank arbitration to ``addr_in`` (-85 to -95 ps), as at
placement. ``rst_n`` to ``m_axis_bm_tvalid`` misses by 50.6 ps: the
asynchronous reset reaches the east edge through logic in one period.

The clock of the routed run reads as follows at SS, with extracted wires
and late derates. Tile registers are the tile pin's arrival plus the
tile's own insertion (154 to 179 ps).

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival at SS (ps)
     - Arrival at FF (ps)
   * - Tile clock pins
     - 299.3 to 314.8 (slew 53 to 63 ps)
     - 152.5 to 162.2
   * - Tile registers
     - about 450 to 490
     - about 235 to 276
   * - Top registers
     - 461.3 to 504.8
     - 224.9 to 250.3
   * - SRAM clock pins, latest
     - 517
     - 304

Insertion to any register is therefore at most 505 ps against the limit
of 650 ps, and the spread over all registers about 55 ps against 120 ps.
With early against late derates the timer's setup skew reads 96.7 ps at
SS and 71.1 ps at FF, uncertainty included.

6. Sign-off
===========

The sign-off command was run on the routed layout of the first run, for
the slack and electrical groups only (22 minutes). Both failed, with the
items below.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - setup, every mode, SS
     - -121.8 ps, 1,839 of 38,980 endpoints, -46.1 ns in all
     - ``u_writer.bufw_data[57]`` to ``wd_in[57]`` of row bank 12
   * - output setup, every mode, SS
     - -50.9 ps, 1 endpoint
     - ``rst_n`` to ``m_axis_bm_tvalid``
   * - hold, FF
     - -5.3 ps, 97 endpoints, -95 ps in all
     - ``s_axis_row_tvalid`` to ``u_input_port.count[1]``
   * - hold, TT
     - -1.1 ps, 1 endpoint
     - the same path
   * - slew, SS
     - 9 pins, worst 357.5 ps against 320 ps
     - ``_114229_/B1``
   * - slew, TT
     - 1 pin, 325.1 ps against 320 ps
     - ``rebuffer14790/A``

The hold and slew misses appear only after detailed routing, which the
flow does not repair. The hold margin of the repairs is raised from 5 to
15 ps and the slew margin of the design repair set to 20% for the run of
section 7.

7. Run of the frozen RTL
========================

The RTL of commit a0f5bd6 (42 top chains) was taken to GDS by the flow of
commit fdb9df0, with the hold margin at 15 ps, the slew margin at 20%, and
the detailed router bounded to 20 rounds. Its figures are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - -73.4 ps, TNS -4,518 ps, 232 endpoints
   * - Global route
     - overflow 1,249 tracks after 100 rounds
   * - Detailed route
     - 11,520 violations in the first round, 64 after the 20th (50 at best)
   * - Final, setup at SS
     - -183.3 ps, TNS -36,814 ps, on global-route estimates
   * - Final, hold at FF
     - +5.3 ps, on global-route estimates
   * - Cells, without fill and taps
     - 109,427, and 8 x 26,425 in the tiles

The worst setup paths at the final report run from the writer's registers
to the row banks' pins (``u_writer.bufw_beat[7]``, -102.7 ps after the tree).

8. Half selects, repair stage and bump feed
===========================================

The crossbar's half selects (commit 57e678e, runs/ record 'Placement',
section 4) took the nets across the middle of the spine from 3,189 to 2,271
and global route overflow from 1,249 to 41 tracks. The detailed router then
ended at 3 violations after 20 rounds (M6 end-of-line keep-outs between two
nets, and one M4 spacing at the pin of an offset bank next to the edge that
the two offset banks shared), against 64 before.

No repair ran after detailed routing, so the routed layout's own figures
were left as they came. A run of the sign-off command's slack and
electrical groups on it read setup -9.4 ps at SS (301 endpoints) and slew
within its limit. Commit 8ed01c2 adds a repair stage on the routed database
(``flow/top/eco.tcl``, the first step of the final stage, ``make
top-eco``). It extracts the wires, repairs slew, setup and hold, legalizes
only new and changed cells, and routes again the nets whose pins changed or
that had violations. The offset banks now stand 40 tracks apart. That run
ended with 0 violations, and the sign-off groups read setup +6.5 ps and hold
+4.1 ps, with one port whose buffer the setup repair had removed.

Commit 50cf674 feeds the grid from the bumps and strengthens it (runs/
record 'Sign-off runs'), keeps the port buffers through the repair, and gives hold the margin on the row stream's
inputs. Its figures are listed below, at SS for setup and FF for hold, on
the flow's own constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - -13.5 ps, 1 endpoint (``u_dispatcher.u_select.disp_valid[4]`` to
       ``dispatch_idle``)
   * - Global route
     - setup -3.2 ps, hold +1.1 ps on estimates; 38 gcell edges over
       their adjusted capacity by one track each, all with free tracks
   * - Detailed route
     - 23,528 violations in the first round, 0 after the last
   * - Repair stage
     - setup -14.4 ps and hold +2.7 ps on extracted wires before it;
       918 hold buffers, 1,368 cells new or changed, 829 nets routed
       again, 0 violations
   * - Final, extracted
     - setup +5.1 ps, hold -0.6 ps, TNS 0
   * - Cells, without fill and taps
     - 106,195, and 8 x 26,425 in the tiles (317,595 in all)

The repair stage and the final report do not read hold alike on the row
stream's inputs. Both sessions load both corners, and the input budgets
count from a mean clock arrival that then mixes them. The sign-off command
times one corner at a time, and its whole run of this commit gives the
figures that count (runs/ record 'Sign-off runs').

9. Static IR drop from the bumps
================================

The whole sign-off run of commit fdb9df0 read 19.7% on VDD and 20.8% on VSS
at the reorder banks. Two causes added up. The sign-off configuration gave
no feed points, so the analysis fed each net at its pins, and the grid's
only M9 pins were the strap ends on the die's north and south edges. Each
reorder bank (fakeregfile_64x64) also draws about 10.5 mW, its Liberty
power and the locked limits' 2.5 mW together, through two 0.12 um M5
straps a net. Every figure below is the sign-off command's, with the bumps
as feed points unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Attempt
     - VDD
     - VSS
     - Timing and routing
   * - Commit fdb9df0, fed at the die edge
     - 19.66%
     - 20.85%
     - as in section 7
   * - 1. Bumps as feed points, the reorder banks' own grid up to M8, the
       tiles' M7 straps beside the middle of their M6 pins (on the routed
       layout of fdb9df0, regridded)
     - 3.79%
     - 5.20%
     - not routed
   * - 2. As 1, with the M8/M9 mesh at 2.0 um on a 6 um pitch (commit
       50cf674, its whole run)
     - 2.10%
     - 2.24%
     - setup +4.1 ps, hold +2.4 ps at sign-off, 0 router violations
   * - 3. As 2, with the reorder banks staggered half a bump pitch from a
       bump of each net, their M6 and M7 straps twice as dense, and the
       spine's M5 straps every 2.7 um a net (full flow in a build folder of its own)
     - passes
     - passes
     - worst 1.52% (10.6 mV); 0 router violations, but global route
       setup -71.0 ps against -3.2 ps, and -13.2 ps setup and -3.6 ps hold
       at the final report after the repair stage (-18.9 ps with a second
       repair round)

The third attempt meets the drop on both rails, and its worst points move
to the tiles and to cell rows that end beside a macro, where a row is fed
only by the M5 straps that cross it. Its cost is in timing: the denser M5
grid doubles the M2 to M5 via stacks in the spine (V2 and V3 from 19,580 to
38,804), and the top's setup after routing then misses by 13 to 19 ps. It
is not taken, and the drop stays open in the pending list with the figure
of commit 50cf674. Denser M5 only at the row ends beside macros, rather than
over the whole spine, is the next step.

10. Grid and clock balance after the power map
==============================================

10.1 Where the drop builds up
-----------------------------

The drop of commit 50cf674 was split by layer with the sign-off command's
layer resistances and the virus power of its whole run of commit 61e7cf5,
in analyses of the routed layout (VDD only, outside the repository) where
every VDD strap of one layer is held at the supply in place of the bumps.
The figures are the worst drop of the top's own cells and macros.

.. list-table::
   :header-rows: 1

   * - Fed at
     - Worst drop
     - Where
   * - the bumps (sign-off)
     - 2.10%
     - reorder bank 0 (399.4, 155.3 um); 99.9% of cells under 1.51%
   * - every M8 strap
     - 1.13%
     - row end beside a row bank (189.6, 114.8 um)
   * - every M7 strap
     - 1.08%
     - row end beside a row bank (189.6, 114.8 um)
   * - every M6 strap
     - 0.97%
     - row end in a channel (146.1, 176.3 um)
   * - every M5 strap
     - 0.89%
     - row end beside the last row bank (390.3, 181.7 um)

About half of the worst drop therefore builds up above M8, in the mesh
between the bumps and the spine's east end, and the rest at the row ends
beside macros, where a rail meets few M5 straps. In the channels between
the row banks' SRAM pairs (10 um wide, 43.44 um apart), the rows run 8 um
between two macros. With M5 at 5.4 um a net, a strap could fall 0.16 um
outside a channel's rows and leave 5.2 um of rail fed from one end.

Doubling the width of every M9 strap (an analysis only, overlapping the
other net) took the drop from 2.10% to 1.81%, and of every M8 and M9
strap to 1.49%. M8 is at its maximum width of 2.0 um already, and M9 at a
width the bumps' landing takes three straps of each net of, so the mesh
was left as it is.

10.2 Grid changes
-----------------

- The spine's M5 pitch is a ninth of the channels' period (4.827 um a
  net), which puts the same straps in every channel, the first 0.3 um
  inside its rows.
- The reorder banks stand between a VDD and a VSS bump: the west column
  centred on bump rows (125 and 175 um), where its two bump columns carry
  opposite nets, the east column midway between two rows (100 and 150 um),
  next to a bump column.
- The reorder banks' own M6 and M7 straps are twice as dense (1.35 um and
  2.7 um).
- The tile's grid (record 'Tile layout', section 5).

10.3 Tiles against the register tree
------------------------------------

The tree step balances the tiles' registers (the clock pin's arrival plus
the insertion of the tile's slow view) against the top's registers on
estimated wires, and put one delay buffer ahead of each row tree (gap
from -23.6 to -1.4 ps). Read on the sign-off command's extracted wires of
the whole run of commit 61e7cf5, one corner a session, the tiles'
registers came out later than the top's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, mean (range)
     - Row stream's entry registers, mean
     - Tiles' registers
   * - SS
     - 440.9 ps (430.7 to 457.5)
     - 444.2 ps
     - 450 to 475 ps (pin 298.0 ps, view 152.4 to 177.0 ps)
   * - FF
     - 257.8 ps (243.4 to 270.3)
     - 260.4 ps
     - 264 to 284 ps (pin 176.8 ps, view 87.1 to 106.8 ps)

Flat, the port budgets count from the mean of every register, two thirds
of them in the tiles, so the row stream's input paths lost about 16 ps
against the sign-off command's view, which times the tiles by their views.
That is the flat timing's -3.6 ps. The repair stage now measures the same
gap on its extracted wires and, past 8 ps, puts the trunk cell that best
closes it ahead of the register tap or of both row trees.

The repair stage's margins are derived in the same session. The port
budgets count from the register nearest the mean clock arrival; with both
corners loaded the session takes one register for both, where sign-off
takes the nearest at each corner, so every port path moves by that
register's offset from the corner's mean. The repair keeps the larger
offset as both its hold and its setup margin, in place of the 12 ps and
-8 ps tuned on one layout. The final timing is also reported one corner a
session (``6_timing_slow.log``, ``6_timing_fast.log``).

11. Repair stage on the final port budgets
==========================================

The layout of commit 2632fbb (the grid of section 10 and the tile of
record 'Tile layout', section 5) reached 0 router violations, but its
final report, one corner a session, read -3.2 ps of setup at SS on the
row stream's and the bitmap stream's inputs (-3.1 ps to
``u_input_port.count[0]``, -1.8 ps to ``u_input_port.entry[694]``), while
the repair stage had ended at -0.7 ps. A two-corner session that read the
constraints after the final SPEF timed the same path at -2.9 ps, so the
corners were not the cause. The repair stage read the constraints before
it read its extracted wires, and the port budgets, which count from the
clock arrivals at the time the constraints are read, then came out about
3 ps easier than in the final report and in sign-off.

The repair stage now reads the constraints again after each extraction.
Each attempt below was run on the routed database of commit 2632fbb with
the stage alone, and is given by its final report at SS and FF, one corner
a session.

.. list-table::
   :header-rows: 1

   * - Repair stage
     - Setup at SS
     - Hold at FF
     - Note
   * - As in commit 2632fbb
     - -3.2 ps
     - +8.7 ps
     - the stage's own report -0.7 ps
   * - The layout tool's trade of area for slack raised (tools/)
     - -3.1 ps
     - +8.7 ps
     - the repair had stopped on that rule with 12,324 um2 free
   * - Every input register within 15 ps of setup clocked later, by leaf
       or alone, where hold keeps the delay
     - -13.4 ps
     - +7.1 ps
     - 1,876 registers; hold padding then slowed 1,456 input paths
   * - The same, where hold keeps twice the delay
     - -3.3 ps
     - +13.1 ps
     - 15 registers, too few to matter
   * - Constraints read again on extracted wires
     - -1.3 ps
     - +11.4 ps
     - the stage's report equals the final one
   * - The same, setup repair aimed 5 ps above the derived margin
     - +2.2 ps
     - +11.4 ps
     - kept (commit 14f42ae)

The input registers are clocked 20 to 25 ps before the register that the
budgets count from, because the tiles' registers pull the mean arrival
late. Clocking them later was tried in the third and fourth rows and set
aside: the input paths' hold at FF is 15 to 30 ps, so a later capture
clock either needs hold padding on the same paths or reaches too few
registers. The kept stage repairs those paths on their data side and
gives the three registers that still miss after repair a clock buffer of
their own (``u_input_port.entry[1251]``, ``entry[672]`` and ``entry[93]``).
The extra 5 ps of setup aim covers the nets that the repairs add or
change, which are timed on estimated wires until they are routed at the
end of the stage.

12. IR drop under the virus at the full input rate
==================================================

The virus at the full input rate (record 'Power-virus ratio and IR at each
tile', section 1.3) moved the top's worst drop from the reorder banks to
the west end, where the input port, the writer and the row banks' write
side now switch every cycle. The sign-off command's power and IR groups
(``--only ir``) on the layout of commit 2632fbb read 1.771% on VDD, at
``_109613_`` (23.0, 180.6 um), a row end west of the upper offset bank,
and 1.925% on VSS, at ``rebuffer36396`` (59.1, 179.3 um), the west end of
a row in the first channel between row banks, beside the clock buffer
``clkbuf_5_6__f_clk_registers``.

The drop at these two points was split by layer as in section 10.1, in
analyses of the same layout and power outside the repository, with every
strap of one layer of the rail held at the supply.

.. list-table::
   :header-rows: 1

   * - Fed at
     - VSS at (59.1, 179.3)
     - VDD at (23.0, 180.6)
   * - the bumps (sign-off)
     - 1.925%
     - 1.771%
   * - every M8 strap
     - 1.240%
     - 0.807%
   * - every M7 strap
     - 1.167%
     - not run
   * - every M6 strap
     - 1.060%
     - not run
   * - every M5 strap
     - 0.855%
     - 0.387%

On VSS, 0.855% builds up below M5, along 2.7 um of M1 and M2 rail between
the channel row's west end and the first VSS strap, with the clock buffer
at that end. The spine's M5 pattern puts VDD first in each channel, so VSS
reaches the channel's rows 2.7 um from their west end and VDD 2.8 um from
their east end. One more M5 strap of each net in every channel, 0.6 um
from the first and the last strap, brings both nets within 0.9 um of every
channel row's end. It adds two M5 tracks of about 78 in each channel. On
VDD, the drop at the west end builds up mostly above M8 (0.96% of 1.771%),
in the mesh between bumps that lie 45 to 52 um away, which is already at
the kit's widest strap and tightest spacing (section 10.1).

The sign-off command's power and IR groups on the layout with the channel
straps (full flow in a build folder of its own) read the following.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
   * - Commit 2632fbb
     - 1.771% at (23.0, 180.6 um)
     - 1.925% at (59.1, 179.3 um)
   * - With the channel straps
     - 1.702% at ``clkbuf_leaf_58_clk_registers`` (18.1, 174.7 um)
     - 1.522% at reorder bank 1 (417.8, 149.9 um)

Both rails then meet the top's 1.8%, VDD by 5.4% of the budget rather
than the 10% aimed at.

13. Tile paths against sign-off's clock trunk
=============================================

The layout with the channel straps reached 0 router violations with
+0.8 ps of setup at SS and +6.7 ps of hold at FF in its final report, one
corner a session. The sign-off command's slack group read -0.87 ps of
setup at SS on two endpoints, from ``u_tile_0``'s ``rdreq_word`` outputs
through five repeaters to ``u_crossbar.g_port[0].u_port.spine[6]``, where
the flow reads +17.1 ps. Both read the same extracted net of the row
tree's first branch (``clk_trunk_north_out``, 196 um on one driver,
2,672 ohm, 49.6 fF, three quarters of it coupling, within 2% between the
two extractions), but sign-off's delay calculation puts the tile's clock
pin 9.1 ps later and the register tree's leaf 4.5 ps earlier:

.. list-table::
   :header-rows: 1

   * - Point of the path
     - Flow
     - Sign-off
   * - ``clk_trunk_north_west`` output, from ``clk_trunk_north`` output
     - 79.4 ps
     - 93.0 ps
   * - ``u_tile_0/clk``
     - 306.5 ps
     - 315.6 ps
   * - Capture clock at ``spine[6]``
     - 406.7 ps after the edge
     - 402.2 ps after the edge
   * - Setup slack
     - +17.1 ps
     - -0.87 ps

Three attempts were made on the same placement, each through the repair
stage and the final report. None of the three is kept.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Final report, setup at SS
     - Sign-off slack group
   * - Repair stage aimed 20 ps above the derived margin
     - +3.1 ps
     - -1.04 ps, one endpoint: the repair stopped short of its aim and left
       the path as it was
   * - A repeater every 60 um on the row trees' branches
     - -3.1 ps
     - not run: with the deeper tree the row stream's input paths missed
       by 3.1 ps and the crossbar's half-data paths by 2.9 ps
   * - Trunk nets at twice the width and spacing (M4 to M7)
     - -20.1 ps
     - not run: the tiles came 16.4 ps after the top's registers, and the
       repair stage's balance delay ahead of the register tap overshot

A fourth attempt, kept, leaves the trunk and the data paths as they are
and gives the capturing registers the skew that sign-off's reading takes
from them. The repair stage (``flow/top/eco.tcl``) already clocks a port
register that still misses through a buffer of its own
(``TOP_ECO_SKEW_CELL``, 15 ps at SS), where every path that the register
launches keeps twice that delay and its hold keeps the delay. The same
step now takes every register of the top behind a tile output whose
setup, read in the stage, stays under the setup aim plus
``TOP_ECO_TILE_MARGIN`` (18 ps: the 18.0 ps between the two readings of
the worst such path above, 13.6 ps of it on the row branch). On the
layout of commit 852d414 (the same placement and route) it took 15
registers: eight of the reorder banks' result pads (from ``u_tile_4``
and ``u_tile_0``), six of ``u_crossbar.g_port[0]``'s spine (from
``u_tile_0``) and one of the dispatcher's load registers (from
``u_tile_7``), each with at least 91 ps of launch slack and 21 ps of
hold before the buffer. The stage rerouted 660 nets to 0 violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
   * - Final report of the flow, one corner a session
     - +0.1 ps (was +0.8 ps)
     - +6.3 ps (was +6.7 ps)
   * - Sign-off command, slack group alone (``--only slack``)
     - +5.66 ps (was -0.87 ps)
     - +3.26 ps (was +2.93 ps)

The slack group passed every item and failed only on the pending row
``lpm_top:slack``, which had nothing left to hold: the row is removed.
The whole run of the commit that carries the step, commit 98f174b, is in
record 'Sign-off runs', section 4 (SIGNOFF PASS at both levels).

14. Tiles against the register tree by their means
==================================================

Release 1.0 (commit 98f174b) meets sign-off but its flat timing misses
setup by -12.6 ps at SS on 563 row-stream input paths (record 'Flat
timing and layout checks', section 3.1). The port budgets count from the
mean clock arrival of the flops. Sign-off, which times the tiles by their
views, takes the top's flops alone; flat timing takes all 56,881, 38,240
of them in the tiles. The release's clock check puts the top's flops at
434.4 to 479.3 ps and the tiles' at 451.6 to 469.2 ps, with a flat mean
of 455.1 ps, while the budgets' register in sign-off sits at 443.4 ps:
the tiles' mean is about 17.4 ps after the top's
((18,641 x 443.4 + 38,240 x T) / 56,881 = 455.1 gives T = 460.8 ps). The
repair stage balanced the middles of the two ranges (-1.0 ps), which
leaves the means apart.

The stage now has a setting ``TOP_ECO_BALANCE``: ``middle`` (the default,
as in release 1.0) or ``mean``, which compares the mean arrival of the
top's registers with the tiles' registers at the middle of their view's
insertion after the mean arrival at their clock pins
(``flow/top/clock_balance.tcl``). In its two-corner session the stage
reads that gap as 4.1 ps on the release's layout, where the flat clock
check reads 17.4 ps, because it takes the top's registers at their late
arrival and the tiles at the middle of their view. ``TOP_ECO_BALANCE_OFFSET``
adds the difference, 13.3 ps, measured on this one layout.

Run on the routed database of commit 98f174b with ``make top-final
top-netlist TOP_ECO_BALANCE=mean TOP_ECO_BALANCE_OFFSET=13.3``, the stage
put a BUFx12f ahead of the register tap: of the delay cells that it
tries, this fastest one adds about 25.5 ps there (BUFx2 about 40 ps), more
than the gap, and leaves -8.1 ps by the stage's reading, and one register behind a tile output still took its own clock
buffer (15 in the release). The router ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0 (middle)
     - Means balanced
   * - Final report of the flow, setup at SS / hold at FF
     - +0.1 ps / +6.3 ps
     - +2.6 ps / +4.8 ps
   * - Sign-off command, slack group alone, setup / hold
     - +5.66 ps / +3.26 ps (whole run)
     - +3.40 ps / +4.94 ps (84 of 84 items)
   * - Flat timing, setup at SS in ``func``, ``capture``, ``mbist``
     - -12.6 ps, 563 endpoints
     - +3.8 ps, ``s_axis_row_tdata[160]`` to ``u_input_port.entry[160]``
   * - Flat timing, ``shift`` at SS; hold at FF in every mode
     - +36.2 ps; +8.4 ps
     - +36.3 ps; +8.6 ps
   * - Flat, worst setup across a tile edge
     - +24.7 ps
     - +27.1 ps, ``u_crossbar.rddata_engine[3]`` into ``u_tile_0``
   * - Clock check: latest flop, skew, mean
     - 479.3 ps, 44.9 ps, 455.1 ps
     - 503.8 ps, 52.2 ps, 462.2 ps (limits 650 ps and 120 ps)

Every mode and corner of the flat timing meets, and the sign-off
command's slack group passes. This is the fourth attempt at the pending
row ``flat_timing``, and the first to meet it. It has not been through a
whole sign-off run or the other own checks (power, IR, netlist
simulation, virus ratio), so the flow's default stays ``middle``, the
release's, and the row stays open until a whole ``make signoff`` of a
commit with ``TOP_ECO_BALANCE = mean`` passes. The offset is measured on
one layout; a stage that reads the tiles' and the top's means on the
same terms would not need it.

With the defaults, the same stage on the same routed database wrote a
final DEF byte for byte equal to that of release 1.0's clean checkout,
with the same final report (+0.1 ps setup at SS, +6.3 ps hold at FF).

15. Row stream inputs at their pins, and the means measured
===========================================================

15.1 The failing paths
----------------------

Release 1.0 missed flat timing by -12.6 ps at SS on 563 paths from the row
stream pins to ``u_input_port.entry``. The worst of them on the release's
layout is listed below cell by cell at SS, from the flow's final database
and slow SPEF (the datapath of commit 98f174b; the clock arrivals are those
of the means-balanced stage of section 14 on the same routed database).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell, place (um)
     - Load (fF)
     - Slew (ps)
     - Delay (ps)
   * - Pin ``s_axis_row_tdata[442]``
     - west edge, (0.0, 170.2)
     - 0.8
     - 12.4
     - 3.2
   * - Port buffer ``input419``
     - BUFx3, (1.5, 170.1)
     - 3.0
     - 17.2
     - 23.1
   * - ``rebuffer1076``, 16 um of wire before it
     - BUFx2, (17.9, 170.6)
     - 10.6
     - 86.3
     - 60.5
   * - ``rebuffer1077``, 48 um of wire before it, fan-out 3
     - BUFx3, (65.6, 170.4)
     - 13.3
     - 62.6
     - 52.4
   * - Enable multiplexer ``_135882_`` (B2), 70 um of wire before it
     - AO32x1, (107.6, 198.7)
     - 0.8
     - 20.6
     - 35.8
   * - ``u_input_port.entry[1021]`` D, scan multiplexer inside the flop
     - SDFHx1, (108.3, 198.7)
     -
     -
     - setup 30.3

The path holds no hold buffer. From the pin to D it takes 187 ps of the
290 ps that the 370 ps budget and the 20.4 ps uncertainty leave, 113 ps of
it in two weak buffers that drive 134 um of wire, because the entry
register stands 137 um from its pin. The placer pulled a third of the 1,737 entry
registers east towards the row banks, which their outputs feed with 53 ps
or more to spare: 1,151 stood within 20 um of the west edge, 37 between
20 and 40 um, 6 between 40 and 60 um and 543 between 60 and 120 um. Each pin loads three
registers through their enable multiplexers, and the pins themselves had
gathered at 0.1 um pitch in the north third of the spine's height.

Placing the entries at their pins moved the limit to hold. The port
budgets count from the clock arrival of a register that shares no clock
path with the entry register, so the 5% on-chip variation counts in full
on both: at SS the reference's late arrival and the entry's early one,
about 500 ps each, put the capture about 50 ps early, and at FF the same
two put it about 28 ps late, against a minimum input delay of 0. The tree
step, repairing hold with its 15 ps margin on estimated wires, padded the
now short paths with 2,813 buffers, and on extracted wires 247 input paths
kept 18 to 30 ps of hold at FF while they missed setup at SS by up to
20.8 ps, since each buffer costs two to three times its FF delay at SS.
The FIFO's count, full and ready registers stood 60 um east of
``s_axis_row_tvalid`` behind four gate levels (-20.8 ps).

15.2 Changes
------------

- Pins (``flow/top/pins.tcl``): the row stream in byte lanes, eight data
  bits and the lane's keep bit, evenly over the spine's height on each side
  of the clock and reset pins, with the control pins next to them.
- Placement (``flow/top/entry_place.tcl``, after global placement): each
  entry register, its enable multiplexer and the inverter of its own
  output at the height of its pin, one column for each FIFO slot, and the
  buffers that timing-driven placement kept on the pin's net at the pin;
  count, full and ready with the 13 gates between ``s_axis_row_tvalid`` and
  them beside that pin. Detailed placement legalizes them there. A first
  try without the pins spread left the entries and their hold buffers in
  the north third and the router stuck at about 280 violations.
- Repair stage (``flow/top/eco.tcl``): hold buffers on input paths within
  ``TOP_ECO_PORT_WINDOW`` (10 ps) of the setup aim come off where every
  path through them keeps the hold margin and ``TOP_ECO_HOLD_TRIM_GUARD``
  (4 ps) at FF, three passes at most. After routing, the stage reads the
  result on extracted wires and repairs again while setup keeps less than
  the aim (first round) or half of it (later ones), four rounds at most,
  with the aim raised by what routing lost below zero. Registers that miss
  on routed wires, and those behind ports under the aim, take a clock
  buffer of their own where their launches keep twice its delay and their
  hold keeps it.
- Means (``flow/top/clock_balance.tcl``, ``flow/tile/abstract.tcl``): the
  stage reads both means at SS midway between early and late, as the flat
  clock check does, with the tile's mean placed between its view's
  earliest and latest register by an offset that the tile's abstract step
  measures on the tile (-0.44 ps), and moves the earlier side by a delay
  buffer ahead of the trunk, a resized trunk buffer or both. The constant
  offset of section 14 is gone: the stage read the late arrivals, which
  carry the derate on the whole insertion. The means are the flow's
  default.

15.3 Hold at sign-off
---------------------

The sign-off command's slack group, run alone on the layout of commit
f2eb56f, failed hold by -0.4 ps at FF on ``s_axis_row_tdata[88]`` to
``u_input_port.entry[1246]`` in every mode, where the flow's final report
read +0.2 ps. That register had taken its own clock buffer in the stage's
first round on routed wires with 24.5 ps of hold, and the routed result
left it 0.4 ps. The hold repair could not pad the path, which setup also
binds. Commit 730e3e1 gives the stage a hold margin of 3 ps (the command
had read the top's hold 3.0 ps below the flow's report on release 1.0),
and in each round takes a register's own clock buffer out again where its
routed hold keeps less than that. One was taken out.

15.4 Result
-----------

The development build of commit 730e3e1, from floorplan on, is compared
below with release 1.0. A clean checkout of the same commit wrote the same
final DEF byte for byte. The tile is unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Commit 730e3e1
   * - Worst entry register from its pin
     - 137 um
     - 16 um (1.2 to 15.9 um from the edge, median 7.6 um)
   * - ``s_axis_row_tdata[442]`` to ``entry[1021]`` at SS
     - 187 ps from pin to D, no hold buffer, setup -12.6 ps flat
     - within 16 um, three hold cells, setup +6.6 ps and hold +21.9 ps
       at FF (flow)
   * - Means of the tiles' and the top's flops, stage's reading
     - 4.1 ps by late arrivals (17.4 ps in the clock check)
     - +23.8 ps before, BUFx12f ahead of the register tap, -0.1 ps
       expected
   * - Same, flat clock check
     - tiles +17.4 ps
     - tiles +0.9 ps
   * - Stage's rounds on routed wires, setup
     - one pass, +0.1 ps
     - -9.7, -14.0, -2.7 ps, then +4.4 ps (hold +4.3 ps) after the third
       further round
   * - Flow's final report, setup at SS / hold at FF
     - +0.1 ps / +6.3 ps
     - +3.9 ps / +4.7 ps
   * - Sign-off slack group alone, setup / hold
     - +5.66 ps / +3.26 ps (whole run)
     - +5.79 ps / +2.52 ps
   * - Flat timing, setup at SS in ``func``
     - -12.6 ps, 563 endpoints
     - +3.2 ps, ``s_axis_row_tdata[111]`` to ``entry[690]``
   * - Flat, worst path across a tile edge
     - +24.7 ps
     - +27.8 ps, ``u_tile_0/u_refill_arbiter.rdreq_engine[2]`` to the
       crossbar
   * - Clock check: latest flop, skew, mean
     - 479.3 ps, 44.9 ps, 455.1 ps
     - 549.8 ps, 54.4 ps, 506.4 ps
   * - Hold padding taken off input paths
     - none
     - 452 buffers
   * - Registers on a clock buffer of their own
     - 15 (tiles' outputs)
     - 60 (54 behind ports, 3 behind tiles' outputs, 4 in later rounds,
       one taken out again)

The register tree now comes out about 44 ps later than in release 1.0
after the tree step (531.6 to 545.8 ps against 487.6 to 502.3 ps), with a
level more on the branch to the west end, and the stage's first measured
gap is the tiles 23.8 ps late. The insertion delay grew from 479.3 to
549.8 ps, within the 650 ps limit. The whole clean-checkout run of the
candidate is in runs/ record 'Sign-off runs', section 5, and its routed
top, as the flow's picture step (``flow/picture.tcl``) drew it in that
run's checkout, is ``runs/lpm_top_routed_730e3e1.png``. The entry columns
are too narrow to stand out at that scale; ``runs/lpm_top_routed.png``
stays the picture of release 1.0.

15.5 Port registers on the tree's clock
---------------------------------------

The whole run of commit 730e3e1 failed the sign-off command's port
register skew (44.1 ps against 34 ps at SS) on 28 entry registers that the
repair stage had given a clock buffer of their own, and its VSS drop
(1.8386%, at ``clk_port_skew69025`` on the west edge). Commit 909429e
gives no such buffer to a register whose D input has a path from a data
input port (any input but ``scan_*``, ``test_mode``, ``tap_*`` and
``rst_n``); registers behind the tiles' outputs keep theirs. Commit
d3e6a1f before it mends the stage where an own buffer went in on a leaf
net that an earlier one had been taken off (a trial layout had stopped
there) and rebuilds the layout of commit 730e3e1 byte for byte.

.. list-table::
   :header-rows: 1

   * - Item
     - Commit 730e3e1 (clean checkout)
     - Commit 909429e (development build)
   * - Flow's final report, setup at SS / hold at FF
     - +3.9 ps / +4.7 ps
     - +2.2 ps / +4.1 ps
   * - Flat timing, setup at SS in ``func``
     - +3.2 ps
     - +1.2 ps, ``s_axis_row_tdata[390]`` to ``entry[969]``; the next
       +3.1 ps
   * - Port register skew at SS (sign-off command, clocks group)
     - 44.1 ps, 28 of 1,971 over 34 ps
     - 9.0 ps, none over
   * - Static IR drop (sign-off command, whole run)
     - VDD 1.792%, VSS 1.8386%
     - VDD 1.7921% at ``u_tile_6`` (263.8, 38.5 um), VSS 1.722% at
       ``hold52290`` (1.3, 128.0 um), in the clean checkout of commit
       5910898

The entry registers now meet setup without their own clock buffers, at
the cost of 2 ps of flat margin. The VSS drop is still highest at the
west edge, 0.55 mV inside the limit. The sign-off command's ir group run
alone on the development build read 1.6447% on VDD and 1.7029% on VSS,
because that build folder held no run of the tile and the command then
counts each tile instance at 0 mW; only the whole run's figures hold. In
that group run the VSS drop reached 10.5 to 11.9 mV over x 0 to 10 um and
y 100 to 135 um. Cells in x 0 to 25 um and y 95 to 145 um draw 6.8 mW at
the virus (2.8 mW in release 1.0), beside the two offset SRAMs' 14.2 mW.
On the layout of commit 730e3e1, a what-if of the VSS drop with M8, M9
and the vias above M7 made ideal read 5.8 mV at the worst point against
12.9 mV, so about 7 mV of it is the mesh between the bumps of the rail (the checkerboard puts a VDD bump at (25, 125) um and the
nearest VSS bumps 50 um away), and the rest is local, from the cells at
the edge to the first VSS strap on M7 at x 8.1 um. The mesh is at the
kit's widest straps and least spacing (2 um at 1 um), so more margin would
need further M7 straps at the west end or fewer cells there; neither was
tried. The layout of commit 909429e is the one of release 1.1 (record
'Sign-off runs', section 6).

16. Not checked or failed
=========================

The runs before commit 8ed01c2 never reached 0 router violations (107
markers in the first, 64 in the run of commit fdb9df0), and their final
reports timed the top on global-route estimates, because the flow's
extraction refuses a layout with shorts. From commit 8ed01c2 on, the
router ends clean and the final report reads extracted wires.

The repair stage's hold margin is derived from the budget register's
offset from each corner's mean (0.1 ps on the layout of section 11). Its
setup aim of 5 ps is no longer trusted alone: from commit f2eb56f the
stage reads its routed result and repairs again (section 15). Flat timing
reads the row stream's input paths about 3 ps tighter than the flow's
final report of the same layout, of which the means explain 0.6 ps; the
rest was not traced. Some input paths still keep 20 ps and more of hold
at FF with their padding, where a sibling entry on the same pin sets the
hold that a shared buffer must keep.

The layout of commit 730e3e1 failed IR drop on VSS (1.8386%) and the
port register skew (44.1 ps) in its whole sign-off run (record 'Sign-off
runs', section 5). The layout of commit 909429e passes both in the
whole run of release 1.1 (section 15.5), with 0.55 mV of VSS drop to spare
at the west edge and 0.06 mV of VDD drop at ``u_tile_6``; neither margin
was widened. The what-if of the mesh's share in section 15.5 ran OpenROAD's drop
analysis on the final database of commit 730e3e1 with that sign-off
run's instance powers and bump points and lowered layer resistances; it
is a probe, not a check, and no other variant of the grid was analysed.

17. Layout of the Repaired RTL
==============================

The RTL of commits 6ec9bb0 (MBIST start and status) and ddeeeed (the
tile's load tree) was laid out at both levels. The top's netlist gains 23
tck flops; synthesis gave 81,058 cells (80,848 before). The repaired tile
has about 660 cells more, and its tree builder gave a shorter clock
insertion: the mean register arrival from the tile's clk pin fell from
165.3 ps to 153.2 ps at SS.

.. list-table::
   :header-rows: 1

   * - Layout
     - Global route overflow (tracks)
     - Router violations
     - Repair stage, routed setup / hold
     - Final report, setup at SS
   * - Derived tile outline (86.454 x 72.360 um), density 60%
     - 147, at the pin edges of row banks 6 and 7
     - 69 (42 shorts on M6); extraction refused the layout
     - not reached
     - not reached
   * - Derived tile outline, density 55% (commit ddeeeed)
     - 11
     - 0
     - +2.2 ps / +4.3 ps
     - +1.5 ps; flat timing -1.7 ps
   * - The same, with faster hold padding on input paths (trial)
     - 11
     - 0
     - +2.7 ps / +4.2 ps
     - +1.9 ps; flat timing -1.0 ps
   * - Frozen tile outline, density 55%, faster hold padding
     - 283, in the bank channels at x 185 and 240 um
     - 0
     - -47.5 ps / +1.0 ps
     - -48.3 ps
   * - Frozen tile outline, density 60% (commit ac3abc2)
     - 162
     - 0
     - -18.2 ps / +0.5 ps
     - -18.8 ps (per-corner session), hold +0.5 ps at FF

With the derived outline the tile failed the specification's die area of
at most 6,171 um2 (6,255.8 um2) in a whole run of its sign-off, which
otherwise passed every check but the record of its synthesized cell
count; commit bbe202e keeps the frozen outline. In that whole run and the
top's ir group beside it, the top's drop read 1.75% on VDD and 1.67% on
VSS, and its power 529.61 mW.

Two further router calls on the 69 violations of the first layout, and a
rip-up and reroute of its 88 nets with violations, each ended with 37 to
75. At a density of 55% the channel cells spread out and the route
closed, but the same density with the frozen tile put 283 tracks of
overflow into other channels; the overflow does not follow the density
one way (329 tracks at 50% with the derived outline).

On the frozen-outline layouts the tree step's trunk delays leave the
tiles' registers 20.4 ps after the top's on routed wires, and the repair
stage balances them with a buffer ahead of the register tap that moves
every top register by 24.3 ps. The setup repair that follows changes
1,845 cells, routed setup falls to -67.4 ps, and the later rounds bring
it back to -18.2 ps only, on 34 endpoints that still miss. With the
derived outline the same stage needed only a smaller trunk buffer (13.7
ps) and closed.

Flat timing on the layout of commit ddeeeed failed by 1.7 ps at SS on
seven row stream input paths, all into LVT entry registers. Its budget
reference is a tile register (``u_tile_2``, late arrival 562.8 ps), whose
late arrival is 3.1 ps after that of the register the flow's report takes
(559.7 ps); the repair stage, with its own reference, read these paths at
+2.2 ps and could not raise them, because the hold padding on the pin net
serves a sibling entry that needs it. Replacing each padding buffer on a
near-critical input path by the faster delay cell that keeps hold (158
buffers) raised flat timing to -1.0 ps on other paths; a setup aim of 8
ps instead of 5 ps made it -3.6 ps. Neither is in the flow.

Not done: no whole sign-off of the top on any layout of the repaired RTL,
and no flat timing, clock check or power-virus ratio on the frozen-outline
layouts. A finer balance of the tiles' and the top's clock arrival (the
tree step's trunk delays come in steps of about 22 ps) is the next step.
