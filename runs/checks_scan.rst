=====================
Scan and reset checks
=====================

1. Checks
=========

Four checks read the hand-off netlists of both levels. They are make
targets of ``scripts/checks_scan.mk``, and each fails where an input is
missing, a report line cannot be read or the simulation runs over its time
limit. The checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Reads
     - Fails on
   * - ``chains-check``
     - Tile and top netlists, both chain reports, ``lpm_pkg`` and the RTL
       (for the synchronizer instances)
     - Chain count other than ``TILE_SCAN_CHAINS`` or ``TOP_SCAN_CHAINS``, a
       chain that does not lead from ``scan_in[k]`` to ``scan_out[k]``, more
       than 500 flops, lengths that differ by more than one within a level,
       a clk scan flop on no chain or on two, a ``tap_tck`` flop on a chain,
       a chain ending on a synchronizer's first stage, an SE pin or clock
       gate test enable not driven by ``scan_en``, a tile chain port at the
       top that does not reach chain c of tile t alone, and any difference
       between a chain's length, first or last flop and the layout's report
   * - ``tile-scan-shift``
     - Tile netlist, tile chain report
     - A chain whose output does not repeat its input after exactly its
       reported length, with the polarity of that length, or shows X or Z
       once its initial contents are out
   * - ``top-scan-shift``
     - Top and tile netlists, both chain reports, the SRAM models
     - The same, for the top's 38 chains and the 88 tile chains at once
   * - ``xcheck``
     - Top and tile netlists, the SRAM models
     - An unknown control output after reset (section 3)

The chain check follows SI pins back from each scan output through buffers
and inverters, and takes a flop's clock from its CLK pin back through the
clock tree and clock gates to a port. The shift runs hold ``test_mode`` and
``scan_en`` at 1, clock a seeded random sequence into every ``scan_in`` bit
for the longest chain plus 128 cycles, and find for each port every delay
and polarity at which the output repeats the input from that delay on. The
one answer allowed is the reported length, inverted for an odd length,
because every SDFH stage inverts.

2. Simulator
============

The shift runs use the kit's cell models, with a run-time copy of each file
under the LVT names (the kit has RVT models only), and the project's own
SRAM models. Three simulators were tried, on copies of the placed netlists
stitched by instance name before the layout's chains existed and on the
tile after its clock tree, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Simulator
     - Tile (4,780 flops)
     - Top with eight tiles
     - Outcome
   * - Verilator 5.046
     - 239 s to build, 0.3 s to run
     - not built
     - Wrong: chains of 435 flops came out after 2 to 12 cycles
   * - Icarus Verilog 13
     - 79 s
     - 13.5 minutes
     - Right, every chain
   * - Four-state simulator of ``tools/xcheck.mk``
     - 2 s
     - 9 s
     - Right, every chain, and the same delays as Icarus

Verilator evaluates the kit's sequential tables so that a new value passes
through every flop of a chain on one edge. Three SDFH flops in a row showed
it at once:

::

  0 si=0 q=000
  1 si=1 q=101
  2 si=1 q=010

Icarus gives the right answer but takes far longer than the two minutes
that CI allows at the top, so both shift targets run on the four-state
simulator, which also shows an X as an X. ``SCAN_SIMULATOR=icarus`` selects
Icarus for a second opinion.

Both simulators start the clock gates' latches unknown. The first recorded
edge then lost its bit in the gated engines, so the testbench gives two
clock cycles before it records anything.

3. Reset check
==============

``xcheck`` runs the top netlist from X in four states, with the tile
netlist and the SRAM models, the cells' timing left out. ``rst_n`` and
``tap_trst_n`` are held low for 64 cycles of ``clk`` (680 ps) with
``tap_tck`` (20 ns) running, then released, and the design idles for 400
cycles with ``test_mode`` and ``scan_en`` low, no input beats and
``m_axis_bm_tready`` high.

The outputs are judged by the rules below, before each rising edge from
cycle 60 on.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Rule
   * - ``s_axis_row_tready``, ``m_axis_bm_tvalid``
     - Known in every cycle, and 0 at the end of reset
   * - ``m_axis_bm_tlast``, ``tap_tdo``
     - Known in every cycle
   * - ``m_axis_bm_tdata``, ``m_axis_bm_tkeep``
     - Known whenever ``m_axis_bm_tvalid`` is 1
   * - ``scan_out``
     - Not judged, since the chains are read in shift mode only

The top has no other one-bit output, and no enable for ``tap_tdo``. The
MBIST status is read through the TAP.

4. Results
==========

