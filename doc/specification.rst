============================
Tewkesbury-LPM Specification
============================

1. Design
=========

Tewkesbury-LPM is the SQL LIKE filter slice of an analytics query
accelerator. It matches every string of a column against a compiled LIKE
pattern and returns one match bit for each row, in row order. Rows arrive on a
512-bit AXI4-Stream as 32-bit end offsets and bytes. They are held in a banked
input buffer of 64 KiB and dispatched to 8 matching tiles of ``ENGINES``
engines each. Each engine runs one byte a cycle through a bit-parallel
shift-and match. Results are put back in row order and leave as 64-bit bitmap
words on a 64-bit AXI4-Stream. The pattern is loaded from configuration
packets that travel on the row stream.

The block is built in ASAP7 at 1.47 GHz (680 ps). It has two levels. The top
level holds the 22 SRAMs and the shared logic. The tiles are logic only and
are hardened as one partition that is placed 8 times. The names below are
used by the RTL, the constraints, the flow and the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level and module
     - ``lpm_top``
   * - Partition and module
     - ``lpm_tile``, instances ``u_tile_0`` to ``u_tile_7`` (0 to 3 in the
       north row and 4 to 7 in the south row, each row west to east)
   * - Sizing parameter
     - ``ENGINES``, engines per tile, 8 (8 to 20 accepted)
   * - Clocks
     - ``clk`` on port ``clk``, ``tck`` on port ``tap_tck``
   * - Resets
     - ``rst_n`` (clk domain) and ``tap_trst_n`` (tck domain), both active
       low
   * - Modes of the top
     - ``func``, ``shift``, ``capture``, ``mbist``
   * - Modes of the tile
     - ``func``, ``shift``, ``capture``
   * - Testbench runs
     - ``+test=workload``, ``virus``, ``patterns``, ``batches``, ``errors``,
       ``backpressure``, ``offsets``, ``longrows``, ``reset``, ``mbist``,
       ``random``, ``dispatch``
   * - Probe runs, on the RTL only
     - ``+test=tile_load`` (load reports and row spread at the tile ports),
       ``+test=crossing`` (MBIST_STATUS across grants, with a model of the
       status synchronizer)
   * - Throughput figure
     - ``FIGURE stream_bpc N``, printed by ``+test=workload`` only

Sustained throughput is specified as half the total engine count in bytes a
cycle, capped at one 64-byte beat a cycle (94 GB/s at 1.47 GHz), for rows
averaging 64 bytes or more. That is 32 B/cycle at ``ENGINES`` = 8. The formula
gives a floor, and the measured rate is given in section 11.2.

2. Function
===========

2.1 Pattern
-----------

A compiled pattern has up to 64 positions. Each position holds either a
character or the single-character wildcard ``_``. The positions are divided
into up to 8 literal segments, which are contiguous runs starting at position
0. Consecutive segments are separated by an implied ``%``. A ``%`` is also
implied before the first segment unless the start anchor is set, and after the
last segment unless the end anchor is set. Case folding, when set, maps the
ASCII letters A to Z (0x41 to 0x5A) to a to z in both the pattern and the row.
Other byte values are compared exactly.

As an example, ``LIKE 'ab_%cd'`` compiles to the characters ``a b _ c d`` at
positions 0 to 4, with the wildcard at position 2, two segments ending at
positions 2 and 4, and both anchors set. ``LIKE '%abc%'`` is one segment
ending at position 2 with neither anchor.

2.2 Row result
--------------

A row of L bytes matches when every segment can be placed on the row in
order, each one after the end of the one before, with every byte equal to its
position's character or under a wildcard. A start-anchored first segment must
begin at byte 0, and an end-anchored last segment must end at byte L-1. This
is the result of SQL LIKE. The following rows are resolved without an engine.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Row
     - Result
     - Note
   * - Any row but an error row, pattern with no segments
     - 1
     - a known limitation
   * - Length 0, pattern with one segment or more
     - 0
     -
   * - Error row
     - 0
     - sticky error flag set

The error rows, the stream format and the limitation of a pattern with no
segments are given in the Tewkesbury-LPM Interface Specification, section 2.
After ``rst_n`` the pattern has no segments, so every row but an error row
matches until a configuration packet is applied.

2.3 Streams
-----------

Rows arrive in batches. A batch is a set of rows, described by offsets beats
that carry each row's end offset and by byte beats that carry the string
bytes. Configuration packets arrive between batches and apply to every row
after them. Each batch produces its own bitmap words, 64 rows to a word, the
last one marked with TLAST. The bit layouts are given in the Tewkesbury-LPM
Interface Specification, sections 2 and 3.

3. Units and Pipeline
=====================

3.1 Units
---------

