// ---------------------------------------------------------------------------
// lpm_tap_driver.sv  IEEE 1149.1 master for the testbench
// ---------------------------------------------------------------------------
module lpm_tap_driver (
  output logic tap_tck,
  output logic tap_tms,
  output logic tap_tdi,
  output logic tap_trst_n,
  input  logic tap_tdo
);

  // -------------------------------------------------------------------------
  // Instructions
  // -------------------------------------------------------------------------
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_MBIST_START  = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_ERR_STATUS   = 4'b0100;

  // -------------------------------------------------------------------------
  // TCK
  // -------------------------------------------------------------------------
  // 20 ns, with a phase that puts no edge on a clk edge for a long time
  localparam realtime TCK_HALF  = 10.0ns;
  localparam realtime TCK_PHASE = 7.313ns;

  int unsigned tck_cycles;
  int          ir_captures;
  bit          ir_capture_bad;

  initial begin
    tap_tck    = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    tap_trst_n = 1'b0;
    tck_cycles = 0;
    #(TCK_PHASE);
    forever begin
      #(TCK_HALF);
      tap_tck = 1'b1;
      tck_cycles++;
      #(TCK_HALF);
      tap_tck = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Steps
  // -------------------------------------------------------------------------
  // TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic idle(input int cycles);
    bit tdo;
    for (int i = 0; i < cycles; i++)
      step(1'b0, 1'b0, tdo);
  endtask

  // Asynchronous reset, released away from both TCK edges; the first rising
  // edge after release already moves to Run-Test/Idle
  task automatic trst_assert();
    @(negedge tap_tck);
    #(3.1ns);
    tap_tms    = 1'b0;
    tap_trst_n = 1'b0;
  endtask

  task automatic trst_release();
    @(negedge tap_tck);
    #(2.7ns);
    tap_tms    = 1'b0;
    tap_trst_n = 1'b1;
  endtask

  // At once, for a request withdrawn inside its handshake
  task automatic trst_assert_now();
    tap_tms    = 1'b0;
    tap_trst_n = 1'b0;
  endtask

  // Five TMS highs reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    bit tdo;
    for (int i = 0; i < 5; i++)
      step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle; IEEE 1149.1 captures 01 in
  // the two low bits of the instruction register
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    step(1'b1, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    ir_captures++;
    if (captured[1:0] != 2'b01)
      ir_capture_bad = 1'b1;
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_ir(instruction, captured);
  endtask

  // Data register of up to 64 bits, from and back to Run-Test/Idle
  task automatic shift_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      step(i == bits - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  // The same scans, leaving Shift through Exit1, Pause and Exit2 after bit
  // pause_at and coming back; the register must not shift meanwhile
  task automatic shift_ir_paused(input logic [3:0] instruction, input int pause_at, output logic [3:0] captured);
    bit tdo;
    step(1'b1, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      step(i == 3 || i == pause_at, instruction[i], tdo);
      captured[i] = tdo;
      if (i == pause_at && i != 3)
        pause();
    end
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    ir_captures++;
    if (captured[1:0] != 2'b01)
      ir_capture_bad = 1'b1;
  endtask

  task automatic shift_dr_paused(input int bits, input logic [63:0] data_in, input int pause_at,
                                 output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      step(i == bits - 1 || i == pause_at, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_at && i != bits - 1)
        pause();
    end
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  // From Exit1 through Pause and Exit2 back to Shift
  task automatic pause();
    bit tdo;
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b1, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b1, 1'b1, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  // Capture straight to Exit1 and Update, no bit shifted
  task automatic capture_only_dr();
    bit tdo;
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  // Update-DR straight into Select-DR for a second scan without Run-Test/Idle
  task automatic shift_dr_twice(input int bits, input logic [63:0] first_in, input logic [63:0] second_in,
                                output logic [63:0] first_out, output logic [63:0] second_out);
    bit tdo;
    first_out  = '0;
    second_out = '0;
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      step(i == bits - 1, first_in[i], tdo);
      first_out[i] = tdo;
    end
    step(1'b1, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      step(i == bits - 1, second_in[i], tdo);
      second_out[i] = tdo;
    end
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  task automatic read_register(input logic [3:0] instruction, input int bits, output logic [63:0] value);
    load_ir(instruction);
    shift_dr(bits, '0, value);
  endtask

endmodule
