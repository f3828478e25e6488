============================
Tewkesbury-LPM Design Review
============================

1. Findings
===========

The architecture was reviewed before design work by working concrete cases
through it, recomputing its budgets and looking for faults that a case can
show. Thirteen findings (DR-1 to DR-13) came from the first review and six
cases (R2-1 to R2-6) from a second one. R3-1 to R3-4 are faults of the RTL
and their repairs. Every fix below is part of the design
and of the Tewkesbury-LPM Specification. The testbench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 7 33 11 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A tile near its bank got its refill word after 8 cycles with 4 bytes
       still queued, so 20 bytes met a 16-byte register that cannot refuse a
       word.
     - Serious, wrong results
     - Every uncontended round trip is built as exactly 12 cycles, padded in
       the spine's request path, and an engine never pauses with a credit
       outstanding.
     - RTL refill assertions, on in every run, and ``backpressure``
   * - DR-2
     - A batch ending mid-word and a next batch starting mid-beat rewrote the
       shared word whole, because the row banks have no write mask.
     - Serious, wrong results
     - Byte beats are full except the batch's last, and every batch starts at
       a 64-byte boundary of the buffer.
     - ``batches``
   * - DR-3
     - The reorder valid bits were unknown after power-up, stale after
       ``rst_n`` and all 0 after March C-, so rows retired early or never.
     - Serious, wrong results
     - Retirement clears each group's valid bits, and both valid banks are
       swept to 0 after every ``rst_n`` and MBIST run with the input not
       ready.
     - ``reset``, ``mbist``, four-state reset simulation of the netlists
       (``make xcheck``)
   * - DR-4
     - A 100-row batch followed by a configuration hung, because rows 64 to
       99 waited for rows 100 to 127, which could only come after the
       configuration.
     - Serious, hang
     - TLAST ends a batch, its last word leaves with TKEEP and TLAST, and the
       next batch starts at the next multiple of 128 rows.
     - ``batches``
   * - DR-5
     - One 2,048-byte row in every 256 rows of 64 bytes cut an in-order ring
       buffer to about 32 B/cycle.
     - Serious, misses throughput
     - The buffer is allocated in 1 KiB pages from a free list, and the
       specification states the bound from Little's law.
     - ``workload`` (``stream_bpc``), ``longrows`` (uniform 4 KiB rows)
   * - DR-6
     - 10,000 to 11,000 scan flops at 0.3645 um2 filled the planned
       3,840 um2, putting a 76 um tile near 90% utilization.
     - Serious, blocks utilization
     - The tile's outline is derived from its synthesized area, with every
       flop counted as a scan flop, at 68% utilization, and the die's from
       the tile's abstract.
     - First synthesis and placement, runs/ record 'Placement' (done)
   * - DR-7
     - At 64 B/cycle of input only half the engines can be busy on average,
       as in the workload, so a steady virus cannot reach 1.3 times its power.
     - Serious, blocks the power-virus target
     - At 8 engines the input's 64 B/cycle can keep all 64 engines busy.
       The virus runs the input at full rate on one 64-character segment,
       with bytes that switch every cycle, and prints ``virus_start_ns`` and
       ``virus_end_ns`` to bound the power window.
     - ``virus`` (a beat taken every cycle, rows finished at 58 B/cycle or
       more), power ratio on the final netlists (``make virus-ratio``),
       which gives 1.535 (done)
   * - DR-8
     - Sixty-four back-to-back offsets beats before 1,024 byte beats gave
       54.4 B/cycle, because two 64-bit banks take 128 bits a cycle.
     - Serious, misses throughput
     - A 512-bit holding register, and full rate needs three byte beats after
       each offsets beat.
     - ``workload``, ``offsets`` (back to back, rate recorded)
   * - DR-9
     - With the output held, row R + 8,192 overwrote row R's slot, and offset
       entries held until retirement deadlocked a legal 1,024-row lead.
     - Serious, wrong results and hang
     - Rows are issued only within the reorder window above the window base,
       an offsets beat's block is freed once the dispatcher has read it, and
       offsets lead by 1,023 rows at most.
     - ``backpressure`` (output held past 8,192 rows), ``offsets``
       (1,023-row lead)
   * - DR-10
     - A test start taken in the cycle of a beat let its writes land in the
       March, and ``rst_n`` during MBIST left the wrappers selected.
     - Serious, wrong results
     - ``mbist_active`` in the clk domain, cleared by the end of the test or
       ``rst_n``, holds the input, and the test waits for an empty datapath.
     - ``mbist`` (start in mid-traffic, ``rst_n`` during the test with a beat
       in the first cycle after)
   * - DR-11
     - A 70,000-byte row filled the buffer and could never be dispatched, and
       an end offset below its start gave a length near 4.29e9.
     - Serious, hang
     - Both are error rows, with bytes dropped, result 0 and a sticky flag
       read through the TAP.
     - ``errors``
   * - DR-12
     - tck flops on a chain shifted by ``clk`` lose bits, the instruction
       register would change on every shift, and ASAP7 has no scan flop with
       an asynchronous reset.
     - Serious, blocks scan
     - Every tck flop stays off the chains and out of their balance, and the
       TAP runs cover them.
     - ``mbist`` and ``reset`` for the TAP, chain check and scan shift
       simulation through every chain (``make chains-check``,
       ``tile-scan-shift``, ``top-scan-shift``)
   * - DR-13
     - 10,000 flops in 20 chains is exactly 500 a chain, and the named
       registers already passed 10,700.
     - Serious, blocks the chain target
     - A level's chain count is ceil(1.1 x flops / 500) from its synthesized
       flop count, and the tile's follows ``ENGINES``.
     - First synthesis and placement, runs/ record 'Placement' (done)
   * - R2-1
     - A batch of 100 empty rows had no byte beat to carry TLAST, so rows 64
       to 99 never retired, and trailing empty rows sent after the byte
       TLAST joined the next batch.
     - Serious, hang and wrong results
     - TLAST also marks a batch's last offsets beat, and the batch ends when
       that beat and every byte its offsets call for have arrived.
     - ``batches``
   * - R2-2
     - Row 8,192, issued while a slow row held the second half of group 0,
       lost its valid bit to the clear of rows 0 to 127, and retirement then
       waited for it forever.
     - Serious, hang
     - The window is measured from a base that advances by 128 only after
       the group's valid words are cleared in both banks.
     - ``backpressure`` (a 16,000-byte row in the second half of group 0,
       with the output held past the window)
   * - R2-3
     - A test start after 8 beats of a 1,000-byte row stopped the input, so
       the row was never dispatched, the datapath never drained and only
       ``rst_n`` recovered.
     - Serious, hang
     - The request waits with input still taken, input stops at the next
       batch boundary, and the test starts once the datapath has drained.
     - ``mbist``
   * - R2-4
     - With 63 pages held by long rows and the source paused, the writer's
       last free page was freed after its one row was read, then reused and
       linked to itself while still being filled.
     - Serious, wrong results
     - The writer holds a reference on its current page until the walker has
       passed it.
     - ``longrows`` (source pause after one beat has opened a page and
       completed a row in it)
   * - R2-5
     - A retirement read of word 0 in the cycle that row 63's result was
       written could return the new valid bit with the old match bit, and a
       model that returned clean data hid it.
     - Serious, wrong results
     - A retirement read whose address is written in the same cycle in any
       of the four banks is discarded and repeated.
     - The register file model returns unknown data on a same-address
       collision, and retirement repeats the read. Runs meet the collision
       by chance, and a wrong outcome would show as a bitmap mismatch. No
       run aims at it from the ports.
   * - R2-6
     - With end offsets 100, 50 and 150 and 150 bytes sent, row 2 waited for
       bytes that never came, and retirement stopped for every later batch.
     - Serious, hang
     - After a falling or bit-31 offset the rest of the batch are error rows
       with bytes dropped through TLAST, and a row still short at TLAST is an
       error row.
     - ``errors``
   * - R3-1
     - A start request sent while a test ran was held until that test ended
       and then started a second test, which held the input for another
       2,649 cycles.
     - Serious, holds the input
     - The clk side acknowledges every request as it arrives and drops it
       in any state but idle.
     - ``mbist``
   * - R3-2
     - A start request that waited for an open batch to end left done at 1,
       so the MBIST procedure read the previous test's result as its own.
     - Serious, wrong results
     - Done falls when the clk side takes the request.
     - ``mbist``
   * - R3-3
     - A capture of MBIST_STATUS could pair the previous test's done with
       fail bits already cleared for the next test, because each bit
       crossed into tck on its own.
     - Serious, wrong results
     - The fail bits are cleared at the grant, at least two clk cycles after
       done falls, and the TAP holds its copy of the fail bits while its
       done is 1.
     - ``crossing``, a probe run with a model of the synchronizer
   * - R3-4
     - After a descriptor was written to one engine, the tile's load tree
       left out that engine's group of four for two cycles, and counted an
       engine written two cycles earlier at its stale queued bytes, so rows
       queued on busy engines while others were idle.
     - Serious, misses throughput
     - Each group keeps its best and second engine, and the engines written
       in the last three cycles are left out of the choice and the report.
     - ``tile_load``, a probe run at the tile ports

2. Open Items
=============

Every covering check now exists. DR-7 is closed: the power ratio of
``virus`` over ``workload`` is 1.535 against 1.3 on the final netlists. The
first virus, a burst released on a full buffer, gave 0.975, because the
input was stalled in its window and its rows switched few bits. The
four-state reset simulation found the bitmap stream's TLAST unknown after
reset, and its register now has a reset (DR-3). The first
synthesis and placement has covered DR-6 and DR-13, and every other finding
is covered by the testbench runs and the RTL assertions, which are on in
every run.