The units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 34 8 34

   * - Unit
     - Modules
     - Level
     - Function
   * - Input port and writer
     - ``lpm_input_port``, ``lpm_writer``, ``lpm_page_table``
     - top
     - Registers the stream at the west edge, decodes TUSER, writes bytes and
       offsets, allocates pages
   * - Offset store
     - ``lpm_offset_store``
     - top
     - Two 256x64 banks holding 1,024 offsets, 512-bit holding register
   * - Row buffer
     - ``lpm_row_buffer``
     - top
     - Sixteen 256x128 banks, 64 KiB in 64 pages of 1 KiB
   * - Bank crossbar
     - ``lpm_crossbar``, ``lpm_refill_port``, ``lpm_bank_arbiter``
     - top
     - Sixteen banks to eight 128-bit tile ports, input writes first,
       next-page lookup
   * - Dispatcher
     - ``lpm_dispatcher``, ``lpm_row_former``, ``lpm_tile_select``
     - top
     - Up to two rows a cycle to the least-loaded tiles, error rows, page
       references, reorder window
   * - Reorder and retirement
     - ``lpm_reorder``, ``lpm_result_fifo``, ``lpm_retire``,
       ``lpm_output_port``
     - top
     - Four 64x64 masked two-port banks for 8,192 rows, clear on retire,
       bitmap output
   * - Pattern distribution
     - ``lpm_pattern_dist``
     - top
     - Checks, folds and broadcasts the pattern to every tile
   * - MBIST and TAP
     - ``lpm_mbist``, ``lpm_tap``
     - top
     - March C- on all 22 SRAMs, test access port
   * - Matching engine
     - ``lpm_engine``
     - tile
     - Shift-and match of one byte a cycle, 16-byte refill register, row
       queue
   * - Tile shell
     - ``lpm_tile``, ``lpm_pattern_reg``, ``lpm_desc_fifo``,
       ``lpm_refill_arbiter``, ``lpm_result_queue``, ``lpm_load_tree``
     - tile
     - Pattern register, descriptor queue, refill arbiter, result queue, load
       report

``ENGINES`` is set, within 8 to 20, to the value whose total comes nearest
the 292,000 placed cells planned for the block, and it is 8. The first
estimate of 16 rested on about 1,700 cells an engine. The placed counts are
24,913 cells a tile at 8 engines and 28,082 at 9, and 102,656 for the
top's own logic (placement runs of the tile and the top, runs/ records
'Synthesis' and 'Placement'). Eight tiles and the top therefore come to
301,960 cells at 8 engines and about 327,000 at 9.

3.2 Row buffer and pages
------------------------

A byte at buffer address A (16 bits) lies in bank A[7:4], at word address
A[15:8] and byte A[3:0] of the 128-bit word. A byte beat therefore writes one
aligned group of four banks, 4 x A[7:6] to 4 x A[7:6] + 3, at one word
address. Byte beats are full except the last of a batch, and every batch
starts at a 64-byte boundary of the buffer, so a word is written exactly once
and no write mask is needed. At full input rate each bank is written one cycle
in four. Input writes win every bank conflict, so the stream never waits for a
tile read.

The buffer is allocated in 64 pages of 1 KiB (A[15:10]), which are four words
in every bank. The writer takes pages from a free list and links each page to
the next in a 64-entry table. Each page has a reference count, with
references taken and returned as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Reference taken
     - Returned
   * - The writer opens the page
     - The dispatcher's walker leaves the page
   * - The walker finds a row with bytes in the page
     - The crossbar grants that row's last read request in the page

A page returns to the free list when its count reaches 0. The writer holds its
current page until the walker has passed it, which is after the writer has
moved on, so a page is never freed while it is being filled. A long row holds
only its own pages, and pages are released one at a time as its engine leaves
them, so shorter rows behind it keep flowing.

3.3 Dispatch
------------

The walker reads the end offsets in order and forms each row's start, length
and error state. It waits until the batch has delivered the bytes up to the
row's end (or the batch has ended, which makes the row short and an error).
It then follows the page chain to turn the start into a page and an offset,
skipping the beats that the writer dropped. Rows of length 0, error rows and
every row under a pattern with no segments are resolved by the dispatcher and
written to the reorder banks like any other result. Other rows go to the
tiles, up to two a cycle and at most one a tile. The two tiles chosen are
those with the least reported queued bytes plus the bytes sent to them in the
last two cycles, among tiles with a descriptor credit and an engine with a
free slot.

A tile's load report shows a descriptor about 12 cycles after the top sent
it, through the tile's input register, descriptor queue and engine, the two
stages of its load tree and the top's load, sum, compare and choice
registers. Inside the tile, a two-stage tree over groups of four engines
chooses the engine for each descriptor and gives ``load_bytes``. An engine
written in the current cycle or either of the two before it is left out of
both until its queued bytes show, and every other engine with a free slot
stays in. A row therefore goes to an idle engine while one is idle outside
those just written, and the tile then reports a load of 0. Loads are compared
in units of 16 bytes. Rows that become ready one at a time, 24 cycles or more
apart, each go to an engine with fewer than 16 bytes left, idle or about to
be, while there is one.

Rows that become ready together are sent faster than the reports follow.
Ties go to the lower tile, so the first tiles are filled a few at a time,
and a tile can be sent one row more than it has engines before its report
shows them all busy. That row is queued behind another on one engine while
engines of later tiles are idle. For rows of 512 bytes that are in the
buffer before their offsets arrive, this starts at the 33rd row, once tiles
0 to 3 hold a row on every engine. An engine holds one running and one
queued row, and a tile whose engines all hold a row reports the bytes left
on its least-loaded engine, which no longer ties with an idle tile. No
engine therefore runs more than two rows of such a group in turn.

The resulting bounds are listed below for rows of L bytes, L at most 1 KiB.
The walker leaves a page about every four cycles, so dispatching 64 rows
that cover the buffer takes about 300 cycles, and a lone row's word leaves
about L + 60 cycles after its last beat.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rows
     - Bound
   * - A row that becomes ready 24 cycles or more after the row before it,
       while an engine is idle, and that completes its bitmap word after
       every earlier row has finished
     - Its bitmap word leaves within L + 100 cycles of its last beat
   * - A group of at most 64 rows whose bytes are in the buffer when their
       offsets beats arrive back to back
     - The group's last word leaves within 2 x L + 400 cycles of the first
       offsets beat that describes its rows

