// ---------------------------------------------------------------------------
// lpm_bench_probes.svh  Testbench runs that watch inside the design
// ---------------------------------------------------------------------------
// Included into lpm_tb only when LPM_BENCH_PROBES is defined (make
// bench-probes). These runs observe the tile ports and drive the MBIST
// status synchronizer by name, which a netlist does not keep, so they run
// on the RTL alone and stay out of the run list of the sign-off command.

  // -------------------------------------------------------------------------
  // tile_load: load reports and the spread of rows at the tile ports
  // -------------------------------------------------------------------------
  // Rows in a tile are counted at its ports, in with a descriptor and out
  // with a result, so the count never falls below what its engines hold.
  // Every tile port is registered (Interface Specification 9.1), and a
  // descriptor reaches the load report through the input register, the
  // descriptor queue, the engine and the two stages of the load tree
  // (Specification 3.3), five cycles. An engine written in the last three
  // cycles may be left out of the report, so a count must hold for
  // LOAD_SETTLE cycles before the report is checked against it. The four
  // descriptors that the credits allow are written and settled within
  // LOAD_QUIET cycles of the last one. The report is checked in every
  // run, and row times and reports of 0 in this run only.
  localparam int          LOAD_SETTLE = 8;
  localparam int          LOAD_QUIET  = 32;
  localparam logic [15:0] LOAD_NONE   = 16'hFFFF;

  logic [TILES-1:0]       tile_rst;
  logic [TILES-1:0]       tile_disp_valid;
  logic [TILES-1:0][12:0] tile_disp_tag;
  logic [TILES-1:0][14:0] tile_disp_length;
  logic [TILES-1:0]       tile_res_valid;
  logic [TILES-1:0][12:0] tile_res_tag;
  logic [TILES-1:0][15:0] tile_load_bytes;