The results on the netlists that existed are listed below: the tile's
routed hand-off netlist (11 chains of 434 and 435 flops), and the routed
top (38 chains of 444 and 445 flops) with that tile inside. The placed top,
and the top after its clock tree and after global routing, gave the same
results. Both levels' chain checks take 20 s together.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Detail
   * - ``chains-check``, tile
     - pass
     - 4,780 flops on 11 chains, 8 clock gates on ``scan_en``, report equal
   * - ``chains-check``, top
     - pass
     - 16,908 clk scan flops on 38 chains, 106 ``tap_tck`` flops and 6
       reset synchronizer flops off them, 88 tile chain ports, report equal
   * - ``tile-scan-shift``
     - pass
     - 11 chains, 563 cycles, 2 s
   * - ``top-scan-shift``
     - pass
     - 126 chains, 573 cycles, 11 s
   * - ``xcheck``
     - fail
     - ``m_axis_bm_tlast`` unknown from reset on, 8 s

The reset check fails on ``m_axis_bm_tlast``, whose register in
``lpm_output_port`` has no reset. After 400 idle cycles:

::

  xcheck: tready 1 tvalid 0 tlast x tdo 0 in cycle 487, reset released in cycle 64
  ERROR: tools/xcheck.sv:120: xcheck: m_axis_bm_tlast unknown in 428 cycles, first in cycle 60
  XCHECK FAIL 1 faults

A reset of that register, or TLAST gated by TVALID at the port, would
clear it. The data bits are all unknown while TVALID is low, as the rule
allows. At the end of the run 9,232 of the top's 17,020 flops were still
unknown, nearly all data registers without reset (crossbar 3,320, input
port 1,158, pattern distribution 1,152, dispatcher 1,804, retirement 529),
and only the TLAST register shows at a control output in the idle run.

5. Failing inputs
=================

Each check was run once on a broken input. The cut and the swap were made
in copies of the routed tile netlist, the other netlist faults in copies
stitched outside the flow, one fault each. The commands overrode the
inputs of the targets, as in this example:

::

  make tile-scan-shift SCAN_TILE_NETLIST=tile_cut.v SCAN_TILE_REPORT=tile_chains.txt

The faults and the lines that each check printed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Failure printed
   * - Tile chain 3 cut: flop 100 takes flop 98's output
     - ``3  435  434  no  FAIL expected 435 and inverted`` from the shift,
       and ``FAIL clk flops on chains ... off: 1`` with
       ``FAIL layout report ... chain 3: report 435, netlist 434`` from the
       chain check
   * - Tile chains 3 and 4 swapped at flop 200
     - ``3  435  -  -  FAIL no delay repeats the input`` and the same for 4
       from the shift, and ``FAIL chains traced ... wrong input: ['3 from
       scan_in[4]', '4 from scan_in[3]']`` from the chain check
   * - Tile chain of 501 flops
     - ``FAIL chain length  longest 501 flops, limit 500`` and
       ``FAIL balance  427 to 501 flops``
   * - Top chain 0 ending on ``u_mbist.u_start_sync.meta``
     - ``FAIL chain ends ... 34 synchronizer first stages; wrong: ['0: u_mbist.u_start_sync.meta$_DFF_P_']``
   * - Top chain 0 through ``u_tap.u_status_sync.meta[0]``
     - ``FAIL tck flops  106 tap_tck flops, on a chain: [...]``
   * - ``tap_tdo`` driver disconnected
     - ``xcheck: tap_tdo unknown in 428 cycles, first in cycle 60``
   * - Report line unreadable
     - ``FAIL scan_shift: ...:6: unparsed line: 3x ...``
   * - Report missing
     - ``FAIL check_chains: [Errno 2] No such file or directory``
   * - Time limit of 2 s on the top shift, 1 s on the reset check
     - ``FAIL scan_shift: simulation ran over 2.0 s`` and
       ``FAIL xcheck: over 1 s``
   * - Top netlist missing
     - ``FAIL xcheck: missing input: build/top/nothing.v``

6. Open points
==============

The top ran from netlists written off its databases (placement to
detailed routing) outside the flow, because the top's hand-off netlist was
still the unstitched one from before the chains. Every top target must run
again once that netlist follows the final stage. The top's report name
(``build/top/lpm_top_scan_chains.txt``) is taken from the top's settings.
The netlist has three reset synchronizers (``u_reset_sync``, ``_west`` and
``_east``), six flops off the chains, where the specification counts two.
The shift runs at zero delay, so they show the chain order and polarity,
not shift timing, which sign-off's shift mode covers.