The writer forms a drop range for each long error row, and for the row of a
batch's first falling or bit-31 offset, where the range runs through the
byte TLAST. It drops a byte beat that lies wholly inside a range only if it
already holds that range when the beat arrives, and then drops every such
beat but at most the first after the range comes into use, so a long error
row, or the bytes after a falling end, take no buffer space. Its range
queue holds 2 ranges, and a range that finds the queue full is not dropped,
so its bytes are written and cost only buffer space. Each run of dropped
beats is reported to the dispatcher as a drop record, and the walker
follows the beats actually dropped.

Row tags are 13 bits, with a lap bit for window compares. A batch's first row
takes the next multiple of 128. A row is issued only while tag - window_base
is less than 8,062, modulo 16,384. The margin of 130 tags below the 8,192-row
window lets the check come from a register, because the two rows and the
batch-end jump that can follow it in the next cycle stay inside the window.
The window base advances by 128 only after the group's valid bits have been
cleared in both valid banks.

3.4 Refill pipeline
-------------------

An engine's refill buffer is one 16-byte word register. A word cannot be
refused, so it may land only on an empty register, and an earlier landing
would overflow it. Every tile's refill round trip is therefore built as
exactly 12 cycles without contention, from the credit leaving the engine to
the word landing. The stages are listed below. Cycle n ends at edge en, and
every stage is registered on both sides of the tile boundary.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 30

   * - Cycle
     - Register loaded at the end of the cycle
     - Level
     - Placed
   * - 1
     - Engine credit register
     - tile
     - engine
   * - 2
     - Tile request port register (``rdreq_*``), after the round-robin
       refill arbiter's grant in the same cycle
     - tile
     - tile port edge
   * - 3
     - Spine input register
     - top
     - beside the tile port
   * - 4 to 6
     - Three pad registers in the request path
     - top
     - spine, where the wires need them
   * - 7
     - Bank access registers (read address and enable, or the input write),
       after the request queue and bank arbitration in the same cycle
     - top
     - bank channel
   * - 8
     - SRAM address, enable and write data, sampled by the macro from the
       access registers
     - top
     - bank
   * - 9
     - Half select registers, one word a port in each half of the spine,
       after the SRAM read (218 ps, 240 ps with the 10% derate, an estimate
       from the abstract SRAM model) and the select among that half's banks
     - top
     - crossbar band of each half
   * - 10
     - Port data register (``rddata_*``), the OR of the port's two half
       selects
     - top
     - crossbar band, near the tile port
   * - 11
     - Tile data port register
     - tile
     - tile port edge
   * - 12
     - Engine word register written
     - tile
     - engine

The top's part is a fixed contract: a request presented on a tile's
``rdreq_*`` pins after edge n is answered on its ``rddata_*`` pins after edge
n + 8 when the port's request queue is empty and the bank is free. A busy
tile arbiter, a queue wait or a bank conflict can only delay a word. The word
that ends a page carries the number of the next page in the chain back to the
engine.

The SRAM pins are driven only from the access registers beside each bank, so
the arbitration of cycle 7 ends in registers and not at the macro. The input
write is registered there too, one cycle after the writer's register, so each
bank arbiter sees the write of the next SRAM cycle and excludes that bank's
reads. A write still lands long before any read of its word, because the word
is read only for a row dispatched after the writer counted the beat, and the
request then passes the tile and the spine's registers.

A grant reaches its port through one register per port (``taken``), so the
granted request is still the head of the queue in the next cycle and the port
offers the entry behind it instead. The grant therefore loads no queue logic,
and each port keeps the bank of both possible offers decoded in registers of
its own, so the loop from the ports through the bank arbiters and back holds
one multiplexer ahead of the arbiters. The credit (``rdreq_credit``) and the
page release leave one cycle after the grant, from the head that was granted.
A port serves its requests in the order they arrived.

Each bank carries the port that it reads for (its owner) in registers beside
the bank, from the grant through the SRAM read. The owner is held in four
copies, one for each 32-bit slice of the word, so that no owner register
drives more than 32 gates.

The row banks form two halves of eight, west and east of the spine's middle.
Banks 0, 1, 4, 5, 8, 9, 12 and 13, which take the first two quarters of an
input beat, are the west half. Each half selects, for every port, the word
that one of its banks read for that port, straight from the SRAM outputs, and
the port data register takes the OR of the two half selects. A bank that
was not read has no owner, so a half without a word for a port gives zero.
Only one word a port, and half of each input beat, cross the middle of the
spine.

3.5 Reorder and retirement
--------------------------

The four reorder banks hold a match bit and a valid bit for every row in the
8,192-row window. Row tag t selects the even or odd banks by t[0], the word by
t[12:7] and the bit by t[6:1], so a group of 128 rows is one word in each of
the four banks. A result is written by a masked write to the match and valid
banks at once. Each cycle at most one even and one odd result are written,
chosen round robin among the eight tile result queues and the dispatcher.

Retirement keeps a 14-bit pointer. It reads the pointer's word from all four
banks and emits one 64-row bitmap word (32 even and 32 odd rows of half t[6])
when every row in it is valid. The last word of a batch is emitted once every
row up to the batch's last row is valid. A read whose address is written in
the same cycle, in any of the four banks, is discarded and repeated. After the
second half of a group, or after a batch's last word, retirement clears the
group's word in both valid banks and then advances the window base by 128.
After a batch's last word the pointer moves to the next multiple of 128. Bitmap
words pass through a 2-entry output queue.

