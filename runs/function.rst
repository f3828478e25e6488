==================================
Testbench, mutants and equivalence
==================================

1. Testbench
============

The testbench was written from the specification and runs twelve times in
Verilator: ``workload``, ``virus``, ``patterns``, ``batches``, ``errors``,
``backpressure``, ``offsets``, ``longrows``, ``reset``, ``mbist``,
``random`` and ``dispatch``. All pass on the RTL in about 24 s of CPU
together, the longest being ``backpressure`` at 6.3 s. The figures below
come from the runs named, at 8 engines on the RTL of commit 12b14cf, and
the rows marked 61e7cf5 from the RTL of that commit.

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
   * - ``backpressure``
     - the same, a second time, after every page has been used (61e7cf5)
     - not run
     - 1,027
   * - ``dispatch``
     - 64 lone rows of 512 bytes, worst cycles from the last beat to the
       word (bound 612, 61e7cf5)
     - not run
     - 568
   * - ``dispatch``
     - 64 rows of 1,000 bytes ready together, cycles to the last word
       (bound 2,400, 61e7cf5)
     - not run
     - 2,240

The refill assertions of the engines and the crossbar (every landing at
least 12 cycles after its credit, exactly 12 when uncontended, never on a
register that holds bytes) are on in every run and never fired.

The ``mbist`` run ends by checking that MBIST finds a faulty memory and
names it. The memory models share a package in which the testbench sets an
instance path, a data bit and a stuck value, and the model whose own path
ends with that path returns the stuck value at that bit on every read.
Escapes are taken out of the model's path before the compare, so one path
selects the memory on the RTL and on the netlists, where the names above a
macro are flattened and escaped. For each of the 22 memories in turn, stuck
at 0 in even ones and at 1 in odd ones, a test started through the TAP must
end with done, any failed and that memory's fail bit alone set in
MBIST_STATUS (Tewkesbury-LPM Interface Specification, section 5.3). A last
test with no fault must pass clean, which also shows the fail bits cleared
at the start. The path is empty except in this part of the run, so every
other run sees memories without faults.

The fault tests take 104,289 cycles, about 6 s in Verilator on the RTL and
18 s on the final netlist of release 1.0. Each test takes 4,510 cycles from
MBIST_START to the read of done and holds the input for 2,649 of them. The
sign-off command takes twelve runs at most and the bench already has
twelve, so the tests are the last part of ``mbist`` rather than a run of
their own (``+test=mbist_faults`` runs them alone). The twelve runs
together take 21 s on the RTL, inside the command's 40 s.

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
reports that lag the dispatch, and the specification stated no bound for
rows released together, so the check above paces its rows. Section 5
gives the bound that is now stated and checked.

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
visible at the ports, as listed below. In the clean-checkout run of
commit 730e3e1 the top caught 27 of 30 mutants and 18 of 20 in control
logic (2 more proved equivalent): the BIST compare of the even match bank
stuck off now fails ``mbist``, and the survivors are numbers 2, 24, 25,
101 and 103. The clean-checkout run of release 1.1 (commit 5910898) gave
the same counts and the same surviving mutants, with the bank arbiter's
numbered 102 as in release 1.0 (it was 103 in the candidate's draw, whose
number 102 was a dispatcher mutant that ``batches`` caught). Its
netlist simulation ran ``test=mbist`` with the fault in each of the 22
SRAM models on the final netlist, and every one failed as expected.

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
       had none. ``mbist`` now catches it (number 5 below).
   * - ``lpm_top``
     - Request credit of port 4 pulsing in every cycle (12b14cf)
     - Tile 4's credit count wraps, which only delays a refill request or a
       pattern write by a few cycles, and neither delay has a bound in the
       specification

