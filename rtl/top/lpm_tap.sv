// ---------------------------------------------------------------------------
// lpm_tap.sv  IEEE 1149.1 test access port
// ---------------------------------------------------------------------------
module lpm_tap
  import lpm_pkg::*;
#(
  parameter int SRAMS = 22
) (
  input  logic             tap_tck,
  input  logic             tap_trst_n,
  input  logic             tap_tms,
  input  logic             tap_tdi,
  output logic             tap_tdo,

  // MBIST, clk domain except the request
  output logic             mbist_start_req,
  input  logic             mbist_ack,
  input  logic             mbist_done,
  input  logic [SRAMS-1:0] mbist_fail,

  // Sticky error flags, clk domain
  input  logic [5:0]       err_flags
);

  // Instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_ERR_STATUS   = 4'b0100;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t        state;
  tap_state_t        state_next;
  logic [3:0]        instruction;
  logic [3:0]        ir_shift;
  logic [31:0]       dr_shift;
  logic [31:0]       dr_capture;
  logic [31:0]       dr_shifted;
  logic [4:0]        dr_msb;
  logic              tdo_next;

  logic              ack_sync;
  logic              done_sync;
  logic [SRAMS-1:0]  fail_sync;
  logic [5:0]        err_sync;

  // Status into the tck domain
  lpm_sync #(
    .WIDTH (SRAMS + 8)
  ) u_status_sync (
    .clk (tap_tck),
    .d   ({err_flags, mbist_fail, mbist_done, mbist_ack}),
    .q   ({err_sync, fail_sync, done_sync, ack_sync})
  );

  // MBIST status as captured. The fail bits are loaded one tck edge after
  // the synchronized done rises and held while this copy of done is 1, so a
  // capture with done 1 reads the fail bits of the test that set it, also
  // when the next request clears them soon after done falls. Neither
  // register is reset: tap_trst_n keeps the MBIST status.
  logic              status_done;
  logic [SRAMS-1:0]  status_fail;

  always_ff @(posedge tap_tck) begin
    status_done <= done_sync;
    if (!status_done) begin
      status_fail <= fail_sync;
    end
  end

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift    <= IR_IDCODE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tap_tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Data register capture values and lengths
  always_comb begin
    dr_capture = '0;
    dr_msb     = 5'd0;
    case (instruction)
      IR_IDCODE: begin
        dr_capture = IDCODE;
        dr_msb     = 5'd31;
      end
      IR_MBIST_START: begin
        dr_capture[0] = mbist_start_req;
      end
      IR_MBIST_STATUS: begin
        dr_capture[SRAMS+1:0] = {status_fail, |status_fail, status_done};
        dr_msb                = 5'(SRAMS + 1);
      end
      IR_ERR_STATUS: begin
        dr_capture[7:0] = {2'b00, err_sync};
        dr_msb          = 5'd7;
      end
      IR_BYPASS: begin
        dr_capture[0] = 1'b0;
      end
      default: ;
    endcase
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    dr_shifted[dr_msb] = tap_tdi;
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: dr_shift <= dr_capture;
        SHIFT_DR:   dr_shift <= dr_shifted;
        default:    ;
      endcase
    end
  end

  // MBIST start request, held until the clk side acknowledges
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      mbist_start_req <= 1'b0;
    end else if (ack_sync) begin
      mbist_start_req <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_START && dr_shift[0]) begin
      mbist_start_req <= 1'b1;
    end
  end

  // TDO changes on the falling edge
  assign tdo_next = (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];

  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else begin
      tap_tdo <= tdo_next;
    end
  end

endmodule