4. Matching Engine
==================

Each engine holds its current row and one queued descriptor (page, offset,
length and tag). Its queued bytes are the bytes left in the current row plus
the queued row's length, and the tile reports the least of these over its
engines with a free slot (section 3.3). The pattern register in the tile shell
is broadcast to every engine.

The engine consumes one byte a cycle from its word register. It sends a
refill credit only while it is running and only when the bytes left in the
register, counting the one it consumes in the credit's cycle, are 12 or fewer,
so that the register is empty at the edge that ends cycle 12. At most one
credit is outstanding. The credit may fetch the next row's first word while
the current row's last bytes are consumed, so rows follow each other without
a bubble. No credit leaves while the engine is stalled.

The match vector M (64 bits, one for each position) depends only on the byte,
so it is computed one stage ahead: M[p] is set when position p is a wildcard
or when the byte, folded if folding is set, equals the character at p. The
state D is a 64-bit register aligned to pattern positions. For the current
segment k the engine keeps the start and end of k and the end of k+1 as
registered 6-bit positions, and decodes the start and end of k to one-hot
masks S and E every cycle. The one-cycle loop contains only the following.

* The update D' = ((D << 1) | S) & M. For a start-anchored first segment, S
  is applied only at byte 0.
* The end detect, the OR of D' AND E.
* The segment switch. On an end that is not in the last segment, D is
  cleared and segment k+1 becomes current, starting at the end of k plus 1.
  The end of k+2 is read from the tile's segment end table while k+1 waits,
  so a segment of length 1 can follow directly.

In the last segment, an end-anchored pattern takes the end detect at the
row's last byte as its result, and any other pattern latches 1 at the first
end. The engine always consumes the whole row. The loop must fit 680 ps at
the slow corner, and its depth is given in section 11.6.

The result (tag, match) is held in a result register until the tile's result
queue takes it. If the register is still full at the next row's end, the
engine stalls there, which is always between rows and never with a credit
outstanding. The engine's datapath registers sit behind one clock gate, which
is enabled while the engine holds a row, a queued descriptor, a word, an
outstanding credit or a pending result, or is being written.

The following assertions are in the RTL and are on in every run.

* A word never lands on a register that still holds bytes.
* Every landing is at least 12 cycles after its credit left.
* A request granted by the tile arbiter in the credit's first cycle and
  answered by the top 8 edges after leaving the tile port lands exactly 12
  cycles after its credit.
* In the top, a request that finds its queue empty and its bank free returns
  exactly 8 edges after leaving the tile port.

5. Memories
===========

The 22 SRAMs are ASAP7 platform macros, each behind a wrapper that holds the
MBIST multiplexer. Their power for IR analysis is fixed by the specification.

.. list-table::
   :header-rows: 1
   :widths: 28 22 8 17 10 15

   * - Use
     - Macro
     - Count
     - Size (um)
     - Pins
     - IR power
   * - Row buffer
     - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - M4, west
     - 5 mW each
   * - Offset store
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - M4, west
     - 3 mW each
   * - Reorder (match and valid, even and odd rows)
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - M4, west
     - 2.5 mW each

The platform's behavioural models OR a write into the old word, and the
register file's model has the wrong ports, so the project simulates all three
with its own models. A write replaces the word, under the mask for the
register file. The single-port macros return unknown read data in a write
cycle and hold their output while not enabled. The register file returns
unknown data when a read and a write meet on one address in one cycle, so that
a collision that the design fails to avoid shows in simulation. Timing figures
that rest on these abstract models are estimates.

The offset store is a ring of 1,024 entries. Offset i lies in bank (i >> 1) &
1 at address i >> 2, half i & 1. Each offsets beat takes its own block of 16
entries, so the ring holds 64 blocks, and the last block of a batch may be
partial. An offsets beat is taken only while a block is free. It is written
four offsets a cycle from a 512-bit holding register, and the dispatcher reads
four a cycle when the banks are not being written. A block is freed when the
dispatcher has read it.

All 64 words of both valid banks are cleared after every release of ``rst_n``
and after every MBIST run, with ``s_axis_row_tready`` low until the sweep
ends.

6. Clocks, Resets and Modes
===========================

6.1 Modes
---------

The block has one functional clock and one test clock. The four modes are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Mode
     - clk
     - tck
     - Case analysis
   * - ``func``
     - 680 ps
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, MBIST idle
   * - ``shift``
     - 5 ns, on the clk pin
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - 680 ps
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``mbist``
     - 680 ps
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_active`` 1

The tile has the ``func``, ``shift`` and ``capture`` modes. Setup uncertainty
is 3% of each period and hold uncertainty 8 ps. Setup is checked at SS 0.63 V
100 C and hold at SS and FF, both with 5% OCV. ``tck`` is asynchronous to
``clk``.

6.2 Clock domain crossings
--------------------------

Only the TAP and the tck side of its synchronizers run on ``tck``. The MBIST
start request crosses into the clk domain through a two-flop synchronizer
(``lpm_sync``) in a four-phase handshake. The clk side acknowledges every
request a cycle after it arrives and takes it only when the controller is
idle, so a request while a test is requested or running is dropped. Done
falls when a request is taken. A request made while ``rst`` holds the clk side
is acknowledged and taken at the release. A request once taken runs even if
``tap_trst_n`` withdraws the TAP's request afterwards.