The whole sign-off runs of commit 61e7cf5 left nine survivors at the top
and three at the tile (the tile's run on the current RTL). Each was judged
by what the specification makes visible at the ports. Three are functional
and now fail a run. Each of them was applied by hand to a copy of the RTL
outside the repository, with the assertions taken out as the mutant runs
take them out, and run in the simulator, which gives the same cycle counts
as Verilator on the unchanged RTL. The testbench of commit 61e7cf5 passes
all three copies, as the mutant run found.

.. list-table::
   :header-rows: 1

   * - Survivor (top)
     - Why it is functional
     - Check added
     - With the fault
   * - Page 39's free condition inverted where it clears its use bit
       (``lpm_page_table``, number 90)
     - Page 39 never returns to the free list after its first use, so the
       buffer holds 63 KiB
     - ``backpressure`` fills the buffer a second time, after the first
       fill has used every page, and needs 1,024 byte beats again
     - ``the buffer held only 1011 byte beats of 1024``
   * - Drop range condition stuck at 1 for the open flag (``lpm_writer``,
       number 105)
     - The open flag of a falling end's range is lost a cycle after it is
       pushed, so the bytes after a falling end are written, and behind a
       held window they fill the buffer
     - ``backpressure`` sends 100,000 bytes after a falling end behind a
       held window, which must stream through
     - ``input stopped inside 100000 bytes after a falling end behind a
       held window``
   * - Spare-byte compare of the credit window stuck at 0, engine 0 of
       tile 1 (``lpm_engine``, number 106)
     - The engine asks for a word only once its register is empty, so it
       takes about 28 cycles for every 16 bytes, 1.75 times as long as the
       specification's byte a cycle
     - ``dispatch`` runs one lone row on each engine and bounds each word
       at L + 100 cycles after the row's last beat
     - ``lone row 8 of 512 bytes took 963 cycles from its last beat to
       its word``

``longrows`` missed the engine fault because the slow engine takes the
second row of its group, early enough to end at 1,833 cycles, inside the
run's limit of 1,920. The other survivors change nothing that the
specification makes visible at the ports, as listed below, except number
5, which a run now catches. The four timing-sensitive ones (numbers 2, 24,
25 and 101) and number 102 were also run by hand through ``dispatch``,
``workload``, ``longrows`` and ``backpressure`` or ``offsets``, and pass
them all.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Why no run can fail
   * - ``lpm_top``
     - Refill arbiter of tile 2 never puts engine 7 above the last grant
       (number 2)
     - Engine 7 is granted whenever no other engine asks, which happens
       within a refill period because each engine has one request out at
       most. A word only comes later, which the specification allows for
       a busy tile arbiter (``workload`` 61.02 B/cycle against 60.93).
   * - ``lpm_top``
     - BIST compare of the even match bank stuck off (number 5)
     - Caught by ``mbist``, now that the memory models take a stuck bit. On a copy
       of the RTL with this compare stuck off, run in Verilator, the run
       fails with ``MBIST with u_reorder.g_bank[0].u_bank.u_macro bit 0
       stuck at 0: status 000001, expected 100003``, and it passes on the
       unchanged RTL.
   * - ``lpm_top``
     - Request credit of port 4 pulsing in every cycle (number 24)
     - Tile 4's credit count wraps, but at 8 engines with one request out
       each the top's queue of 8 cannot overflow. A grant waits a cycle in
       16, and a configuration or MBIST start waits for the idle flag,
       neither with a bound in the specification.
   * - ``lpm_top``
     - Even reorder arbiter puts tile 7 first after tiles 7 and 8 (number
       25)
     - The order of result writes is free, and the bitmap is the same
   * - ``lpm_top``
     - Input queue's fill flag set on a push with a pop at two beats
       (``lpm_input_port``, number 101)
     - ``s_axis_row_tready`` falls for one cycle with room in the queue,
       which loses no beat. The specification bounds only the rate's floor
       (``offsets`` 53.89 B/cycle against 53.93, ``workload`` unchanged).
   * - ``lpm_top``
     - Priority of bank 2's arbiter never moves (``lpm_bank_arbiter``,
       number 102)
     - The lowest port wins bank 2. The order of reads on a bank is free,
       and no port waits long, because a port's later requests move on to
       other banks.
   * - ``lpm_tile``
     - Scan enable of engine 5's clock gate inverted (number 8)
     - The gate is always open in function, which costs power only
   * - ``lpm_tile``
     - Reset value of the end anchor inverted (number 20)
     - No row reaches an engine while the pattern has no segments, and
       every configuration writes the anchor before a row can use it
   * - ``lpm_tile``
     - Pattern word 7 also written with word 6 (number 29)
     - The top writes the ten pattern words in order, so word 7 is always
       written again in the next cycle

No mutant run was made after these checks: the top's takes about two
hours, and the hand-applied copies stand in for it.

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