`define LPM_TB_TILE_PORTS(n) \
  assign tile_rst[n]         = dut.u_tile_``n``.rst; \
  assign tile_disp_valid[n]  = dut.u_tile_``n``.disp_valid; \
  assign tile_disp_tag[n]    = dut.u_tile_``n``.disp_tag; \
  assign tile_disp_length[n] = dut.u_tile_``n``.disp_length; \
  assign tile_res_valid[n]   = dut.u_tile_``n``.res_valid; \
  assign tile_res_tag[n]     = dut.u_tile_``n``.res_tag; \
  assign tile_load_bytes[n]  = dut.u_tile_``n``.load_bytes;

  `LPM_TB_TILE_PORTS(0)
  `LPM_TB_TILE_PORTS(1)
  `LPM_TB_TILE_PORTS(2)
  `LPM_TB_TILE_PORTS(3)
  `LPM_TB_TILE_PORTS(4)
  `LPM_TB_TILE_PORTS(5)
  `LPM_TB_TILE_PORTS(6)
  `LPM_TB_TILE_PORTS(7)
`undef LPM_TB_TILE_PORTS

  // Runs of edges with fewer rows than engines, with fewer than
  // 2 x (ENGINES - 3), and with fewer than 2 x ENGINES and no descriptor
  int     tile_rows      [TILES];
  int     tile_below_run [TILES];
  int     tile_room_run  [TILES];
  int     tile_quiet_run [TILES];
  longint tile_below_at  [TILES];
  longint tile_zero_due  [TILES];
  bit     tile_idle_bad  [TILES];
  bit     tile_none_bad  [TILES];

  // Per step
  int     tile_rows_in   [TILES];
  int     tile_rows_most [TILES];
  longint tile_first_in  [TILES];
  longint tile_last_out  [TILES];

  // Rows by tag, and whether each came to fewer rows than engines
  longint row_sent   [TILES][int];
  int     row_length [TILES][int];
  bit     row_spread [TILES][int];
  longint row_took;
  int     row_overhead = -1;
  bit     load_strict;

  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    longint took;
    longint bound;
    int     tag;
    bit     bad;
    for (int t = 0; t < TILES; t++) begin
      if (tile_rst[t] !== 1'b0) begin
        tile_rows[t]      = 0;
        tile_below_run[t] = 0;
        tile_room_run[t]  = 0;
        tile_quiet_run[t] = 0;
        tile_zero_due[t]  = 0;
        tile_idle_bad[t]  = 1'b0;
        tile_none_bad[t]  = 1'b0;
        row_sent[t].delete();
        row_length[t].delete();
        row_spread[t].delete();
        continue;
      end

      // Rows in
      if (tile_disp_valid[t]) begin
        tag = int'(tile_disp_tag[t]);
        row_sent[t][tag]   = cycle;
        row_length[t][tag] = int'(tile_disp_length[t]);
        row_spread[t][tag] = tile_rows[t] < ENGINES;
        if (tile_rows_in[t] == 0)
          tile_first_in[t] = cycle;
        tile_rows_in[t]++;
        tile_rows[t]++;
        if (tile_rows[t] > tile_rows_most[t])
          tile_rows_most[t] = tile_rows[t];
      end

      // Rows out. A row that found an idle engine takes about one row's
      // time, and one queued behind a busy engine up to two.
      if (tile_res_valid[t]) begin
        tag = int'(tile_res_tag[t]);
        tile_rows[t]--;
        tile_last_out[t] = cycle;
        if (row_sent[t].exists(tag)) begin
          took     = cycle - row_sent[t][tag];
          row_took = took;
          bound    = longint'(row_length[t][tag] + row_overhead) * 3 / 2;
          if (load_strict && row_overhead >= 0 && row_spread[t][tag] && took > bound)
            fail($sformatf("tile %0d: row %0d of %0d bytes came to fewer rows than engines and took %0d cycles, over %0d",
                           t, tag, row_length[t][tag], took, bound));
          row_sent[t].delete(tag);
          row_length[t].delete(tag);
          row_spread[t].delete(tag);
        end
      end

      tile_below_run[t] = (tile_rows[t] < ENGINES) ? tile_below_run[t] + 1 : 0;
      tile_room_run[t]  = (tile_rows[t] < 2 * (ENGINES - 3)) ? tile_room_run[t] + 1 : 0;
      tile_quiet_run[t] = (tile_rows[t] < 2 * ENGINES && !tile_disp_valid[t]) ? tile_quiet_run[t] + 1 : 0;

      // An idle engine
      bad = tile_below_run[t] > LOAD_SETTLE && tile_load_bytes[t] != 16'd0;
      if (bad && !tile_idle_bad[t])
        fail($sformatf("tile %0d: load %0d with %0d rows, fewer than %0d engines for %0d cycles",
                       t, tile_load_bytes[t], tile_rows[t], ENGINES, tile_below_run[t]));
      tile_idle_bad[t] = bad;

      // A free slot. At most ENGINES - 4 engines hold two rows here, which
      // leaves one more than the three engines last written.
      bad = (tile_room_run[t] > LOAD_SETTLE || tile_quiet_run[t] > LOAD_QUIET) && tile_load_bytes[t] == LOAD_NONE;
      if (bad && !tile_none_bad[t])
        fail($sformatf("tile %0d: load 0xFFFF with %0d rows, fewer than %0d for %0d cycles, the last descriptor %0d cycles before",
                       t, tile_rows[t], tile_room_run[t] > LOAD_SETTLE ? 2 * (ENGINES - 3) : 2 * ENGINES,
                       tile_room_run[t] > LOAD_SETTLE ? tile_room_run[t] : tile_quiet_run[t], tile_quiet_run[t]));
      tile_none_bad[t] = bad;

      // A load of 0 needs fewer rows than engines within LOAD_SETTLE cycles.
      // A result that waits for the top's queue keeps its row counted, so
      // this is checked under this run's long rows only.
      if (load_strict) begin
        if (tile_rows[t] < ENGINES) begin
          tile_below_at[t] = cycle;
          tile_zero_due[t] = 0;
        end else if (tile_load_bytes[t] == 16'd0 && tile_zero_due[t] == 0 && cycle - tile_below_at[t] > LOAD_SETTLE) begin
          tile_zero_due[t] = cycle + LOAD_SETTLE;
        end
        if (tile_zero_due[t] != 0 && cycle >= tile_zero_due[t]) begin
          fail($sformatf("tile %0d: load 0 with %0d rows, at least %0d since cycle %0d",
                         t, tile_rows[t], ENGINES, tile_below_at[t]));
          tile_zero_due[t] = 0;
        end
      end
    end
  end
  /* verilator lint_on BLKSEQ */

  function automatic void tile_step_clear();
    for (int t = 0; t < TILES; t++) begin
      tile_rows_in[t]   = 0;
      tile_rows_most[t] = tile_rows[t];
      tile_first_in[t]  = 0;
      tile_last_out[t]  = 0;
    end
  endfunction

  function automatic void tile_step_show(string step);
    for (int t = 0; t < TILES; t++)
      if (tile_rows_in[t] > 0)
        $display("tile_load: %s: tile %0d took %0d rows, held up to %0d, done %0d cycles after the first",
                 step, t, tile_rows_in[t], tile_rows_most[t], tile_last_out[t] - tile_first_in[t]);
  endfunction

  // A lone row gives one row's time. Rows of 2,400 bytes take 38 beats
  // each, so one to a batch they become ready about 40 cycles apart and
  // fill the first tile an engine at a time. Short rows ready together
  // reach the first tiles back to back, as the credits allow.
  int tile_row_bytes   = 2400;
  int tile_spaced_rows = 12;

  task automatic test_tile_load();
    lpm_batch   batch;
    lpm_bytes_t row;
    lpm_items_t items;
    int         lengths[$];

    cycle_limit = 40000;
    send_like("%needle%", 1'b0);
    wait_idle();
    load_strict = 1'b1;

    // One row's time
    batch = new();
    row = needle_row(tile_row_bytes, random.range(0, tile_row_bytes - 6));
    batch.add_row(row);
    send_batch(batch);
    wait_idle();
    row_overhead = int'(row_took) - tile_row_bytes;
    $display("tile_load: a lone row of %0d bytes took %0d cycles from its descriptor to its result",
             tile_row_bytes, row_took);

    // Rows one at a time
    tile_step_clear();
    for (int i = 0; i < tile_spaced_rows; i++) begin
      batch = new();
      row = needle_row(tile_row_bytes, random.chance(50) ? random.range(0, tile_row_bytes - 6) : -1);
      batch.add_row(row);
      send_batch(batch);
    end
    wait_idle();
    tile_step_show("rows one at a time");

    // Rows ready together, their bytes ahead of their offsets
    lengths = '{128, 512};
    foreach (lengths[g]) begin
      tile_step_clear();
      batch = new();
      batch.add_empty_rows(16);
      for (int r = 0; r < 32; r++) begin
        row = needle_row(lengths[g], random.chance(50) ? random.range(0, lengths[g] - 6) : -1);
        batch.add_row(row);
      end
      items.delete();
      items.push_back(offsets_item(batch, 0));
      for (int n = 0; n < (batch.data.size() + 63) / 64; n++)
        items.push_back(bytes_item(batch, n));
      for (int k = 1; k < (batch.rows() + 15) / 16; k++)
        items.push_back(offsets_item(batch, k));
      send(items);
      wait_idle();
      tile_step_show($sformatf("32 rows of %0d bytes together", lengths[g]));
    end
    load_strict = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // crossing: MBIST_STATUS read back to back across grants
  // -------------------------------------------------------------------------
  // A capture with done 1 must carry the fail bits of the test that set
  // done. Every test runs with bit 0 stuck at 0 in all 22 SRAMs, so each
  // grant clears 22 fail bits. A status scan takes 29 tck edges and
  // captures on its third. Each grant is placed on the last clk edge
  // before the tck edge two ahead of a capture, where the synchronizer
  // model splits the bits that changed; every fourth trial is placed one
  // clk edge off instead.
  localparam int CROSSING_TRIALS = 20;
  localparam int SCAN_EDGES      = 29;

  lpm_random resolve;
  bit        sync_model_on       = 1'b0;
  realtime   sync_clear_time     = 0.0;
  int        sync_window_edges   = 0;
  int        sync_split_edges    = 0;
  int        crossing_reads      = 0;
  int        crossing_done_reads = 0;

  task automatic crossing_trial(lpm_items_t items, bit calibrate, int offset, inout longint lead);
    lpm_items_t  bytes;
    logic [63:0] value;
    logic [23:0] status;
    realtime     tck_time;
    realtime     grant_time;
    realtime     offer_time;
    realtime     push_time;
    int          holds;
    bit          resumed;
    bit          ended;

    bytes = items[1:$];
    send_offsets_beat(items);
    holds = test_holds;
    mbist_start();
    tap.load_ir(tap.IR_MBIST_STATUS);

    // Bytes offered from the clk edge after the push. The calibration
    // trial measures the edges from that offer to the grant. The tck edge
    // after this one, and every scan later, is two ahead of a capture.
    if (calibrate) begin
      push_time  = $realtime;
      offer_time = clk_rise_time + period;
    end else begin
      for (int j = 0; ; j++) begin
        tck_time   = $realtime + (1 + SCAN_EDGES * j) * 2 * tap.TCK_HALF;
        grant_time = clk_rise_time + $floor((tck_time - clk_rise_time - period / 100.0) / period) * period;
        offer_time = grant_time - real'(lead + longint'(offset)) * period;
        push_time  = offer_time - period / 2.0;
        if (push_time > $realtime + 2 * period)
          break;
      end
    end

    fork
      begin
        #(push_time - $realtime);
        send(bytes);
      end
      begin
        ended = 1'b0;
        while (!ended) begin
          resumed = test_holds > holds && hold_run == 0;
          tap.shift_dr(24, '0, value);
          status = value[23:0];
          crossing_reads++;
          if (status[0]) begin
            crossing_done_reads++;
            if (status !== 24'hFFFFFF)
              fail($sformatf("MBIST_STATUS read %06h with done 1 across a grant, expected %06h from the test that set done",
                             status, 24'hFFFFFF));
          end
          ended = resumed && status[0];
        end
      end
    join

    if (calibrate)
      lead = longint'((sync_clear_time - offer_time) / period);
    wait_idle();
  endtask

  task automatic test_crossing();
    lpm_items_t  items;
    logic [23:0] status;
    longint      lead;
    int          offset;

    cycle_limit = cycle + 200000;
    resolve       = new(longint'(seed) * 4099 + 11);
    sync_model_on = 1'b1;

    // Stuck bits only while a test holds the input, so traffic reads clean
    // data; a March C- run writes every word before its first read
    fork
      forever begin
        wait (hold_run >= 100);
        lpm_sram_fault::instance_path = "u_macro";
        lpm_sram_fault::bit_index     = 0;
        lpm_sram_fault::stuck_value   = 1'b0;
        wait (hold_run == 0);
        lpm_sram_fault::instance_path = "";
      end
    join_none

    send_like("%m_b%", 1'b0);
    wait_idle();
    mbist_start();
    mbist_wait(status, 40);
    if (status !== 24'hFFFFFF)
      fail($sformatf("crossing: status %06h with every SRAM faulty, expected ffffff", status));

    items = short_batch_items();
    lead  = 0;
    for (int trial = 0; trial <= CROSSING_TRIALS; trial++) begin
      offset = (trial % 4 == 0) ? ((trial % 8 == 0) ? 1 : -1) : 0;
      crossing_trial(items, trial == 0, offset, lead);
    end
    sync_model_on = 1'b0;

    $display("crossing: %0d grants placed %0d clk edges after the bytes, %0d status reads, %0d with done 1",
             CROSSING_TRIALS, lead, crossing_reads, crossing_done_reads);
    $display("crossing: fail bits changed within a clk period of %0d tck edges, %0d edges split the status",
             sync_window_edges, sync_split_edges);
    if (sync_window_edges < CROSSING_TRIALS / 2)
      fail($sformatf("crossing: only %0d grants fell within a clk period before a tck edge", sync_window_edges));
  endtask

  // =========================================================================
  // Synchronizer model
  // =========================================================================
  // A zero-delay simulation resolves every bit of a two-flop synchronizer
  // on the first edge after its input changed. A real first stage may
  // resolve a bit that changed just before the edge either way, bit by bit.
  // While the model is on, each bit of the TAP's status synchronizer whose
  // input changed less than a clk period before a tck edge keeps its old
  // value at random.
  localparam int STATUS_BITS = 30;

  // Input bits: acknowledge, done, 22 fail bits, then 6 error flags
  logic [STATUS_BITS-1:0] sync_input    = '0;
  logic [STATUS_BITS-1:0] sync_old      = '0;
  logic [STATUS_BITS-1:0] sync_forced   = '0;
  realtime                sync_changed [STATUS_BITS];

  initial
    foreach (sync_changed[i])
      sync_changed[i] = 0.0;

  always @(dut.u_tap.u_status_sync.d) begin
    for (int i = 0; i < STATUS_BITS; i++) begin
      if (dut.u_tap.u_status_sync.d[i] !== sync_input[i]) begin
        sync_old[i]     = sync_input[i];
        sync_changed[i] = $realtime;
        if (i >= 2 && i < 24 && sync_input[i] === 1'b1)
          sync_clear_time = $realtime;
      end
    end
    sync_input = dut.u_tap.u_status_sync.d;
  end

  // Forced from the falling edge, which lets the first stage keep the
  // value for the second one to take on the next rising edge
  logic [STATUS_BITS-1:0] sync_keep = '0;
  bit                     sync_fail_window;

  always @(posedge tap_tck) begin
    sync_keep        = '0;
    sync_fail_window = 1'b0;
    if (sync_model_on) begin
      for (int i = 0; i < STATUS_BITS; i++) begin
        if (sync_changed[i] < $realtime && $realtime - sync_changed[i] < period) begin
          if (i >= 2 && i < 24)
            sync_fail_window = 1'b1;
          sync_keep[i] = resolve.chance(50);
        end
      end
      if (sync_fail_window)
        sync_window_edges++;
    end
    if (sync_keep != '0) begin
      sync_split_edges++;
      @(negedge tap_tck);
      sync_forced = (dut.u_tap.u_status_sync.meta & ~sync_keep) | (sync_old & sync_keep);
      force dut.u_tap.u_status_sync.meta = sync_forced;
      #(tap.TCK_HALF / 2.0);
      release dut.u_tap.u_status_sync.meta;
    end
  end