Done and each fail bit pass a two-flop synchronizer into tck. The fail bits
change only at a test start, at least two clk cycles after done falls, and
during the test. The tck side holds its copy of the fail bits while its
synchronized done is 1, so a capture with done 1 reads the bits of the test
that set it. ``tap_trst_n`` does not reset these registers. Each error flag is
synchronized into tck bit by bit, which is safe because every flag only rises
until ``rst_n``.

6.3 Resets
----------

``rst_n`` is asserted asynchronously and released through ``lpm_reset_sync``.
Its output is registered once more near each unit group and drives a
synchronous active-high reset ``rst`` on the datapath registers, because ASAP7
has no scan flop with an asynchronous reset. In ``test_mode`` the synchronizer
is bypassed and ``rst`` follows the ``rst_n`` pin. ``tap_trst_n`` resets the
TAP asynchronously, and five TMS highs reset it as well.

Two more synchronizers, one beside each stream's pins, hold ``tready`` and
``tvalid`` low from the instant ``rst_n`` falls, before the registered reset
reaches the port registers. They take no test-mode bypass, so ``rst_n``
reaches a stream pin only through a flop's set arc.

A reset of clk alone clears the datapath, the pattern, the error flags and
the MBIST engine, and leaves the TAP as it was. ``tap_trst_n`` alone resets
the TAP and leaves traffic, the MBIST status and a requested or running MBIST
test as they were. No port
accepts a transfer while the logic behind it is in reset, and after ``rst_n``
the input stays not ready until the valid sweep has ended. The outcome of each
reset at the ports is given in the Tewkesbury-LPM Interface Specification,
section 7.

6.4 MBIST interlock
-------------------

A start request from the TAP reaches the writer as a request, and input is
still accepted. The writer stops at the next batch boundary and does not start
a new batch. A configuration packet whose first beat has been taken holds the
test as an open batch does. Once every earlier row has retired and its bitmap
word has been taken, the writer grants the test, and a flag ``mbist_active`` in
the clk domain is set. The input is not ready while it is set. At the end of
the test a one-cycle datapath clear restarts the writer, offset store, page
table, dispatcher, reorder and retirement as after a reset, keeping the
pattern, the error flags and the MBIST results. The valid sweep follows, and
input resumes. ``rst_n`` also clears ``mbist_active`` and abandons a test that
is requested or running, without restarting it.

7. Floorplan
============

The die is a horizontal spine between two rows of four tiles. Data enters at
the west end of the spine, reaches the tiles through ports on their
spine-facing edges, and leaves as bitmap words at the east end. The flow
scripts derive the outlines of the tile and the die as section 11.5
describes, and the current figures are in the README and the runs/ records.
The RTL and the outline were frozen at commit a0f5bd6. From then on an RTL
change needs a reason from a report, a review or a failing test, and is
recorded in runs/. Commit 57e678e changed the top's crossbar (the half
selects of section 3.4), its result and drain paths and the dispatcher's
tag register for reasons from the placement and flat timing reports, with
the outline, the ports and the chain count unchanged. The outline at freeze
is listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Final figures
     - Scan chains
   * - Tile
     - 85.914 x 71.820
     - 83.754 x 69.660 (1.20:1)
     - 68.2% utilization
     - 11
   * - Top
     - 429.732 x 281.880
     - 427.572 x 279.720
     - channels of 11.958 um
     - 42, and 8 x 11 through the tiles

7.1 Tile
--------

The tile is 1.2:1 with its long side along the spine. All its ports lie on
the long edge that faces the spine, in the order of the port groups, with the
clock pin at the middle of that edge. North tiles are placed R0 with the port
edge to the south, and south tiles MX so that the same edge faces north. The
channels between tiles are plain and 12 um wide.

7.2 Spine
---------

The spine has three parts, which are listed west to east below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Part
     - Width
     - Contents
   * - West end
     - 40 um
     - Input registers beside the pins, writer, page table, the two offset
       banks, dispatcher
   * - Middle
     - 348 um
     - The 16 row banks in one row of eight facing pairs, crossbar bands
       above and below
   * - East end
     - 40 um
     - The four reorder banks, retirement, output registers, MBIST, TAP

Each pair of row banks has its pin edges facing a shared 10 um channel, one
bank R0 and the other MY, and the channel holds the banks' access registers,
owner registers and hold buffers. The west half of the banks is the four
western pairs (section 3.4). The crossbar runs in bands 26 um
high above and below the banks and over them on M5 to M7.

7.3 Layers
----------

The tiles route signals and power on M1 to M6, with their supply pins on M6.
The top routes signals on M2 to M7 and crosses the tiles on M7 only. M8 and
M9 carry power alone.

8. Clock Tree
=============

The clk pin is on the west edge at the spine's centre line. A trunk runs east
along the spine and branches north and south to each tile's clock pin. Each
tile builds its own tree inside the partition, and the top balances each tile
by the insertion delay that the tile's timing view reports. SRAM clock pins
are taken off the macro tree and hung on the register tree. The insertion and
skew limits hold from the block pin to every flop, tiles included, so that the
block balances with its neighbours on the fabric clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Note
   * - Insertion delay, block pin to any flop
     - 650 ps max
     - the specification's
   * - Skew
     - 120 ps max
     - the specification's
   * - Planned top share of insertion
     - 400 ps
     - trunk and branches to tile pins and top flops
   * - Planned tile share of insertion
     - 200 ps
     - tile pin to tile flops
   * - Margin
     - 50 ps
     -

