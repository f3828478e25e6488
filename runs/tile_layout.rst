=========================
Tile layout to GDS
=========================

1. Flow
=======

The tile (8 engines) was taken from the synthesized netlist through
placement, scan stitching, clock tree, global and detailed routing, fill
and GDS merge at 680 ps, with setup at SS and hold at FF in every step.
The hand-off views (LEF, Liberty at slow, typical and fast, netlist) were
written from the routed database, and the routed netlist was proved
equivalent to the RTL with ``scan_en`` held low.

The 4,780 scan flops are stitched right after the main global placement,
into 11 chains of 434 or 435 flops. Each chain takes a stripe of the core
from west to east and runs up and back down it in rows, so both of its
ends are on the south edge by the scan ports. SDFH has only QN, so the
data inverts at every flop. The chain report is written to
``build/tile/lpm_tile_scan_chains.txt``:

::

  chain   flops   length um  first  last
  0         435       775.4  cfg_data_q\[4\]$_DFF_P_  cfg_data_q\[60\]$_DFF_P_
  3         435       858.3  disp_length_q\[5\]$_DFF_P_  disp_page_q\[3\]$_DFF_P_
  10        434       605.5  rddata_data_q\[120\]$_DFF_P_  g_engine\[6\].u_engine.word_data\[17\]$_DFFE_PP_

Traced on the routed netlist, every chain runs from ``scan_in[k]`` to
``scan_out[k]`` through its 434 or 435 flops. Repair added only buffers
and pairs of inverters, so chains 0 to 5 (435 flops) deliver their
input inverted, and chains 6 to 10 (434 flops) deliver it as shifted in. The shift simulation of the routed netlist passed on every
chain:

::

  scan_shift: tile, 11 chains, 563 cycles, 2 s of simulation
  scan_shift: every chain passed

After repair, ``scan_en`` reaches its 4,788 pins (the flops and the eight
clock gates) through 235 buffers and inverters, with at most 44 loads on
a net.

2. Clock tree
=============

The first tree was built from RVT BUFx12f with the clock wires estimated
on M5 and skew bounded to 30 ps. Its insertion was 249 to 257 ps, which
with the top's planned 400 ps trunk exceeds the 650 ps limit. Hold
repair at 15 ps of margin then added 1,629 buffers, most of them on the
short chain hops (867 drive an SI pin directly), and took the core to
71.2%.

The tree was rebuilt from LVT BUFx12f, and the hold margin set to 10 ps,
which still covers the 4 to 6 ps that flat timing loses at the top. The
routed tree, timed at SS with its extracted wires and 5% derates, reads:

::

  Clock clk
  rise -> rise
      min     max
   160.10         network latency g_engine[1].u_engine.row_tag[0][0]$_DFFE_PP_/CLK
           205.17 network latency g_engine[6].u_engine.match_vector[51]$_DFF_P_/CLK
   160.10  205.17 latency
            45.07 skew

The two trees are compared in the table below, by the tree builder's
figures before routing (no derates), with the utilization that the
detailed placer reports (taps included).

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Hold buffers
     - Utilization
   * - RVT BUFx12f, hold margin 15 ps
     - 249 to 257
     - 8.0
     - 1,629
     - 71.2%
   * - LVT BUFx12f, hold margin 10 ps
     - 194 to 201
     - 7.1
     - 885
     - 69.7%

3. Figures
==========

The figures of each stage of the final run are listed below. Setup is at
SS and hold at FF, both with 5% derates. Placement is timed with ideal
clocks, so its hold is left out. The clock tree and global route figures
use estimated wires, and the final ones use the extracted SPEF of each
corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - Placement
     - +29.5
     - 0
     - not timed
     - not run
     - not run
     - 24,960
     - 67.7%
   * - Clock tree and repair
     - +18.6
     - 0
     - +8.9
     - not run
     - not run
     - 25,872
     - 69.3%
   * - Global route and repair
     - +17.2
     - 0
     - +10.4
     - 0
     - not run
     - 26,122
     - 69.8%
   * - Detailed route, final
     - +21.4
     - 0
     - +9.6
     - 0
     - 0
     - 26,122
     - 69.8%

These figures come from the run with a core sized for 5% of layout growth.
It ended at 69.8% (70.3% by the sign-off command), so the core now allows
9%, and the run of commit fd4389b ends at 68.2% with 26,425 cells, a final
setup slack of +8.8 ps and a hold slack of +10.0 ps in the flow's own report.