``errors`` now breaks configuration packets off, which the list above
names as missed. With the checks of this record the top's runs cover 2,206
of 2,235 lines (98.7%) and 855 of 877 branches (97.5%), on the RTL of
commit 61e7cf5 and its retirement assertions (``signoff run
signoff/lpm_top.toml --only design,bench,coverage``, all twelve runs
passing). The writer's abort of a broken packet and its drop of a
configuration beat with TLAST alone have left the list of points missed.
The tile's coverage was not measured again.

4. Equivalence
==============

The placed netlist of each level, with scan flops, was proved equal to its
RTL with ``scan_en`` held low: the tile in 7.8 s and the top, with the tiles
and SRAMs as boxes, in 34 s (exit 0 for both, at 9 engines).

5. Dispatch of Rows Ready Together
==================================

When many rows can be dispatched in the same few cycles, the dispatcher
puts a second row on an engine while engines of other tiles are idle,
because a tile's load report shows a descriptor about 12 cycles after it
was sent and the choice adds only the last two cycles' sends to it. The
specification gave no bound for this. It was measured with ``dispatch``,
whose groups have all their bytes in the buffer before offsets beats
describe their rows back to back, and with a probe of every engine's
descriptor writes in a copy of the testbench outside the repository. The
figures are listed below (``dispatch`` on commit 61e7cf5 with the tests
of this record).

.. list-table::
   :header-rows: 1

   * - Rows x bytes
     - Cycles to the last word
     - Rows queued on a busy engine
     - Most rows on one engine
     - Bound (2 x L + 400)
   * - 16 x 512
     - 588
     - 0
     - 1
     - 1,424
   * - 32 x 512
     - 632
     - 0
     - 1
     - 1,424
   * - 33 x 512
     - 1,072
     - 1
     - 2
     - 1,424
   * - 48 x 512
     - 1,080
     - 4
     - 2
     - 1,424
   * - 64 x 512
     - 1,088
     - 4
     - 2
     - 1,424
   * - 40 x 1,000
     - 2,147
     - 4
     - 2
     - 2,400
   * - 64 x 1,000
     - 2,240
     - 6
     - 2
     - 2,400

For rows of 512 bytes the choice sends two rows every five cycles to tiles
of equal load, lower tiles first, so tiles 0 to 3 fill in turn and each is
sent its ninth row ten cycles after its eighth, before that row shows in
its report. The queuing therefore starts at the 33rd row (the earlier note
in section 2 had measured only 32 and 48 rows). Once a tile's engines all hold a row, its
report is the bytes left on its least-loaded engine and no longer ties
with an idle tile, so no tile takes a tenth row while one is idle, and no
engine ran more than two rows of a group in turn. The same holds for the
other shapes measured on the way: 64 rows of 16, 64, 128, 256 and 960
bytes, 96 and 128 rows of 256 bytes (two rows an engine at most, as an
even share), and 128 rows of 128 bytes (three, one above the share). The
dispatch time grows with the pages the rows cover, about four cycles a
page, which with the 60 cycles from a row's last byte to its word makes
up the 400 cycles of the bound.

The specification's dispatch section now states the behaviour and two
bounds, and ``dispatch`` fails when either is exceeded. With the group
bound set to one row in turn (``+group_turns=1``), it failed as it should
for every group of 33 rows or more:

::

  BENCH FAIL: dispatch: 33 rows of 512 bytes ready together took 1072 cycles, over 912 (cycle 5724)
  BENCH FAIL: dispatch: 64 rows of 1000 bytes ready together took 2240 cycles, over 1400 (cycle 14812)

Lone rows, 24 cycles or more apart, took at most 568 cycles from their
last beat to their word at 512 bytes (bound 612), and at most L + 109 at
2,048 bytes, where more of a tile's engines share its refill port. Four of
the 64 went to an engine with its last bytes still to run, because loads
are compared in units of 16 bytes. The lone-row bound is stated for rows
of up to 1 KiB.

6. Broken Configuration Packets
===============================

The reference model took a configuration packet broken off by a beat of
another kind as a stimulus error, so the writer's path to error flag 4 for
it was never run. The interface specification's errors section now states
the outcome: the packet's first beat is dropped, the pattern is kept, flag
4 is set, and the beat that broke it off is taken as if no packet had
begun. The model follows that, and a configuration beat with TLAST alone is
a packet of one beat, dropped with flag 4, where the model had called it a
stimulus error too.