The port budgets count from the mean clock arrival of the flops. Sign-off
times the top with the tiles as timing views, so it takes the mean over
the top's flops, while flat timing takes it over every flop, two thirds of
them in the tiles. The two references agree when the mean arrival at the
tiles' flops equals the mean at the top's. The repair stage on the routed
top measures both means at SS, each arrival midway between its early and
late value as the flat clock check takes it. A tile's mean is the arrival
at its clock pin plus the middle of the view's earliest and latest
register at that pin's slew, moved by the offset of the tile's mean from
that middle, which the tile's abstract step measures on the tile's own
layout and writes beside the view (-0.44 ps on the tile of this release).
The stage then delays the earlier side ahead of the trunk, by a buffer,
by resizing the trunk buffer that drives that side, or by both, whichever
leaves the smallest difference.

9. Power Grid and IR Drop
=========================

Supply enters only from a VDD and VSS bump array at 50 um pitch, in a
checkerboard that starts 25 um from the die's lower-left corner. Each bump
feeds the M9 shapes of its rail under a 20 um landing. The top carries the
current down through an M9 and M8 mesh and M7 straps to the tiles' M6 pins
and to the spine's own M5 and M6 grid. The SRAMs, whose supply pins are on M4,
get M5 straps in a macro grid.

Inside a tile the straps on M5 and M6 must leave the tracks that the tile
ports and the pattern broadcast need, so the tile grid is drawn against a
written track budget. The tile's 334 port pins are all on M5 along the port
edge.

The specification allows 3% static drop on each rail at 1.25 times the
power-virus power. Static drop scales with current, so at the power-virus
power itself the budget is 2.4%. The drops of the two levels add, so the
budget is split between them as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Share
     - Drop at 0.63 V
     - Checked in
   * - Tile, every instance
     - 0.6%
     - 3.8 mV
     - ``lpm_tile``
   * - Top, bumps to tile pins and top cells
     - 1.8%
     - 11.3 mV
     - ``lpm_top``
   * - Total at power-virus power
     - 2.4%
     - 15.1 mV
     -
   * - Total at 1.25 times power-virus power
     - 3.0%
     - 18.9 mV
     - the specification's limit

For IR analysis each 256x128 counts 5 mW, each 256x64 3 mW and each 64x64
2.5 mW, 96 mW for all 22. The power workload at both levels is
``+test=virus``. It must draw at least 1.3 times the standard-cell power of
``+test=workload``, with every engine busy on rows that partially match each
segment. Hot spots are cleared in the grid and the clock tree, never by
lowering activity.

The virus runs the input at its full rate, so that the input port, the
writer and the crossbar's write side work as hard as the engines. Its pattern
is one segment of 64 characters, 0x55 and 0xAA in turn, with no anchors and
no case folding. Its one batch holds rows of 255 and 257 bytes in turn, and
its bytes are 0x55 and 0xAA in turn along the buffer, swapped every 64
bytes. An engine's byte therefore changes in all 8 bits in 63 cycles of 64,
the match vector changes in every position, and between swaps the
shift-and state fills with partial matches at every other position. Each
input lane changes in all 8 bits from one byte beat to the next, and
consecutive end offsets differ in 9 bits on average, 8 at least.

The source offers a beat in every cycle. The power window opens once 640
beats of the batch, about 160 rows, have been taken, and lasts 6,000
cycles. The run prints its bounds as ``FIGURE
virus_start_ns`` and ``FIGURE virus_end_ns``, which the sign-off
configuration reads. The row buffer is still filling at the window's end,
because the engines take fewer bytes than the input brings. Inside the
window the bench requires the following, and fails the run otherwise.

* A beat is taken in every cycle.
* The rows finished, counted from the bitmap words that leave in the
  window, average at least 58 B/cycle, so that the 64 engines together idle
  in at most 9.4% of the window.

10. Test
========

10.1 Scan
---------

Every clk flop is on a scan chain except the two of the reset synchronizer,
and chains hold at most 500 flops, balanced within each level. A level's
chain count is ceil(1.1 x flops / 500) from its synthesized flop count, as
derived in section 11.7. Each tile's chains have their own ports on the top.
Clock gates carry a test enable driven by ``scan_en``.

The tck flops stay off the chains and out of the balance, because they carry
test control while the chains shift and would lose bits clocked at another
rate. They are the TAP's 46 flops, reset asynchronously by ``tap_trst_n``, the
60 flops of its status synchronizer and the 23 that hold the MBIST status it
captures. The reset synchronizer's flops are set asynchronously by ``rst_n``,
and ASAP7 has no scan flop with an asynchronous set or reset. ``+test=mbist``
and ``+test=reset`` cover the TAP.

10.2 MBIST
----------

The MBIST controller runs March C- on all 22 SRAMs in parallel at clk speed,
over addresses 0 to 255, with the register files taking part at addresses
below 64. A common bus (active, enable, write, address, a solid background
bit and check) reaches every wrapper, which registers it once, compares its
own read data and returns a registered fail pulse. Each SRAM has a sticky
fail bit. The test takes 2,587 cycles of clk (1.76 us), 10 operations on
each of 256 addresses and a drain. It runs once the datapath has drained and
before the valid sweep (section 6.4). ``s_axis_row_tready`` is low for 2,649
cycles of ``clk`` for each test, the test and the valid sweep together. The
start and result interface is given in the Tewkesbury-LPM Interface
Specification, section 5.