Cells and utilization leave out taps and fill. The final clock arrives at
the registers between 160 and 205 ps at SS and between 89 and 118 ps at
FF, derates included. Global routing had 2 overflowed tracks before its
last pass and none after it, and the detailed router reached 0
violations in its fifth pass. From the netlist to the GDS the flow took
about 3.5 minutes on 8 threads.

4. Sign-off
===========

The sign-off command was first run on the final layout of the 5% core for
the groups below, each on its own. Every check in them passed. The whole
run on the 9% core is in the record 'Sign-off runs', with its verdict of
SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Groups
     - Figures
   * - slack, electrical
     - setup slack +26.5 ps, hold slack +9.3 ps
   * - clocks
     - mean arrival 180 ps at SS, skew 11.8 ps, port skew 6.7 ps, clock slew 26.5 ps
   * - layout
     - utilization 70.3%, 0 router violations, 12.1 mW under the power
       virus, IR drop 0.563% against the tile's 0.6%

The IR drop is read with ideal supplies at the tile's M6 pins, and leaves
little room under the tile's share.

5. Power grid after the power map
=================================

The tile's whole sign-off run of commit 612753f read 0.57% on VDD and
0.58% on VSS against 0.6%, with the power virus of that commit and ideal
supplies on the tile's M6 pins. The worst points are clock leaf buffers
(``clkbuf_leaf_14_clk`` at 42.8, 29.7 um on VSS), whose current runs along
the M1 and M2 rails to the nearest M5 strap, through the via stack and
along M5 to an M6 strap. Half of the cells read under 0.08%. Two grids were
taken through the flow in build folders of their own and read by the sign-off command's
ir group alone, with the same virus:

.. list-table::
   :header-rows: 1

   * - Grid (pitch of each net's straps)
     - VDD
     - VSS
     - Routing
   * - M5 5.4 um, M6 10.8 um (commit 612753f, whole run)
     - 0.57%
     - 0.58%
     - 0 violations, setup +11.1 ps at sign-off
   * - M5 5.4 um, M6 5.4 um
     - 0.46%
     - 0.54%
     - 0 violations, setup +6.7 ps at the flow's final report
   * - M5 2.7 um, M6 5.4 um (taken)
     - 0.24%
     - 0.25%
     - 0 violations, setup +7.7 ps at the flow's final report; global
       route uses 38.8% of M5 and 37.2% of M6, no overflow

Halving the M6 pitch alone did little, because the drop sits at the clock
buffers' rails and vias rather than along M5. Halving the M5 pitch as well
halves the rail run and doubles the via stacks near each buffer. The
taken grid leaves room for the stronger virus: at 1.3 times the power it
would read about 0.33%.

6. Not checked
==============

The stage databases were timed in the flow's own sessions, and only the
final one by sign-off. DRC and LVS of the GDS, equivalence by the sign-off
command and the other groups were not run.

7. Repaired load tree
=====================

The load tree of commit ddeeeed keeps each group's best and second engine
from pairwise compares. Synthesis gave 23,886 cells and 4,824 registers,
against 23,226 and 4,780, with the clock of 680 ps met by 3 ps in its
estimate. The floorplan step had sized the core from the cell area, so
the die grew to 86.454 x 72.360 um (6,255.8 um2), over the
specification's 6,171 um2; from commit bbe202e the core keeps the frozen
258 rows of 1,551 sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Derived outline
     - Frozen outline
   * - Core (um)
     - 84.294 x 70.200
     - 83.754 x 69.660
   * - Placed utilization by the 9% estimate
     - 68.0%
     - 69.0%
   * - Final report, setup / hold
     - +8.2 ps / +8.6 ps
     - +9.0 ps / +4.0 ps
   * - Router violations
     - 0
     - 0
   * - Mean register clock arrival from the clk pin at SS
     - 151.6 ps
     - 153.2 ps (165.3 ps before the repair)
   * - Longest scan chain
     - 439 flops (11 chains)
     - 439 flops (11 chains)

The whole sign-off run of the derived-outline tile, with the testbench of
release 1.1, passed slack (setup +14.6 ps, hold +6.6 ps), IR drop, power
(26.39 mW), bench, gatesim, coverage and mutants, and failed the goal on die area and the record of
the synthesized cell count, which a run with ``--record`` renews. The
frozen-outline tile has had no whole run.
