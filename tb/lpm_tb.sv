// ---------------------------------------------------------------------------
// lpm_tb.sv  Self-checking top-level testbench
// ---------------------------------------------------------------------------
module lpm_tb;

  import lpm_pkg::*;
  import lpm_like_pkg::*;
  import lpm_model_pkg::*;
  import lpm_tb_pkg::*;

  localparam int SCAN_WIDTH = TOP_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

  // Minimum input hold-off after rst_n or MBIST: the valid sweep writes 64 words
  localparam longint SWEEP_CYCLES = 64;

  // Edges after rst_n falls before the handshakes must be low: none
  localparam int RESET_EDGES = 0;

  // March C-: 10 operations on each of 256 addresses
  localparam longint MARCH_CYCLES = 2560;

  // Row buffer: 64 pages of 1 KiB
  localparam int BUFFER_BYTES = 65536;

  // =========================================================================
  // Ports
  // =========================================================================
  logic                  clk;
  logic                  rst_n;
  logic [511:0]          s_axis_row_tdata;
  logic [63:0]           s_axis_row_tkeep;
  logic [1:0]            s_axis_row_tuser;
  logic                  s_axis_row_tlast;
  logic                  s_axis_row_tvalid;
  logic                  s_axis_row_tready;
  logic [63:0]           m_axis_bm_tdata;
  logic [7:0]            m_axis_bm_tkeep;
  logic                  m_axis_bm_tlast;
  logic                  m_axis_bm_tvalid;
  logic                  m_axis_bm_tready;
  logic                  tap_tck;
  logic                  tap_tms;
  logic                  tap_tdi;
  logic                  tap_trst_n;
  logic                  tap_tdo;
  logic                  test_mode;
  logic                  scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  lpm_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_row_tdata  (s_axis_row_tdata),
    .s_axis_row_tkeep  (s_axis_row_tkeep),
    .s_axis_row_tuser  (s_axis_row_tuser),
    .s_axis_row_tlast  (s_axis_row_tlast),
    .s_axis_row_tvalid (s_axis_row_tvalid),
    .s_axis_row_tready (s_axis_row_tready),
    .m_axis_bm_tdata   (m_axis_bm_tdata),
    .m_axis_bm_tkeep   (m_axis_bm_tkeep),
    .m_axis_bm_tlast   (m_axis_bm_tlast),
    .m_axis_bm_tvalid  (m_axis_bm_tvalid),
    .m_axis_bm_tready  (m_axis_bm_tready),
    .tap_tck           (tap_tck),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_trst_n        (tap_trst_n),
    .tap_tdo           (tap_tdo),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  lpm_tap_driver tap (
    .tap_tck    (tap_tck),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_trst_n (tap_trst_n),
    .tap_tdo    (tap_tdo)
  );

  assign test_mode = 1'b0;
  assign scan_en   = 1'b0;
  assign scan_in   = '0;

  // =========================================================================
  // Run state
  // =========================================================================
  string             test_name;
  int                seed;
  lpm_random         random;
  lpm_random         jitter;
  lpm_rowgen         rowgen;
  lpm_stream_model   model;
  int                failures;
  longint            cycle;
  longint            cycle_limit;
  realtime           period = 0.0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d)", text, cycle);
    if (failures >= 20)
      $fatal(1, "BENCH FAIL: too many failures");
  endfunction

  function automatic void fatal(string text);
    $display("BENCH FAIL: %s (cycle %0d)", text, cycle);
    $fatal(1, "BENCH FAIL");
  endfunction

  // =========================================================================
  // Clock
  // =========================================================================
  initial begin
    clk = 1'b0;
    wait (period > 0.0);
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // =========================================================================
  // Row source
  // =========================================================================
  lpm_item_t source[$];
  lpm_item_t current;
  bit        loaded;
  int        gap_left;
  bit        source_block;
  int        source_idle_percent;
  logic      source_valid;
  longint    beats_taken;
  longint    bytes_beats_taken;
  longint    mark_cycle[int];
  longint    mark_offers[int];
  longint    first_take_cycle;
  longint    release_cycle;
  bit        release_pending;
  longint    offer_cycles;
  int        stall_run;

  assign s_axis_row_tvalid = source_valid & ~source_block;

  function automatic void take(lpm_item_t item);
    model.consume(item.data, item.keep, item.user, item.last);
    while (model.problems.size() > 0)
      fail({"stimulus: ", model.problems.pop_front()});
    beats_taken++;
    if (item.user == USER_BYTES)
      bytes_beats_taken++;
    if (item.mark != 0) begin
      mark_cycle[item.mark]  = cycle;
      mark_offers[item.mark] = offer_cycles;
    end
    // Edges are counted from the first one after rst_n rises
    if (release_pending) begin
      release_pending  = 1'b0;
      first_take_cycle = cycle + 1;
      if (first_take_cycle - release_cycle < SWEEP_CYCLES)
        fail($sformatf("beat taken at edge %0d after reset release, before the valid sweep can end",
                       first_take_cycle - release_cycle));
    end
  endfunction

  // Source and monitor sample the ports in always blocks: a process resumed
  // from an event control inside an initial block can see values after the
  // design's nonblocking updates of the same edge.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    if (s_axis_row_tvalid && s_axis_row_tready) begin
      take(current);
      loaded = 1'b0;
    end

    if (!loaded && source.size() > 0) begin
      current  = source.pop_front();
      gap_left = current.gap;
      loaded   = 1'b1;
      if (source_idle_percent > 0 && jitter.chance(source_idle_percent))
        gap_left += jitter.range(1, 4);
    end

    if (loaded && gap_left > 0) begin
      gap_left--;
      source_valid <= 1'b0;
    end else if (loaded) begin
      source_valid     <= 1'b1;
      s_axis_row_tdata <= current.data;
      s_axis_row_tkeep <= current.keep;
      s_axis_row_tuser <= current.user;
      s_axis_row_tlast <= current.last;
    end else begin
      source_valid <= 1'b0;
    end

    // Offered and refused, for stall detection and rate windows
    if (s_axis_row_tvalid && !s_axis_row_tready)
      stall_run++;
    else
      stall_run = 0;
    if (s_axis_row_tvalid)
      offer_cycles++;
  end

  // =========================================================================
  // Bitmap sink and checker
  // =========================================================================
  typedef enum int {SINK_READY, SINK_HOLD, SINK_RANDOM} sink_mode_t;

  sink_mode_t  sink_mode;
  int          sink_percent;
  lpm_word_t   received[$];
  longint      words_checked;
  int          mismatches;
  bit          held;
  logic [72:0] held_word;
  int          reset_edges;
  bit          watch_word;
  bit          trace_words;
  int          watch_batch;
  int          watch_index;
  realtime     watch_time;
  longint      ready_low_run;
  longint      ready_low_max;
  longint      batch_done_cycle[int];

  always @(posedge clk) begin
    case (sink_mode)
      SINK_HOLD:   m_axis_bm_tready <= 1'b0;
      SINK_RANDOM: m_axis_bm_tready <= jitter.chance(sink_percent);
      default:     m_axis_bm_tready <= 1'b1;
    endcase
  end

  function automatic void compare();
    lpm_word_t expected;
    lpm_word_t actual;
    while (model.words.size() > 0 && received.size() > 0) begin
      expected = model.words.pop_front();
      actual   = received.pop_front();
      words_checked++;
      if (expected.data !== actual.data || expected.keep !== actual.keep || expected.last !== actual.last) begin
        mismatches++;
        fail($sformatf("batch %0d word %0d: got data %016h keep %02h last %0d, expected %016h keep %02h last %0d (rows %0d+ differ at bits %016h)",
                       expected.batch, expected.word, actual.data, actual.keep, actual.last,
                       expected.data, expected.keep, expected.last, 64 * expected.word,
                       actual.data ^ expected.data));
      end
      if (expected.last)
        batch_done_cycle[expected.batch] = cycle;
      if (trace_words)
        $display("word batch %0d index %0d at cycle %0d", expected.batch, expected.word, cycle);
      if (watch_word && expected.batch == watch_batch && expected.word == watch_index) begin
        watch_word = 1'b0;
        watch_time = $realtime;
      end
    end
  endfunction

  always @(posedge clk) begin
    lpm_word_t word;

    // Nothing accepted or offered while rst_n is low
    if (!rst_n) begin
      if (reset_edges >= RESET_EDGES && s_axis_row_tready)
        fail($sformatf("s_axis_row_tready high at edge %0d after rst_n fell", reset_edges + 1));
      if (reset_edges >= RESET_EDGES && m_axis_bm_tvalid)
        fail($sformatf("m_axis_bm_tvalid high at edge %0d after rst_n fell", reset_edges + 1));
      reset_edges++;
      held = 1'b0;
    end else begin
      reset_edges = 0;

      // Output held until taken
      if (held && (!m_axis_bm_tvalid || {m_axis_bm_tdata, m_axis_bm_tkeep, m_axis_bm_tlast} !== held_word))
        fail($sformatf("bitmap word changed or withdrawn before tready: %019h became valid %0d %019h",
                       held_word, m_axis_bm_tvalid, {m_axis_bm_tdata, m_axis_bm_tkeep, m_axis_bm_tlast}));
      held      = m_axis_bm_tvalid && !m_axis_bm_tready;
      held_word = {m_axis_bm_tdata, m_axis_bm_tkeep, m_axis_bm_tlast};

      // Stretches of input not ready
      if (!s_axis_row_tready) begin
        ready_low_run++;
        if (ready_low_run > ready_low_max)
          ready_low_max = ready_low_run;
      end else begin
        ready_low_run = 0;
      end
    end

    if (m_axis_bm_tvalid && m_axis_bm_tready) begin
      word.data  = m_axis_bm_tdata;
      word.keep  = m_axis_bm_tkeep;
      word.last  = m_axis_bm_tlast;
      word.batch = -1;
      word.word  = -1;
      received.push_back(word);
    end
    compare();
  end

  /* verilator lint_on BLKSEQ */

  // =========================================================================
  // Watchdog
  // =========================================================================
  always @(posedge clk) begin
    if (cycle > cycle_limit)
      fatal($sformatf("watchdog: test %s still running after %0d cycles (%0d words checked, %0d expected waiting, %0d items queued)",
                      test_name, cycle, words_checked, model.words.size(), source.size()));
  end

  // =========================================================================
  // Traffic tasks
  // =========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void send(lpm_items_t items);
    foreach (items[i])
      source.push_back(items[i]);
  endfunction

  function automatic void send_pattern(lpm_pattern_t p);
    send(config_items(pattern_packet(p)));
    rowgen.use_pattern(p);
  endfunction

  function automatic void send_like(string text, bit fold);
    send_pattern(like_compile(text, fold));
  endfunction

  function automatic void send_batch(lpm_batch batch, int lead = 64, int spacing = 0);
    send(serialize(batch, lead, spacing));
  endfunction

  // Rows from the current pattern with lengths in [shortest, longest]
  function automatic lpm_batch random_batch(int rows, int shortest, int longest, int plant = 50);
    lpm_batch   batch;
    lpm_bytes_t row;
    batch = new();
    for (int r = 0; r < rows; r++) begin
      row = rowgen.row(random.range(shortest, longest), plant);
      batch.add_row(row);
    end
    return batch;
  endfunction

  // Short rows with some of 600 to 1,200 bytes, which take many beats
  function automatic lpm_batch mixed_batch(int rows);
    lpm_batch   batch;
    lpm_bytes_t row;
    batch = new();
    for (int r = 0; r < rows; r++) begin
      row = rowgen.row(random.chance(15) ? random.range(600, 1200) : random.range(0, 60), 50);
      batch.add_row(row);
    end
    return batch;
  endfunction

  task automatic wait_source_empty();
    while (source.size() > 0 || loaded)
      @(posedge clk);
  endtask

  // Every beat taken and every expected word received and checked
  task automatic wait_idle();
    wait_source_empty();
    while (model.words.size() > 0)
      @(posedge clk);
    if (model.open)
      fail("stimulus: a batch is still open at the end of a step");
  endtask

  task automatic wait_taken(longint count);
    while (beats_taken < count)
      @(posedge clk);
  endtask

  // Asynchronous assertion away from the clock edge. The source drops
  // TVALID with rst_n and offers again once the reset has reached the
  // datapath; what was in flight is checked as far as it reached the
  // output, then dropped.
  task automatic reset_assert();
    @(posedge clk);
    #(period * 0.37);
    rst_n        = 1'b0;
    source_block = 1'b1;
    repeat (RESET_EDGES)
      @(posedge clk);
    #(period * 0.1);
    compare();
    if (received.size() > 0)
      $display("reset: %0d words of the open batch were out before rst_n", received.size());
    received.delete();
    model.words.delete();
    model.reset();
    source.delete();
    loaded = 1'b0;
    rowgen.use_pattern(pattern_any());
    @(posedge clk);
    #(period * 0.1);
    source_block = 1'b0;
  endtask

  task automatic reset_release();
    @(posedge clk);
    #(period * 0.61);
    rst_n           = 1'b1;
    release_cycle   = cycle;
    release_pending = 1'b1;
  endtask

  task automatic reset_pulse(int low_cycles);
    reset_assert();
    cycles(low_cycles);
    reset_release();
  endtask

  // =========================================================================
  // TAP tasks
  // =========================================================================
  task automatic check_idcode(string when);
    logic [63:0] value;
    tap.shift_dr(32, '0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE %s: read %08h, expected %08h", when, value[31:0], IDCODE));
    else
      $display("TAP: IDCODE %08h %s", value[31:0], when);
  endtask

  task automatic check_bypass(logic [3:0] instruction);
    logic [63:0] value;
    logic [15:0] data;
    data = 16'hB2C5;
    tap.load_ir(instruction);
    tap.shift_dr(17, {47'd0, 1'b0, data}, value);
    if (value[0] !== 1'b0 || value[16:1] !== data)
      fail($sformatf("BYPASS with IR %04b: shifted %05h out for %04h in", instruction, value[16:0], data));
  endtask

  task automatic check_flags(string when);
    logic [63:0] value;
    tap.shift_dr(8, '0, value);
    if (value[7:0] !== {2'b00, model.flags})
      fail($sformatf("ERR_STATUS %s: read %08b, expected %08b", when, value[7:0], {2'b00, model.flags}));
    else
      $display("TAP: ERR_STATUS %08b %s", value[7:0], when);
  endtask

  task automatic mbist_start();
    logic [63:0] value;
    tap.load_ir(tap.IR_MBIST_START);
    tap.shift_dr(1, 64'd1, value);
    if (value[0] !== 1'b0)
      fail("MBIST_START captured 1");
  endtask

  // Poll MBIST_STATUS until done; 24 bits: done, any fail, 22 per-SRAM fails
  task automatic mbist_wait(output logic [23:0] status, input int polls);
    logic [63:0] value;
    tap.load_ir(tap.IR_MBIST_STATUS);
    for (int i = 0; i < polls; i++) begin
      tap.shift_dr(24, '0, value);
      status = value[23:0];
      if (status[0])
        return;
      tap.idle(20);
    end
    fail($sformatf("MBIST not done after %0d status reads (status %06h)", polls, status));
  endtask

  task automatic mbist_check(logic [23:0] status, string when);
    if (status[0] !== 1'b1 || status[23:1] !== '0)
      fail($sformatf("MBIST %s: status %06h, expected done with no fail", when, status));
    else
      $display("TAP: MBIST %s passed, status %06h", when, status);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  // -------------------------------------------------------------------------
  // workload: sustained traffic and the stream_bpc figure
  // -------------------------------------------------------------------------
  longint workload_beats = 6000;

  function automatic int workload_length();
    int pick;
    pick = random.range(0, 999);
    if (pick < 8)
      return random.range(1024, 2048);
    if (pick < 130)
      return random.range(112, 400);
    return random.range(16, 112);
  endfunction

  task automatic test_workload();
    lpm_batch   batch;
    lpm_bytes_t row;
    lpm_items_t items;
    lpm_items_t stream;
    longint     total;
    longint     first;
    longint     last;
    longint     window;
    real        figure;
    int         rows;
    longint     bytes;

    cycle_limit = 80000;
    send_like("%ab_c%de%", 1'b1);
    rows  = 0;
    bytes = 0;
    while (longint'(stream.size()) < workload_beats) begin
      batch = new();
      for (int r = random.range(400, 1500); r > 0; r--) begin
        row = rowgen.row(workload_length(), 40);
        batch.add_row(row);
      end
      items = serialize(batch, 48, 3);
      foreach (items[i])
        stream.push_back(items[i]);
      rows  += batch.rows();
      bytes += longint'(batch.data.size());
    end
    total = longint'(stream.size());

    // Steady-state window, well inside the stream
    first = total / 6;
    last  = total - total / 12;
    stream[first].mark = 1;
    stream[last].mark  = 2;
    send(stream);
    while (!mark_cycle.exists(2))
      @(posedge clk);
    window = mark_cycle[2] - mark_cycle[1];
    figure = 64.0 * real'(last - first) / real'(window);
    if (mark_offers[2] - mark_offers[1] != window)
      fail("workload: the source did not offer a beat in every cycle of the window");
    $display("workload: %0d rows of %0.1f bytes on average, %0d beats, window of %0d beats in %0d cycles",
             rows, real'(bytes) / real'(rows), total, last - first, window);
    if (bytes < 64 * rows)
      fail("workload: rows average under 64 bytes");
    $display("FIGURE stream_bpc %0.2f", figure);
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // virus: every engine busy on partial matches at the full input rate
  // -------------------------------------------------------------------------
  localparam byte unsigned VIRUS_EVEN = 8'h55;
  localparam byte unsigned VIRUS_ODD  = 8'hAA;

  // Beats taken before the window opens, and beats still to send after it
  localparam int VIRUS_LEAD_BEATS = 640;
  localparam int VIRUS_TAIL_BEATS = 512;

  // Rows finished in the window must average 58 B/cycle, so the 64 engines
  // together idle at most 9.4% of it
  localparam real VIRUS_LEAST_BPC = 58.0;

  int     virus_row_bytes  = 256;
  int     virus_swap_bytes = 64;
  int     virus_cycles     = 6000;
  bit     virus_open       = 1'b0;
  longint virus_idle_input;
  longint virus_unoffered;
  longint virus_words;
  longint virus_first_word;
  longint virus_last_word;

  // A byte and its complement alternate along the buffer and swap places
  // every virus_swap_bytes, so the engine's byte and match vector switch
  // every cycle and each input lane switches between beats
  function automatic byte unsigned virus_byte(int unsigned at);
    return ((at ^ (at / virus_swap_bytes)) & 1) ? VIRUS_ODD : VIRUS_EVEN;
  endfunction

  // One segment of 64 alternating characters, so that a partial match can
  // fill the whole state register
  function automatic lpm_pattern_t virus_pattern();
    lpm_pattern_t p;
    p         = pattern_any();
    p.count   = 4'd1;
    p.ends[0] = 6'd63;
    for (int position = 0; position < 64; position++)
      p.chars[position] = (position % 2 == 0) ? VIRUS_EVEN : VIRUS_ODD;
    return p;
  endfunction

  function automatic lpm_bytes_t virus_row(int unsigned start, int length);
    lpm_bytes_t text;
    for (int k = 0; k < length; k++)
      text.push_back(virus_byte(start + k));
    return text;
  endfunction

  // Transfers and bitmap words inside the window
  always @(posedge clk) begin
    if (virus_open) begin
      if (!s_axis_row_tvalid || !s_axis_row_tready)
        virus_idle_input++;
      if (!s_axis_row_tvalid)
        virus_unoffered++;
      if (m_axis_bm_tvalid && m_axis_bm_tready) begin
        if (virus_words == 0)
          virus_first_word = cycle;
        virus_last_word = cycle;
        virus_words++;
      end
    end
  end

  task automatic test_virus();
    lpm_pattern_t p;
    lpm_batch     batch;
    lpm_bytes_t   row;
    int           rows;
    int           length;
    longint       first_beat;
    realtime      start_time;
    real          rate;

    void'($value$plusargs("virus_row_bytes=%d", virus_row_bytes));
    void'($value$plusargs("virus_swap_bytes=%d", virus_swap_bytes));
    void'($value$plusargs("virus_cycles=%d", virus_cycles));
    cycle_limit = virus_cycles + 30000;

    p = virus_pattern();
    send_pattern(p);

    // Lengths one under and one over the mean in turn, so that consecutive
    // end offsets differ in many bits
    rows  = (VIRUS_LEAD_BEATS + virus_cycles + VIRUS_TAIL_BEATS) * 64 / virus_row_bytes;
    rows += rows % 2;
    batch = new();
    for (int r = 0; r < rows; r++) begin
      length = virus_row_bytes + ((r % 2 == 0) ? -1 : 1);
      row    = virus_row(batch.data.size(), length);
      batch.add_row(row);
    end
    wait_source_empty();
    first_beat = beats_taken;
    send_batch(batch, 48, 3);

    // Window
    while (beats_taken - first_beat < VIRUS_LEAD_BEATS)
      @(posedge clk);
    virus_idle_input = 0;
    virus_unoffered  = 0;
    virus_words      = 0;
    virus_open       = 1'b1;
    start_time       = $realtime;
    cycles(virus_cycles);
    virus_open = 1'b0;
    $display("FIGURE virus_start_ns %0.2f", start_time / 1.0ns);
    $display("FIGURE virus_end_ns %0.2f", $realtime / 1.0ns);

    // Input every cycle, and rows finished near the engines' full rate
    if (virus_idle_input != 0)
      fail($sformatf("virus: no beat taken in %0d cycles of the window (%0d of them with none offered)",
                     virus_idle_input, virus_unoffered));
    if (virus_words < 3) begin
      fail($sformatf("virus: %0d bitmap words in the window", virus_words));
    end else begin
      rate = 64.0 * real'(virus_row_bytes) * real'(virus_words - 1) / real'(virus_last_word - virus_first_word);
      $display("virus: %0d rows of %0d bytes, %0d bitmap words in the window, rows finished at %0.2f B/cycle",
               rows, virus_row_bytes, virus_words, rate);
      if (rate < VIRUS_LEAST_BPC)
        fail($sformatf("virus: rows finished at %0.2f B/cycle in the window, under %0.1f", rate, VIRUS_LEAST_BPC));
    end
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // patterns: pattern limits and configuration changes
  // -------------------------------------------------------------------------
  // Random chars at wildcard positions and past the last segment, which the
  // block must ignore
  function automatic lpm_pattern_t scramble(lpm_pattern_t p);
    int last;
    last = (p.count == 0) ? -1 : int'(p.ends[int'(p.count) - 1]);
    for (int i = 0; i < 64; i++)
      if (p.wildcard_mask[i] || i > last)
        p.chars[i] = 8'(random.next());
    for (int s = int'(p.count); s < 8; s++)
      p.ends[s] = 6'(random.next());
    return p;
  endfunction

  function automatic lpm_pattern_t random_pattern();
    lpm_pattern_t p;
    int           count;
    int           total;
    int           position;
    byte unsigned letters[$];
    letters = '{"a", "b", "c", "A", "x", 8'hE9, 8'hC9, "@", "`"};
    p       = pattern_any();
    count   = random.range(1, 8);
    total   = random.range(count, random.chance(30) ? 64 : 3 * count);
    p.count = 4'(count);
    position = 0;
    for (int s = 0; s < count; s++) begin
      int size;
      size = (s == count - 1) ? total - position - (count - 1 - s) : random.range(1, (total - position) - (count - 1 - s));
      if (size > total - position - (count - 1 - s))
        size = total - position - (count - 1 - s);
      for (int k = 0; k < size; k++) begin
        if (random.chance(15))
          p.wildcard_mask[position] = 1'b1;
        p.chars[position] = letters[random.range(0, letters.size() - 1)];
        position++;
      end
      p.ends[s] = 6'(position - 1);
    end
    p.start_anchor = random.chance(40);
    p.end_anchor   = random.chance(40);
    p.fold         = random.chance(50);
    return p;
  endfunction

  task automatic pattern_case(lpm_pattern_t p, int rows, int shortest, int longest);
    lpm_batch batch;
    send_pattern(scramble(p));
    rowgen.use_pattern(p);
    batch = random_batch(rows, shortest, longest, 50);
    send_batch(batch);
  endtask

  task automatic like_case(string text, bit fold, int rows, int shortest, int longest);
    pattern_case(like_compile(text, fold), rows, shortest, longest);
  endtask

  // Rows given literally
  task automatic literal_case(string text, bit fold, string rows[$]);
    lpm_batch   batch;
    lpm_bytes_t row;
    send_like(text, fold);
    batch = new();
    foreach (rows[r]) begin
      row.delete();
      for (int i = 0; i < rows[r].len(); i++)
        row.push_back(rows[r][i]);
      batch.add_row(row);
    end
    send_batch(batch);
  endtask

  task automatic test_patterns();
    lpm_pattern_t p;
    string        long_text;

    cycle_limit = 120000;
    source_idle_percent = 5;
    sink_mode    = SINK_RANDOM;
    sink_percent = 70;

    // Reset pattern: every row matches
    begin
      lpm_batch batch;
      batch = random_batch(70, 0, 40);
      send_batch(batch);
    end

    // Anchors and exact forms
    literal_case("abc", 1'b0, '{"abc", "", "ab", "abcd", "xabc", "ABC", "abc", "abcabc"});
    literal_case("abc%", 1'b0, '{"abc", "abcx", "xabc", "ab", "abcabc", "aabc"});
    literal_case("%abc", 1'b0, '{"abc", "xabc", "abcx", "bc", "abcabc", "ababc"});
    literal_case("%ab%ba%", 1'b0, '{"aba", "abba", "abxba", "baab", "ab ba", "abab"});
    literal_case("%ab%b", 1'b0, '{"ab", "abb", "abxb", "bab", "abbb", "b"});
    literal_case("a_c", 1'b0, '{"abc", "abcc", "ac", "a c", "aXc", "a\tc"});
    literal_case("%aab%", 1'b0, '{"aaab", "aab", "aaaab", "abab", "aaba", "aa"});
    literal_case("_", 1'b0, '{"", "a", "ab", "_", "  "});
    literal_case("%_%", 1'b0, '{"", "a", "ab"});
    literal_case("___%", 1'b0, '{"", "ab", "abc", "abcd"});
    literal_case("%a%b%c%d%e%f%g%h%", 1'b0, '{"abcdefgh", "hgfedcba", "aabbccddeeffgghh", "abcdefg", "xaxbxcxdxexfxgxhx"});
    literal_case("%a%a%a%", 1'b0, '{"aa", "aaa", "abaca", "a"});

    // Case folding: ASCII A to Z only
    literal_case("%HeLLo%", 1'b1, '{"hello", "HELLO", "say hello!", "hellO", "hel lo", "HELL0"});
    literal_case("%HeLLo%", 1'b0, '{"hello", "HeLLo", "xHeLLox", "HELLO"});
    literal_case("%@[%", 1'b1, '{"@[", "`{", "`[", "@{", "x@[y"});
    literal_case("%ayz%", 1'b1, '{"AYZ", "aYz", "ayZ", "Ayz", "ay", "AY[", "ayz"});
    like_case("%yz%az%", 1'b1, 96, 0, 40);
    begin
      string folded[$];
      for (int r = 0; r < 200; r++)
        folded.push_back((r % 3 == 0) ? "xYZ" : ((r % 3 == 1) ? "Yzq" : "yZY"));
      literal_case("%yz%", 1'b1, folded);
    end
    literal_case("%\xc9t\xc9%", 1'b1, '{"\xc9t\xc9", "\xe9t\xe9", "\xc9T\xc9", "\xe9T\xc9"});

    // Empty pattern and '%': no segments, every row matches
    literal_case("", 1'b0, '{"", "a", "anything"});
    literal_case("%", 1'b0, '{"", "b", "%"});
    literal_case("%%%", 1'b1, '{"", "c"});

    // 64 positions in 8 segments, both anchors
    long_text = "ab_defgh%ijklmnop%qrstu_wx%yzABCDEF%GHIJKLMN%OPQRSTUV%WXYZ0123%456789+_";
    like_case(long_text, 1'b1, 80, 64, 260);
    like_case(long_text, 1'b0, 60, 0, 200);

    // Every position must hold its own character: near misses at each of
    // the 64 positions, in rows long enough to keep every engine of every
    // tile busy, so that each engine meets them
    begin
      string exact;
      string filler;
      string near[$];
      exact  = "0123456789abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ+/";
      filler = "";
      for (int i = 0; i < 160; i++)
        filler = {filler, "."};
      for (int lap = 0; lap < 16; lap++) begin
        near.push_back({filler, exact, filler});
        for (int position = 0; position < 64; position++) begin
          string row;
          row = exact;
          row[position] = "#";
          near.push_back({filler, row, filler});
        end
      end
      literal_case({"%", exact, "%"}, 1'b0, near);
    end

    // 64 positions in one segment
    like_case("%abcdefghijklmnopqrstuvwxyz0123456789abcdefghijklmnopqrstuvwxyz01%", 1'b0, 60, 50, 300);
    like_case("abcdefghijklmnopqrstuvwxyz0123456789abcdefghijklmnopqrstuvwxyz01", 1'b1, 40, 62, 66);

    // Eight one-position segments, one after another
    like_case("%a%b%a%b%a%b%a%b%", 1'b0, 80, 0, 40);
    like_case("a%b%c%d%e%f%g%h", 1'b1, 80, 0, 60);

    // Configuration changes: back to back, and an invalid packet
    send_like("%zz%", 1'b0);
    send_like("%ab_%", 1'b0);
    begin
      lpm_batch batch;
      batch = random_batch(100, 0, 30);
      send_batch(batch);
    end

    // Random patterns
    for (int i = 0; i < 24; i++) begin
      p = random_pattern();
      pattern_case(p, random.range(20, 90), 0, random.chance(30) ? 200 : 60);
    end

    // Back to the reset pattern
    pattern_case(pattern_any(), 40, 0, 20);
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // batches: batch ends, partial words and empty rows
  // -------------------------------------------------------------------------
  task automatic test_batches();
    lpm_batch   batch;
    lpm_items_t items;
    lpm_bytes_t row;
    int         sizes[$];

    cycle_limit = 100000;
    sink_mode    = SINK_RANDOM;
    sink_percent = 80;
    send_like("%a_b%", 1'b1);

    // Batches whose bytes end inside a 16-byte word, each followed at once
    // by another batch
    sizes = '{1, 15, 17, 37, 63, 65, 100, 1000, 1023, 129, 5};
    foreach (sizes[i]) begin
      batch = new();
      while (batch.data.size() < sizes[i]) begin
        int length;
        length = random.range(1, 40);
        if (batch.data.size() + length > sizes[i])
          length = sizes[i] - batch.data.size();
        row = rowgen.row(length, 60);
        batch.add_row(row);
      end
      send_batch(batch);
    end

    // A 100-row batch, a new configuration, a second batch
    batch = random_batch(100, 0, 50);
    send_batch(batch);
    send_like("%b_a%", 1'b0);
    batch = random_batch(100, 0, 50);
    send_batch(batch);

    // A batch of 100 empty rows: no byte beat, the last offsets beat ends it
    batch = new();
    batch.add_empty_rows(100);
    send_batch(batch);
    send_like("%ba%", 1'b0);

    // Rows 0 to 15 with bytes, rows 16 to 19 empty, described by an offsets
    // beat after the byte TLAST
    batch = random_batch(16, 1, 30);
    batch.add_empty_rows(4);
    items = serialize(batch, 0, 0);
    if (items[items.size() - 1].user != USER_OFFSETS)
      fatal("batches: trailing offsets beat not last");
    send(items);
    batch = random_batch(20, 0, 10);
    send_batch(batch);

    // Bytes of rows 16 to 31 ahead of the offsets beat that describes them
    batch = random_batch(32, 1, 20);
    items.delete();
    items.push_back(offsets_item(batch, 0));
    for (int n = 0; n < (batch.data.size() + 63) / 64; n++)
      items.push_back(bytes_item(batch, n));
    items.push_back(offsets_item(batch, 1));
    send(items);

    // Row counts around word and byte boundaries
    sizes = '{1, 7, 8, 9, 63, 64, 65, 127, 128, 129, 200};
    foreach (sizes[i]) begin
      batch = random_batch(sizes[i], 0, 12);
      send_batch(batch);
    end

    // Empty batches mixed with ordinary ones
    for (int i = 0; i < 6; i++) begin
      batch = new();
      batch.add_empty_rows(random.range(1, 40));
      send_batch(batch);
      batch = random_batch(random.range(1, 30), 0, 20);
      send_batch(batch);
    end

    // Many short batches, enough for row tags to wrap the 16,384 lap
    for (int i = 0; i < 140; i++) begin
      batch = random_batch(random.range(1, 3), 0, 8);
      send_batch(batch);
    end
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // errors: error rows, protocol errors and ERR_STATUS
  // -------------------------------------------------------------------------
  task automatic test_errors();
    lpm_batch     batch;
    lpm_items_t   items;
    lpm_bytes_t   row;
    lpm_pattern_t p;
    int           length;

    cycle_limit = 120000;
    sink_mode    = SINK_RANDOM;
    sink_percent = 80;
    tap.load_ir(tap.IR_ERR_STATUS);
    check_flags("after reset");

    send_like("%a_c%", 1'b0);
    batch = random_batch(30, 0, 20);
    send_batch(batch);

    // TUSER 3 between batches and inside one
    begin
      lpm_item_t bad;
      bad = make_item(random.wide(), '1, USER_ERROR, 1'b0);
      send('{bad});
      batch = random_batch(40, 10, 60);
      items = serialize(batch, 64, 0);
      bad.last = 1'b1;
      items.insert(items.size() / 2, bad);
      send(items);
    end
    wait_idle();
    check_flags("after TUSER 3");

    // A 70,000-byte row in mid-batch, ordinary rows after it
    batch = new();
    for (int r = 0; r < 10; r++) begin
      row = rowgen.row(random.range(0, 40), 50);
      batch.add_row(row);
    end
    batch.add_filled_row(70000, "a");
    for (int r = 0; r < 30; r++) begin
      row = rowgen.row(random.range(0, 40), 50);
      batch.add_row(row);
    end
    send_batch(batch, 1023, 0);
    batch = random_batch(50, 0, 40);
    send_batch(batch);
    wait_idle();
    check_flags("after a 70,000-byte row");

    // Ends 100, 50, 150 and 150 bytes: row 1 falls, row 2 follows it
    batch = new();
    row = rowgen.row(150, 50);
    foreach (row[i])
      batch.data.push_back(row[i]);
    batch.ends = '{100, 50, 150};
    send(serialize_offsets_first(batch));
    batch = random_batch(40, 0, 40);
    send_batch(batch);
    wait_idle();
    check_flags("after a falling offset");

    // A backwards offset in mid-batch, ordinary rows after it, and a batch
    // after that
    batch = random_batch(20, 5, 40);
    length = batch.data.size();
    row = rowgen.row(60, 50);
    foreach (row[i])
      batch.data.push_back(row[i]);
    batch.ends.push_back(length - 7);
    for (int r = 0; r < 25; r++) begin
      row = rowgen.row(random.range(0, 40), 50);
      batch.add_row(row);
    end
    send(serialize_offsets_first(batch));
    batch = random_batch(60, 0, 40);
    send_batch(batch);

    // An end offset with bit 31 set
    batch = random_batch(5, 5, 30);
    length = batch.data.size();
    row = rowgen.row(20, 50);
    foreach (row[i])
      batch.data.push_back(row[i]);
    batch.ends.push_back(32'h8000_0000 | (length + 20));
    for (int r = 0; r < 10; r++) begin
      row = rowgen.row(random.range(0, 40), 50);
      batch.add_row(row);
    end
    send(serialize_offsets_first(batch));
    batch = random_batch(20, 0, 40);
    send_batch(batch);

    // Error rows stay 0 under a pattern with no segments
    send_pattern(pattern_any());
    batch = random_batch(12, 0, 30);
    length = batch.data.size();
    batch.ends.push_back(length - 3);
    batch.ends.push_back(length + 5);
    send(serialize_offsets_first(batch));
    send_like("%a_c%", 1'b0);
    wait_idle();
    check_flags("after backwards and bit-31 offsets");

    // Short rows: ends past the bytes the batch delivered by its TLAST
    batch = new();
    row = rowgen.row(120, 60);
    foreach (row[i])
      batch.data.push_back(row[i]);
    batch.ends = '{40, 90, 120, 200, 260};
    send(serialize_offsets_first(batch));
    batch = random_batch(30, 0, 40);
    send_batch(batch);
    wait_idle();
    check_flags("after short rows");

    // Protocol: byte beats outside a batch, a configuration inside one,
    // offsets beats with TKEEP of no group or of a gap
    send('{make_item(random.wide(), '1, USER_BYTES, 1'b0)});
    send('{make_item(random.wide(), 64'hFF, USER_BYTES, 1'b1)});
    wait_idle();
    check_flags("after a byte beat outside a batch");
    batch = random_batch(50, 10, 60);
    items = serialize(batch, 64, 0);
    p = like_compile("%zzz%", 1'b0);
    begin
      lpm_items_t packet;
      packet = config_items(pattern_packet(p));
      items.insert(items.size() / 2, packet[1]);
      items.insert(items.size() / 2, packet[0]);
    end
    send(items);
    send('{make_item('0, 64'h0, USER_OFFSETS, 1'b1)});
    send('{make_item('0, 64'h0000_0000_0000_0F0F, USER_OFFSETS, 1'b0)});
    batch = random_batch(40, 0, 40);
    send_batch(batch);

    wait_idle();
    check_flags("after protocol errors");

    // Invalid configurations keep the pattern: nine segments, falling ends
    p = like_compile("%q%", 1'b0);
    p.count = 4'd9;
    send(config_items(pattern_packet(p)));
    batch = random_batch(30, 0, 40);
    send_batch(batch);
    p = like_compile("%ab%cd%ef%", 1'b0);
    p.ends[2] = p.ends[1];
    send(config_items(pattern_packet(p)));
    batch = random_batch(30, 0, 40);
    send_batch(batch);
    wait_idle();
    check_flags("after invalid configurations");

    // Packets broken off, from cleared flags. The beat that breaks a packet
    // is taken on its own, so an offsets beat opens its batch under the
    // pattern kept, and a second first beat begins a packet of its own.
    reset_pulse(10);
    send_like("%a_c%", 1'b0);
    batch = random_batch(20, 0, 40);
    send_batch(batch);
    wait_idle();
    check_flags("after rst_n");
    p = like_compile("%zzz%", 1'b0);
    begin
      lpm_items_t packet;
      lpm_items_t other;
      packet = config_items(pattern_packet(p));
      batch = random_batch(40, 0, 40);
      items = serialize(batch, 64, 0);
      items.push_front(packet[0]);
      send(items);
      wait_idle();
      check_flags("after a packet broken off by an offsets beat");

      send('{packet[0], make_item(random.wide(), '1, USER_ERROR, 1'b0)});
      send('{packet[0], make_item(random.wide(), '1, USER_BYTES, 1'b1)});
      send('{make_item(packet[0].data, '1, USER_CONFIG, 1'b1)});
      batch = random_batch(40, 0, 40);
      send_batch(batch);
      wait_idle();
      check_flags("after packets broken off by TUSER 3, bytes and TLAST");

      other = config_items(pattern_packet(like_compile("%b_d%", 1'b1)));
      send('{packet[0], other[0], other[1]});
      rowgen.use_pattern(like_compile("%b_d%", 1'b1));
      batch = random_batch(60, 0, 40);
      send_batch(batch);
      wait_idle();
      check_flags("after a packet broken off by another packet");
    end
  endtask

  // -------------------------------------------------------------------------
  // backpressure: output held past the reorder window
  // -------------------------------------------------------------------------
  int long_row_bytes    = 16000;
  int dropped_row_bytes = 100000;

  // Whole pages, so that the next batch starts on a page boundary
  function automatic void pad_to_page(lpm_batch batch);
    int rest;
    rest = batch.data.size() % 1024;
    if (rest != 0)
      batch.add_filled_row(1024 - rest, "#");
  endfunction

  // Output held and the reorder window filled with one-byte rows
  task automatic fill_window();
    lpm_batch filler;
    sink_mode = SINK_HOLD;
    filler = new();
    for (int r = 0; r < WINDOW_ROWS; r++)
      filler.add_filled_row(1, "#");
    send_batch(filler, 256, 0);
    wait_source_empty();
  endtask

  task automatic test_backpressure();
    lpm_batch   batch;
    lpm_bytes_t row;
    longint     taken_before;
    int         length;

    cycle_limit = 120000;
    send_like("%ab%", 1'b0);

    // Row 100, in the second half of the first group of 128, is long; rows
    // 8,192 on are empty, so a tag issued too early resolves at once
    sink_mode = SINK_HOLD;
    batch = new();
    for (int r = 0; r < 8400; r++) begin
      if (r == 100) begin
        row = rowgen.row(long_row_bytes, 100);
        batch.add_row(row);
      end else if (r >= WINDOW_ROWS && r < WINDOW_ROWS + 80) begin
        batch.add_empty_rows(1);
      end else begin
        row = rowgen.row(random.range(1, 12), 30);
        batch.add_row(row);
      end
    end
    pad_to_page(batch);
    send_batch(batch, 64, 0);
    batch = random_batch(300, 0, 30);
    pad_to_page(batch);
    send_batch(batch);

    // Hold past 8,192 rows, then release
    wait_source_empty();
    cycles(1500);
    if (words_checked != 0 || received.size() != 0)
      fail("backpressure: a word was taken while tready was low");
    $display("backpressure: output released at cycle %0d", cycle);
    sink_mode = SINK_READY;
    while (words_checked < 1)
      @(posedge clk);
    sink_mode    = SINK_RANDOM;
    sink_percent = 40;
    wait_idle();

    // Random tready on ordinary traffic
    for (int i = 0; i < 6; i++) begin
      batch = random_batch(random.range(50, 300), 0, 80);
      pad_to_page(batch);
      send_batch(batch);
    end
    wait_idle();

    // Behind a held window the buffer takes 64 KiB again, so every page
    // that the traffic above used has come back. The second fill finds
    // every page used once by the first.
    for (int fill = 0; fill < 2; fill++) begin
      fill_window();
      batch = new();
      for (int r = 0; r < 200; r++) begin
        row = rowgen.row(random.range(380, 420), 30);
        batch.add_row(row);
      end
      pad_to_page(batch);
      taken_before = bytes_beats_taken;
      send_batch(batch, 48, 3);
      while (stall_run < 200 && source.size() > 0)
        @(posedge clk);
      $display("backpressure: input stopped at cycle %0d after %0d byte beats of 400-byte rows",
               cycle, bytes_beats_taken - taken_before);
      if (source.size() == 0)
        fail("backpressure: the row buffer never filled");
      if (bytes_beats_taken - taken_before < BUFFER_BYTES / 64)
        fail($sformatf("backpressure: the buffer held only %0d byte beats of %0d",
                       bytes_beats_taken - taken_before, BUFFER_BYTES / 64));
      sink_mode = SINK_READY;
      wait_idle();
    end

    // A long error row behind a held window: its beats are dropped as they
    // arrive and take no buffer space, so the input never stops
    fill_window();
    batch = new();
    for (int r = 0; r < 3; r++) begin
      row = rowgen.row(random.range(1, 40), 50);
      batch.add_row(row);
    end
    batch.add_filled_row(dropped_row_bytes, "a");
    for (int r = 0; r < 12; r++) begin
      row = rowgen.row(random.range(1, 40), 50);
      batch.add_row(row);
    end
    send(serialize_offsets_first(batch));
    while (stall_run < 200 && (source.size() > 0 || loaded))
      @(posedge clk);
    if (source.size() > 0 || loaded)
      fail($sformatf("backpressure: input stopped inside a %0d-byte error row behind a held window",
                     dropped_row_bytes));
    sink_mode = SINK_READY;
    wait_idle();

    // A falling end behind a held window: the beats after that row's start
    // are dropped through the byte TLAST, so the input does not stop either
    fill_window();
    batch = new();
    for (int r = 0; r < 3; r++) begin
      row = rowgen.row(random.range(1, 40), 50);
      batch.add_row(row);
    end
    length = batch.data.size();
    for (int i = 0; i < dropped_row_bytes; i++)
      batch.data.push_back("a");
    batch.ends.push_back(length - 1);
    batch.ends.push_back(length + dropped_row_bytes / 2);
    batch.ends.push_back(batch.data.size());
    send(serialize_offsets_first(batch));
    while (stall_run < 200 && (source.size() > 0 || loaded))
      @(posedge clk);
    if (source.size() > 0 || loaded)
      fail($sformatf("backpressure: input stopped inside %0d bytes after a falling end behind a held window",
                     dropped_row_bytes));
    sink_mode = SINK_READY;
    wait_idle();
    tap.load_ir(tap.IR_ERR_STATUS);
    check_flags("after long and falling rows behind a held window");
  endtask

  // -------------------------------------------------------------------------
  // offsets: offsets beats back to back and the 1,023-row lead
  // -------------------------------------------------------------------------
  task automatic test_offsets();
    lpm_batch   batch;
    lpm_bytes_t row;
    lpm_items_t items;

    cycle_limit = 60000;
    send_like("%x_y%", 1'b0);
    wait_idle();

    // 64 offsets beats, then the 1,024 byte beats of 64-byte rows
    batch = new();
    for (int r = 0; r < 1024; r++) begin
      row = rowgen.row(64, 40);
      batch.add_row(row);
    end
    items = serialize(batch, 1023, 0);
    for (int i = 0; i < 64; i++)
      if (items[i].user != USER_OFFSETS)
        fatal("offsets: first 64 beats are not all offsets beats");
    items[0].mark                = 1;
    items[items.size() - 1].mark = 2;
    mark_cycle.delete();
    send(items);
    while (!mark_cycle.exists(2))
      @(posedge clk);
    $display("offsets: 64 offsets beats then 1,024 byte beats taken at %0.2f bytes a cycle",
             64.0 * real'(items.size() - 1) / real'(mark_cycle[2] - mark_cycle[1]));
    wait_idle();

    // Offsets leading their bytes by 1,023 rows throughout
    sink_mode    = SINK_RANDOM;
    sink_percent = 60;
    batch = random_batch(3000, 0, 100);
    send_batch(batch, 1023, 0);
    batch = random_batch(100, 0, 30);
    send_batch(batch, 1023, 0);
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // longrows: long rows, one row for every engine, engines on one bank
  // -------------------------------------------------------------------------
  int long_rows    = 28;
  int spread_bytes = 960;
  int spread_gap   = 16;
  int rush_rounds  = 4;

  function automatic lpm_bytes_t needle_row(int length, int at);
    lpm_bytes_t text;
    string      needle;
    needle = "needle";
    for (int i = 0; i < length; i++)
      text.push_back("z");
    if (at >= 0)
      for (int i = 0; i < needle.len(); i++)
        text[at + i] = needle[i];
    return text;
  endfunction

  // Rows of '%a%b%c%d%e%f%g%h%' with each of the eight letters once, in
  // its own eighth of the row, over letters after 'h'. Every eighth then
  // decides the result, so a word read from the wrong place changes it.
  function automatic lpm_bytes_t spaced_row(int length);
    lpm_bytes_t text;
    int         span;
    for (int i = 0; i < length; i++)
      text.push_back(8'("i" + random.range(0, 17)));
    span = length / 8;
    for (int i = 0; i < 8; i++)
      text[span * i + random.range(0, span - 1)] = 8'("a" + i);
    return text;
  endfunction

  // One row for every engine, 256 bytes each on 256-byte boundaries and
  // all dispatchable at once, so that every engine reads the banks in turn
  // with the others. 64 KiB of rows of 128 bytes follow at shifting word
  // phases and write the banks meanwhile.
  task automatic bank_rush();
    lpm_batch   batch;
    lpm_bytes_t row;
    lpm_items_t items;
    batch = new();
    batch.add_empty_rows(16);
    for (int r = 0; r < TILES * ENGINES; r++) begin
      row = spaced_row(256);
      batch.add_row(row);
    end
    items.push_back(offsets_item(batch, 0));
    for (int n = 0; n < (batch.data.size() + 63) / 64; n++)
      items.push_back(bytes_item(batch, n));
    for (int k = 1; k < (batch.rows() + 15) / 16; k++)
      items.push_back(offsets_item(batch, k));
    send(items);
    batch = new();
    while (batch.data.size() < BUFFER_BYTES) begin
      row = spaced_row(128);
      batch.add_row(row);
      batch.add_filled_row(16 * random.range(1, 3), "z");
    end
    send_batch(batch);
    wait_idle();
  endtask

  task automatic test_longrows();
    lpm_batch   batch;
    lpm_bytes_t row;
    lpm_items_t items;
    real        rate;
    real        bound;

    cycle_limit = 100000;
    send_like("%needle%", 1'b0);

    // Uniform 4 KiB rows, which must stream at or above 65,536 / 4,096 bytes
    // a cycle. Every batch in this run is whole pages long, so batch byte
    // 1,024k opens a page.
    batch = new();
    for (int r = 0; r < long_rows; r++) begin
      row = needle_row(4096, random.chance(50) ? random.range(0, 4090) : -1);
      batch.add_row(row);
    end
    items = serialize_offsets_first(batch);
    items[2 + 16 * 64].mark = 1;
    items[items.size() - 1].mark = 2;
    send(items);
    while (!mark_cycle.exists(2))
      @(posedge clk);
    rate  = 64.0 * real'((long_rows - 16) * 64 - 1) / real'(mark_cycle[2] - mark_cycle[1]);
    bound = 65536.0 / 4096.0;
    $display("longrows: 4 KiB rows taken at %0.2f bytes a cycle, bound %0.2f", rate, bound);
    if (rate < bound)
      fail($sformatf("longrows: %0.2f bytes a cycle is below the buffer bound %0.2f", rate, bound));

    // A page opened by one beat holding a whole 64-byte row, then 200
    // cycles with nothing offered. The 4 KiB row after it has its needle
    // in that page.
    batch = new();
    row = needle_row(4096, -1);
    batch.add_row(row);
    row = needle_row(64, 20);
    batch.add_row(row);
    row = needle_row(4096, 900);
    batch.add_row(row);
    for (int r = 0; r < 4; r++) begin
      row = needle_row(4096, random.chance(50) ? random.range(0, 4090) : -1);
      batch.add_row(row);
    end
    items = serialize_offsets_first(batch);
    items[1 + 48].gap = 300;
    items[1 + 65].gap = 200;
    send(items);
    wait_idle();

    // One row for every engine. The bytes of all the rows come first, then
    // offsets beats that each describe two of them among empty rows, spaced
    // so that the load reports are current at every choice. Each row then
    // finds an engine with nothing queued, and the batch ends before any
    // engine could have run two rows in turn.
    batch = new();
    batch.add_empty_rows(16);
    for (int r = 0; r < TILES * ENGINES; r++) begin
      row = needle_row(spread_bytes, random.chance(50) ? random.range(0, spread_bytes - 6) : -1);
      if (r % 2 == 0)
        batch.add_empty_rows(14);
      batch.add_row(row);
    end
    items.delete();
    items.push_back(offsets_item(batch, 0));
    for (int n = 0; n < (batch.data.size() + 63) / 64; n++)
      items.push_back(bytes_item(batch, n));
    items.push_back(offsets_item(batch, 1));
    items[items.size() - 1].mark = 3;
    for (int k = 2; k < (batch.rows() + 15) / 16; k++) begin
      items.push_back(offsets_item(batch, k));
      items[items.size() - 1].gap = spread_gap;
    end
    send(items);
    while (!mark_cycle.exists(3))
      @(posedge clk);
    wait_idle();
    $display("longrows: %0d rows of %0d bytes done %0d cycles after their first offsets beat",
             TILES * ENGINES, spread_bytes, cycle - mark_cycle[3]);
    if (cycle - mark_cycle[3] >= 2 * spread_bytes)
      fail($sformatf("longrows: %0d rows took %0d cycles, as long as two rows in turn on one engine",
                     TILES * ENGINES, cycle - mark_cycle[3]));

    // Engines together on one bank, with input writes
    send_like("%a%b%c%d%e%f%g%h%", 1'b0);
    for (int i = 0; i < rush_rounds; i++)
      bank_rush();
  endtask

  // -------------------------------------------------------------------------
  // reset: rst_n alone and tap_trst_n alone in mid-traffic
  // -------------------------------------------------------------------------
  task automatic test_reset();
    lpm_batch    batch;
    logic [63:0] value;
    longint      taken_before;

    cycle_limit = 80000;
    sink_mode    = SINK_RANDOM;
    sink_percent = 70;

    // TAP parked on ERR_STATUS with flag 0 set; rst_n must keep the
    // instruction and clear the flag
    tap.load_ir(tap.IR_ERR_STATUS);
    send('{make_item(random.wide(), '1, USER_ERROR, 1'b0)});
    wait_idle();
    check_flags("before rst_n");

    // rst_n in mid-batch, with words still to come out
    send_like("%q_q%", 1'b1);
    for (int i = 0; i < 4; i++) begin
      batch = random_batch(300, 0, 60);
      send_batch(batch);
    end
    wait_taken(400);
    while (!model.open)
      @(posedge clk);
    reset_assert();

    // Offered from the first edge in reset: the reset pattern matches all
    batch = random_batch(100, 0, 40);
    send_batch(batch);
    cycles(12);
    reset_release();
    send_like("%q_q%", 1'b1);
    for (int i = 0; i < 3; i++) begin
      batch = random_batch(200, 0, 60);
      send_batch(batch);
    end
    wait_idle();
    $display("reset: first beat after rst_n taken at edge %0d after release", first_take_cycle - release_cycle);
    check_flags("after rst_n, instruction kept");

    // BYPASS kept over rst_n as well
    tap.load_ir(tap.IR_BYPASS);
    batch = random_batch(200, 0, 40);
    send_batch(batch);
    wait_taken(beats_taken + 40);
    reset_pulse(10);
    tap.shift_dr(9, 64'h0A5, value);
    if (value[8:1] !== 8'hA5 || value[0] !== 1'b0)
      fail($sformatf("reset: TAP left BYPASS over rst_n (shifted %03h out)", value[8:0]));
    batch = random_batch(100, 0, 40);
    send_batch(batch);
    wait_idle();

    // tap_trst_n alone in mid-traffic, IDCODE from the first TCK edge after
    for (int i = 0; i < 5; i++) begin
      batch = random_batch(300, 0, 60);
      send_batch(batch);
    end
    wait_taken(beats_taken + 200);
    tap.trst_assert();
    taken_before = beats_taken;
    tap.idle(3);
    tap.trst_release();
    if (beats_taken == taken_before)
      fail("reset: no beat taken while tap_trst_n was low");
    check_idcode("in the first TCK cycle after tap_trst_n");
    wait_idle();

    // rst_n with the output held, then traffic again
    sink_mode = SINK_HOLD;
    batch = random_batch(200, 0, 40);
    send_batch(batch);
    wait_taken(beats_taken + 50);
    reset_pulse(30);
    sink_mode = SINK_READY;
    send_like("%q%", 1'b0);
    batch = random_batch(200, 0, 40);
    send_batch(batch);
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // mbist: TAP instructions, MBIST in mid-traffic, against rst_n and with
  // a stuck bit in each SRAM
  // -------------------------------------------------------------------------
  bit mbist_busy;

  task automatic test_mbist();
    lpm_batch    batch;
    logic [63:0] value;
    logic [23:0] status;
    logic [3:0]  captured;
    int          holds;

    cycle_limit = 100000;

    // IDCODE after tap_trst_n, BYPASS, unused codes, reset by TMS
    tap.trst_assert();
    tap.idle(2);
    tap.trst_release();
    check_idcode("after tap_trst_n");
    check_bypass(tap.IR_BYPASS);
    check_bypass(4'b0111);
    check_bypass(4'b1010);
    tap.reset_by_tms();
    check_idcode("after five TMS highs");
    tap.shift_ir(tap.IR_IDCODE, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("TAP: IR captured %04b, low bits must be 01", captured));

    // Scans through Pause-IR and Pause-DR, back-to-back scans, and a
    // capture with no shift
    for (int at = 0; at < 3; at++) begin
      tap.shift_ir_paused(tap.IR_BYPASS, at, captured);
      tap.shift_dr_paused(9, 64'h15A, 3 + at, value);
      if (value[8:1] !== 8'h5A || value[0] !== 1'b0)
        fail($sformatf("TAP: BYPASS through Pause-DR shifted %03h out", value[8:0]));
    end
    tap.shift_ir_paused(tap.IR_IDCODE, 1, captured);
    tap.shift_dr_paused(32, '0, 17, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("TAP: IDCODE through Pause-DR read %08h", value[31:0]));
    begin
      logic [63:0] second;
      tap.shift_dr_twice(32, '0, '0, value, second);
      if (value[31:0] !== IDCODE || second[31:0] !== IDCODE)
        fail($sformatf("TAP: back-to-back IDCODE scans read %08h and %08h", value[31:0], second[31:0]));
    end
    ready_low_max = 0;
    tap.load_ir(tap.IR_MBIST_START);
    tap.capture_only_dr();
    cycles(400);
    if (ready_low_max != 0)
      fail("TAP: input held after an Update-DR of 0 into MBIST_START");
    tap.load_ir(tap.IR_ERR_STATUS);
    tap.capture_only_dr();
    check_flags("with no error yet");

    // MBIST started over the TAP in mid-traffic, with long rows arriving
    // slowly so that the request is likely to meet a row partly taken;
    // batches keep coming until the test has ended
    send_like("%m_b%", 1'b0);
    source_idle_percent = 30;
    sink_mode    = SINK_RANDOM;
    sink_percent = 70;
    ready_low_max = 0;
    mbist_busy    = 1'b1;
    fork
      begin
        while (mbist_busy) begin
          if (source.size() < 200) begin
            batch = mixed_batch(random.range(20, 120));
            send_batch(batch);
          end
          @(posedge clk);
        end
      end
      begin
        wait_taken(300);
        mbist_start();
        mbist_wait(status, 40);
        mbist_busy = 1'b0;
      end
    join
    mbist_check(status, "in mid-traffic");
    wait_idle();
    $display("mbist: longest input stall %0d cycles", ready_low_max);
    if (ready_low_max < MARCH_CYCLES)
      fail($sformatf("mbist: input never stopped for a March C- run (%0d cycles at most)", ready_low_max));

    // Traffic after MBIST
    for (int i = 0; i < 3; i++) begin
      batch = random_batch(100, 0, 60);
      send_batch(batch);
    end
    wait_idle();

    // rst_n in the middle of a test, a beat offered from the first cycle
    source_idle_percent = 0;
    ready_low_max = 0;
    mbist_start();
    batch = random_batch(50, 0, 30);
    send_batch(batch);
    for (int i = 0; i < 8000 && ready_low_run < 800; i++)
      @(posedge clk);
    if (ready_low_run < 800)
      fail("mbist: the second test never held the input");
    reset_assert();
    batch = random_batch(100, 0, 40);
    send_batch(batch);
    cycles(8);
    reset_release();
    holds = test_holds;
    send_like("%m_b%", 1'b1);
    batch = random_batch(150, 0, 40);
    send_batch(batch);
    wait_idle();
    $display("mbist: first beat after rst_n taken at edge %0d after release", first_take_cycle - release_cycle);
    tap.read_register(tap.IR_MBIST_STATUS, 24, value);
    if (value[0] !== 1'b0)
      fail($sformatf("mbist: MBIST_STATUS %06h after rst_n abandoned a test, expected done 0", value[23:0]));
    if (test_holds != holds)
      fail("mbist: the test abandoned by rst_n ran again");

    // A whole test again, then traffic
    mbist_start();
    mbist_wait(status, 40);
    mbist_check(status, "after rst_n");
    for (int i = 0; i < 3; i++) begin
      batch = random_batch(120, 0, 60);
      send_batch(batch);
    end
    wait_idle();

    // Requests during a test, behind an open batch and against the resets
    mbist_request_during_test();
    mbist_request_behind_batch();
    mbist_request_resets();

    // A stuck bit in each SRAM in turn
    test_mbist_faults();
  endtask

  // -------------------------------------------------------------------------
  // mbist_faults: a stuck data bit in each SRAM in turn, then none
  // -------------------------------------------------------------------------
  // SRAM n has fail bit n + 2 of MBIST_STATUS: row banks 0 to 15, offset
  // banks 0 and 1, then the reorder banks match even, valid even, match odd
  // and valid odd
  function automatic string sram_path(int sram);
    if (sram < 16)
      return $sformatf("u_row_buffer.g_bank[%0d].u_ram.u_macro", sram);
    if (sram < 18)
      return $sformatf("u_offset_store.u_bank_%0d.u_macro", sram - 16);
    return $sformatf("u_reorder.g_bank[%0d].u_bank.u_macro", sram - 18);
  endfunction

  // March C- reads every word as 0 and as 1, so any stuck bit must fail.
  // The row banks take the first and the last bit of each 16-bit compare
  // group in turn.
  function automatic int sram_fault_bit(int sram);
    if (sram < 16)
      return 16 * (sram % 8) + 15 * (sram / 8);
    if (sram < 18)
      return sram == 16 ? 37 : 63;
    return 21 * (sram - 18);
  endfunction

  task automatic test_mbist_faults();
    lpm_batch    batch;
    logic [23:0] status;
    logic [23:0] expected;
    longint      started;
    longint      longest;

    cycle_limit   = cycle + 160000;
    longest       = 0;
    ready_low_max = 0;

    // Stuck at 0 in even SRAMs and at 1 in odd ones, with no traffic, so
    // the fault reaches no result
    for (int sram = 0; sram < 22; sram++) begin
      lpm_sram_fault::instance_path = sram_path(sram);
      lpm_sram_fault::bit_index     = sram_fault_bit(sram);
      lpm_sram_fault::stuck_value   = sram % 2;
      expected = 24'b11 | (24'd1 << (sram + 2));
      started  = cycle;
      mbist_start();
      mbist_wait(status, 40);
      longest = cycle - started > longest ? cycle - started : longest;
      lpm_sram_fault::instance_path = "";
      if (status !== expected)
        fail($sformatf("MBIST with %s bit %0d stuck at %0d: status %06h, expected %06h",
                       sram_path(sram), sram_fault_bit(sram), sram % 2, status, expected));
      else
        $display("TAP: MBIST with %s bit %0d stuck at %0d failed as expected, status %06h",
                 sram_path(sram), sram_fault_bit(sram), sram % 2, status);
    end
    $display("mbist_faults: longest test %0d cycles from MBIST_START to the done read, input held %0d cycles",
             longest, ready_low_max);

    // No fault: every fail bit clears at the start
    mbist_start();
    mbist_wait(status, 40);
    mbist_check(status, "with no fault");

    // Traffic after the tests
    send_like("%m_b%", 1'b0);
    for (int i = 0; i < 3; i++) begin
      batch = random_batch(100, 0, 60);
      send_batch(batch);
    end
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // MBIST requests: during a test, behind an open batch, and against
  // tap_trst_n and rst_n
  // -------------------------------------------------------------------------
  // A hold of the input as long as a March C- run can only be a test
  longint  hold_run      = 0;
  int      test_holds    = 0;
  realtime clk_rise_time = 0.0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    if (!rst_n || s_axis_row_tready) begin
      hold_run = 0;
    end else begin
      hold_run++;
      if (hold_run == MARCH_CYCLES)
        test_holds++;
    end
  end

  // With MBIST_STATUS already selected
  task automatic mbist_read(output logic [23:0] status);
    logic [63:0] value;
    tap.shift_dr(24, '0, value);
    status = value[23:0];
  endtask

  // Status read for the given number of cycles, which must not change
  task automatic mbist_stays(logic [23:0] expected, longint span, string when);
    logic [23:0] status;
    longint      deadline;
    deadline = cycle + span;
    tap.load_ir(tap.IR_MBIST_STATUS);
    while (cycle < deadline) begin
      mbist_read(status);
      if (status !== expected) begin
        fail($sformatf("MBIST %s: status %06h, expected %06h to stay", when, status, expected));
        return;
      end
      tap.idle(20);
    end
  endtask

  // Three rows of 40 bytes: one offsets beat with TLAST, then two byte beats
  function automatic lpm_items_t short_batch_items();
    lpm_batch batch;
    batch = random_batch(3, 40, 40);
    return serialize_offsets_first(batch);
  endfunction

  task automatic send_offsets_beat(lpm_items_t items);
    longint count;
    count = beats_taken + 1;
    send('{items[0]});
    wait_taken(count);
  endtask

  // A second request about 470 cycles into a test is ignored
  task automatic mbist_request_during_test();
    logic [23:0] status;
    longint      started;
    int          holds;
    int          failed;

    cycle_limit = cycle + 40000;
    failed      = failures;
    holds       = test_holds;
    mbist_start();
    for (int i = 0; i < 400 && hold_run == 0; i++)
      @(posedge clk);
    if (hold_run == 0) begin
      fail("MBIST: input not held within 400 cycles of MBIST_START with no traffic");
      return;
    end
    started = cycle;
    while (hold_run > 0 && hold_run < 470)
      @(posedge clk);
    mbist_start();
    if (hold_run == 0)
      fail("stimulus: the second MBIST_START came after the test had ended");

    // Reads start about 1,400 cycles apart and take 800, so done reads 1
    // within two March C- runs of the start only if one test ran
    mbist_wait(status, 40);
    if (cycle - started > 2 * MARCH_CYCLES)
      fail($sformatf("MBIST: done read 1 only %0d cycles after the test began, after a second request during it",
                     cycle - started));
    mbist_check(status, "with a second request during the test");
    mbist_stays(24'h000001, MARCH_CYCLES + SWEEP_CYCLES + 400, "after a second request during the test");
    if (test_holds != holds + 1)
      fail($sformatf("MBIST: %0d input holds as long as a test after two requests in one test, expected 1",
                     test_holds - holds));
    else if (failures == failed)
      $display("TAP: MBIST request during a test ignored, one input hold, done stayed 1");
  endtask

  // Done reads 0 from the request on, while the test waits for the open
  // batch, so polling for done can't return the last test's result
  task automatic mbist_request_behind_batch();
    lpm_items_t  items;
    logic [23:0] status;
    int          holds;
    int          failed;

    cycle_limit = cycle + 40000;
    failed      = failures;
    mbist_start();
    mbist_wait(status, 40);
    mbist_check(status, "before a request behind an open batch");

    items = short_batch_items();
    send_offsets_beat(items);
    holds = test_holds;
    mbist_start();
    tap.load_ir(tap.IR_MBIST_STATUS);
    for (int i = 0; i < 4; i++) begin
      mbist_read(status);
      if (status[0] !== 1'b0) begin
        fail($sformatf("MBIST: status %06h read after MBIST_START while the test waits for an open batch, expected done 0",
                       status));
        break;
      end
      tap.idle(20);
    end
    if (test_holds != holds || hold_run != 0)
      fail("MBIST: the test held the input before the open batch had ended");

    // Bytes released: the batch ends and drains, then the test runs
    items.pop_front();
    send(items);
    mbist_wait(status, 40);
    mbist_check(status, "behind an open batch");
    wait_idle();
    if (test_holds != holds + 1)
      fail($sformatf("MBIST: %0d input holds for a request behind an open batch, expected 1", test_holds - holds));
    else if (failures == failed)
      $display("TAP: MBIST done read 0 from the request until the test behind an open batch had run");
  endtask

  // tap_trst_n keeps the MBIST status. A request that tap_trst_n withdraws
  // before any clk edge leaves it as it was, and one for which done has
  // fallen still runs. rst_n abandons a requested test, and a request made
  // while rst_n is low runs once after the release.
  task automatic mbist_request_resets();
    lpm_items_t  items;
    logic [23:0] previous;
    logic [23:0] status;
    realtime     rise;
    longint      deadline;
    int          holds;

    cycle_limit = cycle + 60000;

    // Withdrawn half way from Update-DR to the next clk edge
    tap.load_ir(tap.IR_MBIST_STATUS);
    mbist_read(previous);
    holds = test_holds;
    mbist_start();
    rise = clk_rise_time;
    #((rise + period - $realtime) / 2.0);
    tap.trst_assert_now();
    if (clk_rise_time != rise)
      fail("stimulus: a clk edge came between Update-DR and tap_trst_n");
    tap.idle(2);
    tap.trst_release();
    cycles(300);
    tap.load_ir(tap.IR_MBIST_STATUS);
    mbist_read(status);
    if (status !== previous || test_holds != holds || hold_run != 0)
      fail($sformatf("MBIST: status %06h and %0d input holds after tap_trst_n withdrew a request, expected %06h and none",
                     status, test_holds - holds, previous));
    else
      $display("TAP: MBIST request withdrawn by tap_trst_n left the status at %06h", status);

    // Taken behind an open batch, then tap_trst_n
    items = short_batch_items();
    send_offsets_beat(items);
    holds = test_holds;
    mbist_start();
    tap.load_ir(tap.IR_MBIST_STATUS);
    mbist_read(previous);
    tap.trst_assert();
    tap.idle(2);
    tap.trst_release();
    tap.load_ir(tap.IR_MBIST_STATUS);
    mbist_read(status);
    if (previous[0] !== 1'b0 || status[0] !== 1'b0)
      fail($sformatf("MBIST: status %06h before and %06h after tap_trst_n with a request waiting, expected done 0 in both",
                     previous, status));
    items.pop_front();
    send(items);
    mbist_wait(status, 40);
    mbist_check(status, "requested before tap_trst_n");
    wait_idle();
    if (test_holds != holds + 1)
      fail($sformatf("MBIST: %0d input holds for a request kept over tap_trst_n, expected 1", test_holds - holds));

    // Requested behind an open batch, then rst_n: abandoned and not
    // restarted, so the input resumes after the sweep and done reads 0
    items = short_batch_items();
    send_offsets_beat(items);
    mbist_start();
    tap.load_ir(tap.IR_MBIST_STATUS);
    mbist_read(previous);
    reset_assert();
    cycles(12);
    reset_release();
    holds = test_holds;
    cycles(1000);
    mbist_read(status);
    if (previous[0] !== 1'b0 || status[0] !== 1'b0 || test_holds != holds || hold_run != 0)
      fail($sformatf("MBIST: status %06h before and %06h after rst_n with a test requested, %0d input holds, expected done 0 and none",
                     previous, status, test_holds - holds));
    else
      $display("TAP: MBIST test requested when rst_n fell was abandoned, done %0d", status[0]);

    // Requested while rst_n is low: taken at the release and run
    reset_assert();
    holds = test_holds;
    mbist_start();
    reset_release();
    tap.load_ir(tap.IR_MBIST_STATUS);
    status   = '0;
    deadline = cycle + 2 * (MARCH_CYCLES + 600);
    while (cycle < deadline && !status[0]) begin
      mbist_read(status);
      if (!status[0])
        tap.idle(20);
    end
    if (!status[0]) begin
      fail($sformatf("MBIST: done still 0 %0d cycles after the release, with a request made while rst_n was low",
                     2 * (MARCH_CYCLES + 600)));
    end else begin
      mbist_check(status, "requested while rst_n was low");
      mbist_stays(24'h000001, MARCH_CYCLES + SWEEP_CYCLES + 400, "after a request made while rst_n was low");
      if (test_holds != holds + 1)
        fail($sformatf("MBIST: %0d input holds for a request made while rst_n was low, expected 1", test_holds - holds));
    end
  endtask


`ifdef LPM_BENCH_PROBES
`include "lpm_bench_probes.svh"
`endif

  // -------------------------------------------------------------------------
  // random: mixed traffic and errors from +seed
  // -------------------------------------------------------------------------
  // A batch with one error: a long row, a falling or bit-31 end, or bytes
  // cut short before the byte TLAST
  function automatic lpm_items_t error_batch();
    lpm_batch   batch;
    lpm_bytes_t row;
    int         kind;
    int         at;
    int         length;
    batch = random_batch(random.range(1, 60), 0, 50);
    kind  = random.range(0, 3);
    at    = batch.data.size();
    case (kind)
      0: batch.add_filled_row(random.range(16385, 20000), "a");
      1: batch.ends.push_back(at > 0 ? at - random.range(1, at) : 0);
      2: batch.ends.push_back(32'h8000_0000 | at);
      default: ;
    endcase
    if (kind == 1 && at == 0)
      batch.ends[batch.ends.size() - 1] = 32'hFFFF_FFF0;
    for (int r = random.range(0, 40); r > 0; r--) begin
      row = rowgen.row(random.range(0, 50), 50);
      batch.add_row(row);
    end
    if (kind == 3) begin
      length = random.range(0, batch.data.size());
      while (batch.data.size() > length)
        void'(batch.data.pop_back());
    end
    return serialize_offsets_first(batch);
  endfunction

  // Every byte of a small batch ahead of all but its first offsets beat
  function automatic lpm_items_t bytes_first_batch();
    lpm_batch   batch;
    lpm_items_t items;
    batch = random_batch(random.range(17, 120), 0, 60);
    items.push_back(offsets_item(batch, 0));
    for (int n = 0; n < (batch.data.size() + 63) / 64; n++)
      items.push_back(bytes_item(batch, n));
    for (int k = 1; k < (batch.rows() + 15) / 16; k++)
      items.push_back(offsets_item(batch, k));
    return items;
  endfunction

  task automatic test_random();
    lpm_batch   batch;
    lpm_items_t items;
    lpm_items_t packet;
    int         kind;

    cycle_limit = 150000;
    source_idle_percent = random.range(0, 20);
    sink_mode    = SINK_RANDOM;
    sink_percent = random.range(30, 100);
    for (int i = 0; i < 60; i++) begin
      if (random.chance(25))
        send_pattern(random_pattern());
      if (random.chance(5))
        send('{make_item(random.wide(), '1, USER_ERROR, random.chance(50))});
      if (random.chance(3))
        send('{make_item(random.wide(), '1, USER_BYTES, random.chance(50))});

      kind = random.range(0, 99);
      if (kind < 12) begin
        batch = new();
        batch.add_empty_rows(random.range(1, 50));
        items = serialize(batch, 0, 0);
      end else if (kind < 27) begin
        items = error_batch();
      end else if (kind < 37) begin
        items = bytes_first_batch();
      end else begin
        batch = random_batch(random.range(1, 300), 0, random.chance(10) ? 2000 : 80);
        items = serialize(batch, random.range(0, 200), random.range(0, 4));
      end

      // A configuration inside the batch is dropped
      if (random.chance(5) && items.size() > 2) begin
        packet = config_items(pattern_packet(random_pattern()));
        items.insert(1, packet[1]);
        items.insert(1, packet[0]);
      end
      send(items);
    end
    wait_idle();
    tap.load_ir(tap.IR_ERR_STATUS);
    check_flags("after random traffic");
  endtask

  // -------------------------------------------------------------------------
  // dispatch: rows on idle engines, and rows that become ready together
  // -------------------------------------------------------------------------
  // Rows of L bytes. A lone row's word is out within L + 100 cycles of its
  // last beat, and a group that becomes ready together is done within
  // group_turns x L + 400 cycles of its first offsets beat.
  int lone_bytes  = 512;
  int lone_gap    = 24;
  int group_turns = 2;

  task automatic test_dispatch();
    lpm_batch   batch;
    lpm_bytes_t row;
    lpm_items_t items;
    int         first;
    int         rows[$];
    int         lengths[$];
    longint     latency;
    longint     worst;
    longint     took;
    longint     bound;

    cycle_limit = 60000;
    send_like("%needle%", 1'b0);
    wait_idle();

    // One row a batch, the batches spaced so that each row finds an idle
    // engine, one row for every engine
    first = model.batches;
    for (int i = 0; i < TILES * ENGINES; i++) begin
      batch = new();
      row = needle_row(lone_bytes, random.chance(50) ? random.range(0, lone_bytes - 6) : -1);
      batch.add_row(row);
      items = serialize(batch, 64, 0);
      items[0].gap = lone_gap;
      items[items.size() - 1].mark = 100 + i;
      send(items);
    end
    wait_idle();
    worst = 0;
    for (int i = 0; i < TILES * ENGINES; i++) begin
      latency = batch_done_cycle[first + i] - mark_cycle[100 + i];
      if (latency > worst)
        worst = latency;
      if (latency > lone_bytes + 100)
        fail($sformatf("dispatch: lone row %0d of %0d bytes took %0d cycles from its last beat to its word",
                       i, lone_bytes, latency));
    end
    $display("dispatch: %0d lone rows of %0d bytes, at most %0d cycles from the last beat to the word (bound %0d)",
             TILES * ENGINES, lone_bytes, worst, lone_bytes + 100);

    // Rows whose bytes are all in the buffer, described by offsets beats
    // back to back, so that they become ready faster than they dispatch.
    // From the 33rd row on, a tile can be sent a row before its load
    // report shows every engine busy.
    rows    = '{16, 32, 33, 48, 64, 40, 64};
    lengths = '{512, 512, 512, 512, 512, 1000, 1000};
    foreach (rows[g]) begin
      batch = new();
      batch.add_empty_rows(16);
      for (int r = 0; r < rows[g]; r++) begin
        row = needle_row(lengths[g], random.chance(50) ? random.range(0, lengths[g] - 6) : -1);
        batch.add_row(row);
      end
      items.delete();
      items.push_back(offsets_item(batch, 0));
      for (int n = 0; n < (batch.data.size() + 63) / 64; n++)
        items.push_back(bytes_item(batch, n));
      items.push_back(offsets_item(batch, 1));
      items[items.size() - 1].mark = 200 + g;
      for (int k = 2; k < (batch.rows() + 15) / 16; k++)
        items.push_back(offsets_item(batch, k));
      send(items);
      wait_idle();
      took  = batch_done_cycle[model.batches - 1] - mark_cycle[200 + g];
      bound = longint'(group_turns * lengths[g] + 400);
      $display("dispatch: %0d rows of %0d bytes together done in %0d cycles (bound %0d)",
               rows[g], lengths[g], took, bound);
      if (took > bound)
        fail($sformatf("dispatch: %0d rows of %0d bytes ready together took %0d cycles, over %0d",
                       rows[g], lengths[g], took, bound));
    end
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    real period_ns;
    period_ns = 0.68;
    void'($value$plusargs("period_ns=%f", period_ns));
    period = period_ns * 1.0ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("workload_beats=%d", workload_beats));
    void'($value$plusargs("long_row_bytes=%d", long_row_bytes));
    void'($value$plusargs("dropped_row_bytes=%d", dropped_row_bytes));
    void'($value$plusargs("long_rows=%d", long_rows));
    void'($value$plusargs("spread_bytes=%d", spread_bytes));
    void'($value$plusargs("spread_gap=%d", spread_gap));
    void'($value$plusargs("rush_rounds=%d", rush_rounds));
    void'($value$plusargs("lone_bytes=%d", lone_bytes));
    void'($value$plusargs("lone_gap=%d", lone_gap));
    void'($value$plusargs("group_turns=%d", group_turns));
`ifdef LPM_BENCH_PROBES
    void'($value$plusargs("tile_row_bytes=%d", tile_row_bytes));
    void'($value$plusargs("tile_spaced_rows=%d", tile_spaced_rows));
`endif

    random = new(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name[0]));
    rowgen = new(random);
    jitter = new(longint'(seed) * 7919 + 17);
    model  = new();
    failures            = 0;
    cycle               = 0;
    gap_left            = 0;
    beats_taken         = 0;
    bytes_beats_taken   = 0;
    first_take_cycle    = 0;
    release_cycle       = 0;
    offer_cycles        = 0;
    stall_run           = 0;
    words_checked       = 0;
    mismatches          = 0;
    held                = 1'b0;
    held_word           = '0;
    reset_edges         = 0;
    watch_batch         = 0;
    watch_index         = 0;
    watch_time          = 0.0;
    ready_low_run       = 0;
    ready_low_max       = 0;
    mbist_busy          = 1'b0;
    cycle_limit         = 100000;
    loaded              = 1'b0;
    source_block        = 1'b0;
    source_idle_percent = 0;
    source_valid        = 1'b0;
    sink_mode           = SINK_READY;
    sink_percent        = 100;
    m_axis_bm_tready    = 1'b0;
    s_axis_row_tdata    = '0;
    s_axis_row_tkeep    = '0;
    s_axis_row_tuser    = '0;
    s_axis_row_tlast    = 1'b0;
    release_pending     = 1'b0;
    watch_word          = 1'b0;
    trace_words         = 1'b0;
    void'($value$plusargs("trace_words=%d", trace_words));
    tap.ir_captures     = 0;
    tap.ir_capture_bad  = 1'b0;

    // Power-up: a real falling edge of rst_n before the first clock edge,
    // then both resets released apart
    rst_n = 1'b1;
    #(period * 0.2);
    rst_n = 1'b0;
    cycles(16);
    tap.trst_release();
    reset_release();
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period / 1.0ns);

    case (test_name)
      "workload":     test_workload();
      "virus":        test_virus();
      "patterns":     test_patterns();
      "batches":      test_batches();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "offsets":      test_offsets();
      "longrows":     test_longrows();
      "reset":        test_reset();
      "mbist":        test_mbist();
      "mbist_faults": test_mbist_faults();
      "random":       test_random();
      "dispatch":     test_dispatch();
`ifdef LPM_BENCH_PROBES
      "tile_load":    test_tile_load();
      "crossing":     test_crossing();
`endif
      default:        fatal({"unknown test ", test_name});
    endcase

    // Nothing more may come out
    sink_mode = SINK_READY;
    cycles(300);
    compare();
    if (received.size() != 0)
      fail($sformatf("%0d bitmap words beyond the expected ones", received.size()));
    if (model.words.size() != 0)
      fail($sformatf("%0d expected bitmap words never came out", model.words.size()));
    if (tap.ir_capture_bad)
      fail("TAP: IR capture low bits were not 01");
    $display("test %s: %0d beats taken, %0d rows in %0d batches, %0d matches, %0d error rows, %0d words checked, %0d cycles",
             test_name, beats_taken, model.rows, model.batches, model.match_rows, model.error_rows, words_checked, cycle);
    if (failures != 0)
      $fatal(1, "BENCH FAIL: %0d failures", failures);
    if (words_checked == 0)
      $fatal(1, "BENCH FAIL: no bitmap word was checked");
    $display("BENCH PASS");
    $finish;
  end

endmodule
