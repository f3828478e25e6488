==================================
Testbench, mutants and equivalence
==================================

1. Testbench
============

The testbench was written from the specification and runs eleven times in
Verilator: ``workload``, ``virus``, ``patterns``, ``batches``, ``errors``,
``backpressure``, ``offsets``, ``longrows``, ``reset``, ``mbist`` and
``random``. All pass on the RTL in about 16 s of CPU together. The figures
below come from the runs named, at 8 engines on the RTL of commit 12b14cf.

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - ENGINES = 9
     - ENGINES = 8
   * - ``workload``
     - ``stream_bpc``, B/cycle
     - 64.00
     - 60.93
   * - ``offsets``
     - 64 offsets beats back to back, then 1,024 byte beats, B/cycle
     - 53.97
     - 53.93
   * - ``longrows``
     - uniform 4 KiB rows, B/cycle (bound 16.00)
     - 18.71
     - 18.66
   * - ``virus``
     - burst window, ns
     - 4,521.7 to 5,090.1
     - 4,522.3 to 5,137.1
   * - ``longrows``
     - 64 rows of 960 bytes, two per offsets beat, cycles (limit 1,920)
     - not run
     - 1,577
   * - ``backpressure``
     - byte beats taken behind a held window (at least 1,024)
     - not run
     - 1,027

The refill assertions of the engines and the crossbar (every landing at
least 12 cycles after its credit, exactly 12 when uncontended, never on a
register that holds bytes) are on in every run and never fired.

2. Mutants
==========

The first mutant run of the tile failed before drawing any mutant: with no
mutant on, ``patterns`` and ``virus`` failed on the RTL as Yosys reads it.

::

  error run: with no mutant on, run test=virus of lpm_tb does not pass on the
  RTL as Yosys reads it: BENCH FAIL: batch 1 word 0: got data 0000000000000000

A two-line module showed the cause: the Yosys front end reads a write to
``chars[64*write_addr[2:0] +: 64]`` as a write to word 0 alone, so patterns
longer than eight characters lost their upper words. The pattern register
now writes its eight words by constant index. After that the tile passed:

::

  PASS  mutants      2 of 2 items passed, 170 s

The top caught 24 of 30 mutants drawn over all modules, below the bar of
85%, and 15 of 20 in control logic. The survivors and their answers:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Effect
     - Answer
   * - Case-fold bound in ``lpm_tile`` (Y and Z not folded)
     - Wrong result for rows with Y or Z under a folded pattern
     - ``patterns`` now folds ``%yz%`` over 200 rows spread over every tile
   * - Page reference added to the wrong page (``lpm_page_table``)
     - A page freed early or held for ever
     - ``virus`` now fails if the buffer holds less than 60 KiB when dispatch
       stops on the window
   * - Load-tree choice (``lpm_load_tree``), refill and reorder arbiter
       priority (``lpm_rotate_select``, ``lpm_round_robin``)
     - Only the order of service changes
     - None yet: no output depends on fairness in a short run
   * - One bit of a queued refill request at one crossbar port
     - Wrong page for a refill that waited two places in the queue
     - None yet: the runs rarely queue two requests at one port

With 8 engines and the RTL of commit b257d39 the draw changed, and the
bars are not met at either level: the tile caught 24 of 30 and the top 22
of 30, both against 26 (control logic: the top 15 of 20, against 14). Among
the new survivors, a wildcard forced at position 31 of one engine and a
stuck word-select bit of the pattern register are functional faults; the
near-miss rows of ``patterns`` were made long enough to reach every engine
as the answer, which brought the tile to 25 of 30 (the top was not run
again). The others change only the order of service or the scan
enable of a clock gate, or need two refills queued at one crossbar port.
Both misses stand in signoff/pending.

The survivors of that draw were then answered from what the specification
makes visible at the ports. Four checks were added, listed below with the
mutants they catch.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Caught
   * - 64 rows of 960 bytes, whose bytes come ahead of their offsets and
       which are described two to an offsets beat among empty rows, end
       less than 2 x 960 cycles after the first of those beats (1,577
       measured). With current load reports each row finds an engine with
       nothing queued, and two rows in turn on one engine take 1,920 cycles.
     - ``longrows``
     - Pair choice of the load tree (top), engine 7 never reporting a free
       slot and engine 0 adding 512 bytes a cycle to its queued bytes
       (tile)
   * - Behind a held window the input stops only when the buffer holds
       64 KiB, 1,024 byte beats (1,027 measured), after 26,000 rows of
       earlier traffic
     - ``backpressure``
     - Walker references of page 6 added to page 7, so page 7 never returns
   * - A 100,000-byte error row behind a held window streams through,
       because its beats are dropped as they arrive
     - ``backpressure``
     - Drop decision cleared in every cycle
   * - 64 rows of 256 bytes on 256-byte boundaries, dispatchable at once,
       then 64 KiB of rows at shifting word phases, four times over. Each
       row holds the letters of ``%a%b%c%d%e%f%g%h%`` once, in its own eighth,
       so a word read from the wrong place changes the result.
     - ``longrows``
     - Before commit 12b14cf, a page bit forced in the fifth place of a
       port's request queue and a two-port grant of bank 2 after port 7.
       The draw of the new crossbar holds neither.

