// ---------------------------------------------------------------------------
// xcheck.sv  Four-state reset check of the top netlist
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck;

  localparam realtime CLK_HALF     = 0.34ns;
  localparam realtime TCK_HALF     = 10ns;
  localparam int      RESET_CYCLES = 64;
  localparam int      IDLE_CYCLES  = 400;
  localparam int      SETTLE       = 4;

  logic                           clk;
  logic                           tap_tck;
  logic                           rst_n = 1'b0;
  logic                           tap_trst_n = 1'b0;
  logic                           s_axis_row_tready;
  logic [63:0]                    m_axis_bm_tdata;
  logic [7:0]                     m_axis_bm_tkeep;
  logic                           m_axis_bm_tlast;
  logic                           m_axis_bm_tvalid;
  logic                           tap_tdo;
  logic [lpm_pkg::SCAN_PORTS-1:0] scan_out;
  int                             cycle;
  int                             faults = 0;
  bit                             checking = 1'b0;

  // Clocks and the cycle count
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    tap_tck = 1'b0;
    forever #(TCK_HALF) tap_tck = ~tap_tck;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Functional mode, both streams idle, TAP held in Test-Logic-Reset
  lpm_top u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_row_tdata  ('0),
    .s_axis_row_tkeep  ('0),
    .s_axis_row_tuser  ('0),
    .s_axis_row_tlast  (1'b0),
    .s_axis_row_tvalid (1'b0),
    .s_axis_row_tready (s_axis_row_tready),
    .m_axis_bm_tdata   (m_axis_bm_tdata),
    .m_axis_bm_tkeep   (m_axis_bm_tkeep),
    .m_axis_bm_tlast   (m_axis_bm_tlast),
    .m_axis_bm_tvalid  (m_axis_bm_tvalid),
    .m_axis_bm_tready  (1'b1),
    .tap_tck           (tap_tck),
    .tap_tms           (1'b1),
    .tap_tdi           (1'b0),
    .tap_trst_n        (tap_trst_n),
    .tap_tdo           (tap_tdo),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // Unknown outputs counted by name, with the first cycle of each
  int unknown_cycles[string];
  int first_unknown[string];

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = cycle;
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("s_axis_row_tready", 64'(s_axis_row_tready));
      expect_known("m_axis_bm_tvalid", 64'(m_axis_bm_tvalid));
      expect_known("m_axis_bm_tlast", 64'(m_axis_bm_tlast));
      expect_known("tap_tdo", 64'(tap_tdo));

      // Data and its byte enables may be unknown while no word is offered
      if (m_axis_bm_tvalid === 1'b1) begin
        expect_known("m_axis_bm_tkeep", 64'(m_axis_bm_tkeep));
        expect_known("m_axis_bm_tdata", m_axis_bm_tdata);
      end
    end
  end

  // Reset, release, idle
  initial begin
    repeat (RESET_CYCLES - SETTLE) @(posedge clk);
    checking = 1'b1;
    repeat (SETTLE) @(posedge clk);
    if (s_axis_row_tready !== 1'b0 || m_axis_bm_tvalid !== 1'b0) begin
      faults++;
      $error("xcheck: tready %b and tvalid %b in reset", s_axis_row_tready, m_axis_bm_tvalid);
    end

    rst_n = 1'b1;
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("xcheck: tready %b tvalid %b tlast %b tdo %b in cycle %0d, reset released in cycle %0d",
             s_axis_row_tready, m_axis_bm_tvalid, m_axis_bm_tlast, tap_tdo, cycle, RESET_CYCLES);
    $display("xcheck: %0d of 64 data bits and %0d of %0d scan outputs unknown, neither checked here",
             $countbits(m_axis_bm_tdata, 1'bx, 1'bz), $countbits(scan_out, 1'bx, 1'bz), lpm_pkg::SCAN_PORTS);
    foreach (unknown_cycles[name]) begin
      faults++;
      $error("xcheck: %s unknown in %0d cycles, first in cycle %0d", name, unknown_cycles[name],
             first_unknown[name]);
    end
    if (faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d faults", faults);
    end
    $finish;
  end

endmodule