10.3 TAP
--------

The TAP runs on ``tap_tck`` with a 4-bit instruction register, IDCODE,
BYPASS, MBIST start and status, and error status. Its registers, and the parts
of IEEE 1149.1 that it follows, are given in the Tewkesbury-LPM Interface
Specification, section 5.

11. Derived Sizes and Margins
=============================

11.1 Storage
------------

The storage sizes follow from the memories as shown below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Store
     - Derivation
     - Size
   * - Row buffer
     - 16 banks x 256 words x 16 bytes
     - 65,536 bytes, 64 pages of 1 KiB
   * - Offset store
     - 2 banks x 256 words x 2 offsets
     - 1,024 offsets
   * - Reorder window
     - 2 banks x 64 words x 64 bits, match and valid
     - 8,192 rows, 64 groups of 128
   * - Longest row
     - 16,384 bytes
     - 16 pages, 17 when unaligned

11.2 Bandwidth
--------------

The input beat sets the highest sustained rate, and each stage behind it has
the capacity listed below at ``ENGINES`` = 8.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Capacity
     - Needed at 64 B/cycle
     - Margin
   * - Engines, 8 x 8 at 1 byte a cycle
     - 64 B/cycle
     - 64 B/cycle
     - 1.0
   * - Bank reads with input at full rate, 12 free banks
     - 192 B/cycle
     - 64 B/cycle
     - 3.0
   * - Tile ports, 8 x 16 bytes
     - 128 B/cycle
     - 64 B/cycle
     - 2.0
   * - Dispatch, 2 rows a cycle, rows of 64 bytes
     - 2 rows/cycle
     - 1 row/cycle
     - 2.0
   * - Reorder writes, one even and one odd
     - 2 rows/cycle
     - 1 row/cycle
     - 2.0
   * - Bitmap output, 64 rows a word
     - 64 rows/cycle
     - 1 row/cycle
     - 64

The specified rate of half the engine count (section 1) is therefore a floor.
``+test=workload`` measures 60.76 B/cycle at ``ENGINES`` = 8 and measured
64.00 at 9 (``FIGURE stream_bpc``). The refill side holds the rate below the
input beat. A tile's engines share its one refill port, which delivers one
16-byte word a cycle, so requests made together wait for each other. The
word at each row end is partial, so the engine gets fewer bytes from that
round trip and can run out before its next word lands.

The offsets beats take a share of the input beats (one for every 16 rows, or
one in 17 beats at 64-byte rows), and each is written in four cycles, so full
rate needs at least three byte beats after each offsets beat, which holds for
rows of 12 bytes or more on average. The throughput figure counts every beat
taken, offsets beats included.

11.3 Throughput and the buffer
------------------------------

The buffer sets a second bound on throughput. A row is dispatched only once
all its bytes are in the buffer, and its engine then takes at least L cycles
for a row of L bytes. If each row kept its L bytes until it finished, every
row would hold L bytes for at least L cycles. By Little's law the bytes held
equal the rate times the holding time, so rows of one length L can sustain at
most 65,536 / L bytes a cycle. For L up to about 1 KiB that bound is at or
above the input beat, so 64 B/cycle holds while the bytes of the rows in
flight, about 64 x L, fit in the 64 KiB buffer. Above that the buffer limits
the stream, to 32 B/cycle at 2 KiB and 16 B/cycle at 4 KiB.

For rows of mixed length the same argument requires 64 x E[L^2] / E[L] to
stay within 65,536 bytes. The workload's mix of 255 rows of 64 bytes and one of
2,048 bytes gives E[L] = 72 bytes and E[L^2] / E[L] = 285 bytes, about 18 KiB
in flight. Pages are released as an engine leaves them, so a long row holds
on average about half its bytes, and the bound is conservative.
``+test=longrows`` runs uniform 4 KiB rows to check that the stream stays at
or above it.

11.4 Reorder window
-------------------

Rows can run up to 8,062 tags ahead of the window base (section 3.3), and the
base lies up to 127 rows below the oldest unfinished row while that row's
group waits to be cleared. At full rate and 64-byte rows that is about 8,000
cycles, so a row longer than about 8 KiB among short rows fills the window
and holds the input until it finishes. A batch's first row takes a multiple
of 128, so a batch uses at least one group, and at most 64 batches are in
flight.

11.5 Tile and die
-----------------

The tile's area is set largely by its flops, because each scan flop (SDFHx1)
is 0.3645 um2. The flow scripts derive the tile's outline from its
synthesized netlist and the top's outline from the tile's abstract, as listed
below. The resulting figures are in the README and the runs/ records.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Derivation
     - Value
   * - Tile cell area
     - Synthesized area with every flop counted as its scan flop, plus 9% for
       the buffer trees, port buffers, taps, clock tree and hold buffers that
       layout adds
     -
   * - Tile core
     - Cell area / 0.68 at 1.2:1, long side along the spine, on whole rows
       and sites
     -
   * - Tile outline
     - Core and a margin of 1.08 um on each side
     -
   * - Tile port pins
     - 312 signal pins and 2 x 11 scan pins
     - 334
   * - Spine width
     - 8 x (2 x 16.72 + 10) um of bank pairs and two 40 um ends
     - 427.5 um
   * - Spine height
     - 84 um banks and two 26 um crossbar bands, on whole rows
     - 136.1 um
   * - Tile row
     - 4 tile widths and 3 channels of 12 um
     -
   * - Core
     - The wider of the spine and the tile row, by two tile heights and the
       spine
     -
   * - Die
     - Core and a margin of 1.08 um on each side
     -
   * - Top pins
     - 581 row stream, 75 bitmap, 5 TAP, 4 clock, reset and test, 260 scan
     - 925

