// ---------------------------------------------------------------------------
// scan_shift.sv  Scan shift testbench of a level's netlist
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift;

`ifdef LEVEL_TOP
  localparam int PORTS = lpm_pkg::SCAN_PORTS;
`else
  localparam int PORTS = lpm_pkg::TILE_SCAN_CHAINS;
`endif
  localparam realtime HALF_PERIOD = 2.5ns;

  logic             clk;
  logic             test_mode;
  logic             scan_en;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;
  int               cycles;
  int unsigned      seed;

  // Design in shift mode, functional inputs idle
`ifdef LEVEL_TOP
  logic        row_tready;
  logic [63:0] bitmap_data;
  logic [7:0]  bitmap_keep;
  logic        bitmap_last;
  logic        bitmap_valid;
  logic        tap_tdo;
  logic        unused_outputs;

  assign unused_outputs = ^{row_tready, bitmap_data, bitmap_keep, bitmap_last, bitmap_valid, tap_tdo};

  lpm_top u_design (
    .clk               (clk),
    .rst_n             (1'b1),
    .s_axis_row_tdata  ('0),
    .s_axis_row_tkeep  ('0),
    .s_axis_row_tuser  ('0),
    .s_axis_row_tlast  (1'b0),
    .s_axis_row_tvalid (1'b0),
    .s_axis_row_tready (row_tready),
    .m_axis_bm_tdata   (bitmap_data),
    .m_axis_bm_tkeep   (bitmap_keep),
    .m_axis_bm_tlast   (bitmap_last),
    .m_axis_bm_tvalid  (bitmap_valid),
    .m_axis_bm_tready  (1'b1),
    .tap_tck           (1'b0),
    .tap_tms           (1'b1),
    .tap_tdi           (1'b0),
    .tap_trst_n        (1'b0),
    .tap_tdo           (tap_tdo),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`else
  logic        disp_credit;
  logic [15:0] load_bytes;
  logic        rdreq_valid;
  logic [4:0]  rdreq_engine;
  logic [5:0]  rdreq_page;
  logic [5:0]  rdreq_word;
  logic        rdreq_release;
  logic        res_valid;
  logic [12:0] res_tag;
  logic        res_match;
  logic        status_idle;
  logic        unused_outputs;

  assign unused_outputs = ^{disp_credit, load_bytes, rdreq_valid, rdreq_engine, rdreq_page, rdreq_word,
                            rdreq_release, res_valid, res_tag, res_match, status_idle};

  lpm_tile u_design (
    .clk              (clk),
    .rst              (1'b0),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cfg_valid        (1'b0),
    .cfg_addr         ('0),
    .cfg_data         ('0),
    .disp_valid       (1'b0),
    .disp_page        ('0),
    .disp_offset      ('0),
    .disp_length      ('0),
    .disp_tag         ('0),
    .disp_credit      (disp_credit),
    .load_bytes       (load_bytes),
    .rdreq_valid      (rdreq_valid),
    .rdreq_engine     (rdreq_engine),
    .rdreq_page       (rdreq_page),
    .rdreq_word       (rdreq_word),
    .rdreq_release    (rdreq_release),
    .rdreq_credit     (1'b0),
    .rddata_valid     (1'b0),
    .rddata_engine    ('0),
    .rddata_data      ('0),
    .rddata_next_page ('0),
    .res_valid        (res_valid),
    .res_tag          (res_tag),
    .res_match        (res_match),
    .res_credit       (1'b0),
    .status_idle      (status_idle)
  );
`endif

  // Random bits in, chain outputs sampled before each rising edge
  initial begin
    clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift: no +cycles");
    end
    void'($value$plusargs("seed=%d", seed));

    // The clock gates' latches start unknown and lose the first edge's
    // bit, so two cycles go ahead of the record.
    repeat (2) begin
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Same bits in every simulator for a seed
      for (int bit_index = 0; bit_index < PORTS; bit_index++) begin
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        scan_in[bit_index] = seed[31];
      end
      #(HALF_PERIOD - 0.5ns);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #0.5ns clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