The page reference fault escaped the old ``virus`` check because its filler
puts exactly 1,024 one-byte rows in page 6, so the 10-bit reference count
of page 7 wrapped back to 0. The new check follows rows of random length.

When all 64 rows can be dispatched in the same few cycles, the RTL puts a
second row on an engine while others are idle (64 rows of 512 bytes took
1,082 cycles, 48 rows 1,075 and 32 rows 632). The choice rests on tile
reports that lag the dispatch, and the specification states no bound for
rows released together, so the check above paces its rows instead.

The runs of the two levels compare as follows. The top was run again on
the crossbar of commit 12b14cf, whose new text moved the draw in the ports
and bank arbiters.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Bar
   * - ``lpm_tile``
     - all modules
     - 25 of 30
     - 27 of 30
     - 26
   * - ``lpm_tile``
     - control logic
     - 20 of 20
     - 20 of 20
     - 14
   * - ``lpm_top``
     - all modules
     - 22 of 30
     - 27 of 30, and 26 of 30 at 12b14cf
     - 26
   * - ``lpm_top``
     - control logic
     - 15 of 20
     - 15 of 20, also at 12b14cf
     - 14

::

  lpm_tile  all          90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  lpm_tile  control      100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  lpm_top   all          86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  lpm_top   control      75 % (at least 70), 15 of 20 caught (2 others proved equivalent)
  lpm_top   pending/all  nothing fails under the pending row lpm_top:mutants:all: remove the row

Both levels now meet their bars, and the command asks for the mutant rows of
signoff/pending to be removed. The control logic of the top keeps five
survivors, which its bar allows.

The survivors that remain change nothing that the specification makes
visible at the ports, as listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Why no run can fail
   * - ``lpm_tile``
     - Scan enable of engine 5's clock gate inverted
     - The gate is always open in function, which costs power only
   * - ``lpm_tile``
     - Reset value of the end anchor inverted
     - No row reaches an engine while the pattern has no segments, and
       every configuration writes the anchor before a row can use it
   * - ``lpm_tile``
     - Pattern word 7 also written with word 6
     - The top writes the ten pattern words in order, so word 7 is always
       written again in the next cycle
   * - ``lpm_top``
     - Refill arbiter of tile 2 never puts engine 7 above the last grant
     - Engine 7 only waits longer for a word, and the specification leaves
       the order free and bounds only the uncontended latency
   * - ``lpm_top``
     - Even reorder arbiter puts tile 7 first after tiles 7 and 8
     - The order of result writes is free, and the bitmap is the same
   * - ``lpm_top``
     - BIST compare of the even match bank stuck off
     - A fail can be seen only with a faulty memory, and the memory models
       have none
   * - ``lpm_top``
     - Request credit of port 4 pulsing in every cycle (12b14cf)
     - Tile 4's credit count wraps, which only delays a refill request or a
       pattern write by a few cycles, and neither delay has a bound in the
       specification

3. Coverage
===========

The runs together cover the lines and branches listed below, measured by
the sign-off command without exclusions. Every level already met the bar of
90% before the new checks. The top's counts after them include the
crossbar of commit 12b14cf, which adds 45 lines and 11 branches.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Lines after
     - Branches before
     - Branches after
   * - ``lpm_tile``
     - 328 of 328
     - 328 of 328
     - 115 of 115
     - 115 of 115
   * - ``lpm_top``
     - 2,072 of 2,107 (98.3%)
     - 2,115 of 2,152 (98.3%)
     - 804 of 828 (97.1%)
     - 814 of 839 (97.0%)

The points still missed at the top are mostly corners of the writer (a
second drop range while one is held, a configuration packet broken off by
a beat of another kind), an MBIST request withdrawn before its grant, and
the scan bypass of the reset synchronizer, which the runs hold off.

4. Equivalence
==============

The placed netlist of each level, with scan flops, was proved equal to its
RTL with ``scan_en`` held low: the tile in 7.8 s and the top, with the tiles
and SRAMs as boxes, in 34 s (exit 0 for both, at 9 engines).