``errors`` now ends with ``rst_n``, so that flag 4 starts at 0, and then
breaks packets off with an offsets beat (whose batch runs under the kept
pattern), TUSER 3, a byte beat, a lone TLAST beat and a second first beat
(whose packet is then applied). The RTL passes. Two writer faults applied
by hand to a copy fail it:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure
   * - The breaking beat popped with the packet
     - ``batch 18 word 0: got data 00000000004f4f61 keep 07 last 1, expected
       0000004f4f605e8b keep 1f last 1``
   * - Flag 4 not set for a broken packet
     - ``ERR_STATUS after a packet broken off by an offsets beat: read
       00000000, expected 00010000``

7. Assertions From a Random Start
=================================

``pointer_near_base`` in ``lpm_retire`` fired at the first clock edge, at
340 ps and before the first reset had reached retirement. It was already
disabled by ``checks_on``, but a simulator that follows the standard reads
a ``disable iff`` condition after the edge's own updates, and so saw
``checks_on`` set by a reset that was high only before that edge while the
property sampled the random values from before it. Verilator reads it
before the updates and never showed it. The flag now has a second stage,
so both assertions of the unit start one edge after the first reset has
been applied. This changes only assertion logic, which synthesis drops.

The effect was measured with ``batches`` in the simulator from random
starts of ``lpm_top`` (24 seeds), in a copy of the testbench whose
``rst_n`` falls after the second clock edge:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Starts that failed before
     - After
   * - ``pointer_near_base``
     - 11 of 24
     - 0 of 24
   * - ``batch_end_in_window``
     - 5 of 24
     - 0 of 24

Every other unit with assertions had the same one-stage flag, and now has
the second stage (commit dda89b2): ``lpm_dispatcher``, ``lpm_row_former``,
``lpm_tile_select``, ``lpm_writer``, ``lpm_page_table``,
``lpm_offset_store``, ``lpm_input_port``, ``lpm_row_buffer``,
``lpm_crossbar``, ``lpm_refill_port``, ``lpm_result_fifo``,
``lpm_desc_fifo``, ``lpm_refill_arbiter``, ``lpm_result_queue`` and
``lpm_engine``. The engine's flag now counts from ``engine_rst``, which
resets its registers one edge after ``rst``, because a start with
``engine_rst`` low at the first edge had the engine checked before its own
registers were reset. The immediate checks of the page table and the tile
select read the flag before the edge's updates and keep its first stage.
The same 24 starts gave the counts below, for each unit the starts in which
any of its assertions failed. No start fails at the first edge now, and
starts with any failed assertion went from 16 to 4.

.. list-table::
   :header-rows: 1

   * - Unit
     - Assertions that failed
     - Starts before
     - After
   * - ``lpm_dispatcher``
     - ``tag_successor``, ``record_order``, ``drop_space``
     - 8
     - 0
   * - ``lpm_row_former``
     - ``record_space``
     - 1
     - 0
   * - ``lpm_tile_select``
     - ``distinct_tiles``
     - 5
     - 0
   * - ``lpm_writer``
     - ``record_credit``
     - 4
     - 0
   * - ``lpm_page_table``
     - ``open_with_spare``, ``leave_held_page``, ``add_to_held_page``,
       ``release_of_used_page`` (after: the last alone)
     - 4
     - 2
   * - ``lpm_crossbar``
     - ``latency_uncontended_exact``
     - 6
     - 0
   * - ``lpm_refill_port``
     - ``taken_from_head``, ``grant_only_on_request``
     - 5
     - 0
   * - ``lpm_result_fifo``
     - ``overflow_check``
     - 9
     - 0
   * - ``lpm_desc_fifo``
     - ``no_overflow``
     - 3
     - 0
   * - ``lpm_refill_arbiter``
     - ``credit_bound``
     - 4
     - 4
   * - ``lpm_engine``
     - ``landing_on_empty``, ``landing_with_credit``,
       ``landing_not_early`` (after: the last two and ``row_length``)
     - 2
     - 2
   * - ``lpm_offset_store``, ``lpm_input_port``, ``lpm_row_buffer``,
       ``lpm_result_queue``, ``lpm_retire``
     - none
     - 0
     - 0