11.6 Timing
-----------

The main timing margins at 680 ps are derived below. Budgets at the ports
count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Path
     - Derivation
     - Left for logic and wire
   * - Row stream input to register
     - 680 - 370 - 20.4 ps
     - 290 ps less setup
   * - Register to ``s_axis_row_tready``
     - 680 - 300 - 20.4 ps
     - 360 ps
   * - Bitmap output and its ready
     - 680 - 270 - 20.4 ps
     - 390 ps
   * - SRAM read to half select register
     - 680 - 240 - 20.4 ps
     - 420 ps less setup, for the select among a half's eight banks and
       up to 174 um of wire
   * - Engine loop
     - 8 logic levels to the segment switch, its fan-out to the state and
       position registers, 2 multiplexer levels
     - 680 ps less setup

The on-chip variation of 5% takes its toll twice on the port budgets,
because a budget counts from a register's clock arrival that shares no
clock path with the port register. At SS the reference's late arrival
and the port register's early one, about 500 ps each, put the capture
about 50 ps earlier, and at FF the same two put it about 28 ps later for
hold against the minimum input delay of 0. A row stream path therefore
needs at least about 45 ps at FF and may take at most about 220 ps at SS. Its gates are
cell delay, which is 2.5 to 3 times longer at SS than at FF, so the hold
padding at FF is what sets the path's length at SS. The entry registers
stand beside their pins, and the repair stage takes off hold buffers that
leave more hold at FF than the margin needs.

The repair stage keeps these margins.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Margin
     - Value
     - Derivation
   * - Setup aim of the repairs
     - 5 ps
     - The repairs time the cells and nets they change on estimated wires.
       Routed, the stage lost 1.3 ps against that aim on one layout and
       8.9 ps on another, so it reads every routed result and repairs
       again, with the aim raised by what routing lost below zero, until
       setup keeps half the aim and hold its margin, four more rounds at
       most. Registers behind data inputs keep the tree's clock, since
       sign-off bounds the port registers' skew at 34 ps.
   * - Hold at FF
     - 3 ps
     - The sign-off command read the top's hold 3.0 ps below the flow's
       final report on release 1.0 and 0.6 ps below it on a later layout.
       Where routed hold stays under the margin on a register that has
       its own clock buffer, the stage takes the buffer out again.
   * - Paths out of a tile
     - 18 ps
     - The sign-off command's delay calculation read the worst path out
       of a tile 18.0 ps slower than the flow's, 13.6 ps of it on the
       clock trunk's row branch (layout of commit 0a24e7b). The trunk is
       placed by the floorplan's own script, so its share holds from one
       layout to the next.
   * - Tile against top means
     - 2 ps
     - Below this difference the stage leaves the trunk alone

11.7 Scan
---------

Chain counts follow from the synthesized flop counts with a margin of 10%
over 500 flops, as listed below (synthesis of each level, runs/ record
'Synthesis'). The top's count leaves out the 135 flops that stay off the
chains (the tck flops and the reset synchronizers), of 18,770 registers in
all.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Flops
     - Chains
     - Longest chain
     - Most flops for these chains
   * - Tile, ``ENGINES`` = 8
     - 4,824
     - 11
     - 439
     - 5,000
   * - Top
     - 18,635
     - 42
     - 444
     - 19,090

The longest chain loads in 2.22 us at 200 MHz.

12. Budgets
===========

The targets below are the specification's. Those measured by the sign-off
command are in the locked limits, and the project's own scripts or testbench
assertions measure the rest.

.. list-table::
   :header-rows: 1
   :widths: 38 36 26

   * - Target
     - Value
     - Measured by
   * - Clock period, ``func``, ``capture``, ``mbist``
     - 680 ps
     - sign-off command
   * - Scan shift, TCK
     - 5 ns, 20 ns
     - sign-off command
   * - Slack
     - setup and hold met in every mode, SS and FF, 5% OCV
     - sign-off command
   * - Throughput at ``ENGINES`` = 8
     - 32 B/cycle at least (``bench_stream_bpc``)
     - sign-off command
   * - Static IR drop at power-virus power
     - tile 0.6%, top 1.8%
     - sign-off command
   * - Routing layers
     - tile M6, top M7, supply M9
     - sign-off command
   * - Insertion delay, skew, flat
     - 650 ps, 120 ps
     - project's scripts
   * - SLVT share
     - 28% of cells at most
     - project's scripts
   * - Tile utilization
     - 68%
     - project's scripts
   * - Scan chains
     - 500 flops at most, balanced
     - project's scripts
   * - Power-virus ratio
     - 1.3 at least
     - project's scripts
   * - Refill latency
     - 12 cycles at most without contention, built as exactly 12
     - RTL assertions

Throughput is 64 times the beats accepted in a steady-state window of
``+test=workload``, divided by the window's cycles, with the source offering a
beat every cycle. The workload's rows average at least 64 bytes, include
occasional rows of up to 2 KiB and carry offsets beats interleaved as the
Tewkesbury-LPM Interface Specification, section 2.4, requires.