The failures left come at the second to fourth edge and are of another
kind. The reset flops of the tree (the top's branch flops, ``tile_rst`` and
``engine_rst``) start at values of their own, so a unit can be reset for one
edge while the unit that drives its inputs is not, and its assertions then
check those inputs. In seed 6, for example, ``tile_rst`` of tile 3 started
high and reset the refill arbiter at the first edge, while
``rdreq_credit_q`` kept a random 1, and ``credit_bound`` fired at the second
edge. The page table's ``release_of_used_page`` saw releases of the crossbar
before ``rst_spine`` had reached it, and the engine's failures left are
inputs from the descriptor FIFO and the tile's port registers. A reset
from ``rst_n`` passes down the whole tree and cannot leave this state. The
checks were left as they are, and a hold-off that waits for a reset seen
through the whole tree would be needed to clear them.

Synthesis of the tile and the top from the new RTL gave netlists identical,
byte for byte, to those of the RTL before it, and its register record has
every ``checks_on`` bit (22 in the tile, 54 at the top) removed for want of
a load. With ``full_next`` tied low in a copy of ``lpm_result_fifo``,
``overflow_check`` still fired in ``backpressure`` at 11.4 us, long after
the hold-off. ``make lint`` and all twelve testbench runs pass on the new
RTL. The late ``rst_n`` of the copy also lets words out before the reset
in some starts, and the copy's own checks report them. Those failures come
from the copy and are not counted above.

8. MBIST Start, Status Crossing and Load Tree Repairs
====================================================

Three faults at the ports of the two levels were repaired in the RTL of
commits 6ec9bb0 and ddeeeed (Tewkesbury-LPM Specification, sections 3.3
and 6.2). Each has a test that was run on the RTL before and after the
repair. For the MBIST faults the earlier RTL was the current RTL with the
earlier ``lpm_mbist.sv`` and ``lpm_tap.sv``, because the tile checks of
the probe build stop every run of the fully earlier RTL first.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Earlier RTL
     - Repaired RTL
   * - A start request during a test runs a second test
     - ``mbist``: a request about 470 cycles into a test
     - ``MBIST: 2 input holds as long as a test after two requests in one
       test, expected 1``
     - one hold, done stays 1
   * - MBIST_STATUS reads the previous result while a request waits for an
       open batch
     - ``mbist``: one offsets beat of three rows, bytes held back, then
       MBIST_START and MBIST_STATUS
     - ``status 000001 read after MBIST_START while the test waits for an
       open batch, expected done 0``
     - done 0 until the test behind the batch has run
   * - A capture pairs done 1 with fail bits of the next test
     - ``crossing`` (probe build), 20 grants placed next to captures, with
       bit 0 stuck at 0 in every SRAM
     - 11 failures such as ``MBIST_STATUS read 42fc6f with done 1 across a
       grant, expected ffffff``
     - 21 reads with done 1, all ``ffffff``
   * - The load tree drops a group for two cycles after a write
     - ``tile_load`` (probe build), rows one at a time and ready together
     - ``tile 0: load 2263 with 5 rows, fewer than 8 engines``, ``load
       0xFFFF with 3 rows``, a 128-byte row taking 272 cycles against 219
     - passes; 32 rows of 512 bytes ready together put 8 on tile 0, done
       601 cycles after the first

The ``mbist`` run also covers a request withdrawn by ``tap_trst_n`` before
the clk side sees it (status unchanged), a request taken and then
``tap_trst_n`` (the test runs), a test requested when ``rst_n`` falls
(abandoned, not restarted) and a request made while ``rst_n`` is low (runs
once after the release). It takes 9.8 s of CPU, against 8.7 s before.

The probe runs are built apart (``make bench-probes``, also run in CI),
because they read the tile ports and force the status synchronizer's first
stage by name, which the sign-off command's bench rules do not allow and a
netlist does not keep. The synchronizer model lets a bit whose input
changed less than a clk period before a tck edge keep its old value at
random, and the run fails unless at least 10 grants fell in that window.
With seeds 2 and 3 the earlier RTL failed 9 and 4 times and the repaired
RTL passed. The twelve runs of the sign-off command pass on the repaired
RTL.

Weaknesses: the probe runs cover the RTL only. ``tile_load`` counts a row
from its descriptor to its result at the tile ports and allows 8 cycles
for the report to follow, which is generous (the tile follows within 3),
and its row-time bound of 1.5 times a lone row catches a row queued behind
a busy engine but not one queued behind an engine about to finish. With
128-byte rows ready together the top sends 10 rows to each of the first
two tiles (13 on the earlier RTL), one more than the specification's
"one row more than it has engines", which it states for 512-byte rows; no
check was added for this. The check in ``mbist`` that done reads 1 within
two March runs keeps about 300 cycles of margin on the repaired RTL.
