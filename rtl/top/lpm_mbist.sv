// ---------------------------------------------------------------------------
// lpm_mbist.sv  March C- controller for every SRAM
// ---------------------------------------------------------------------------
module lpm_mbist #(
  parameter int SRAMS = 22
) (
  input  logic             clk,
  input  logic             rst,

  // Start handshake with the TAP
  input  logic             tap_start_req,
  output logic             mbist_ack,

  // Datapath interlock
  output logic             mbist_request,
  input  logic             mbist_grant,
  output logic             mbist_active,
  output logic             dp_clear,

  // BIST bus
  output logic             bist_active,
  output logic             bist_ce,
  output logic             bist_we,
  output logic [7:0]       bist_addr,
  output logic             bist_data,
  output logic             bist_check,
  input  logic [SRAMS-1:0] bist_fail,

  // Results
  output logic             mbist_done,
  output logic [SRAMS-1:0] mbist_fail
);

  // Wrapper pipeline plus wire stages the top may add
  localparam int DRAIN_CYCLES  = 15;
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RUN,
    DRAIN,
    RELEASE,
    CLEAR,
    FINISH
  } state_t;

  state_t      state;
  logic        start_sync;
  logic        start_pending;
  logic        grant_q;
  logic        start;

  logic [2:0]  element;
  logic        step;
  logic [7:0]  address;
  logic        address_first;
  logic        address_last;
  logic [4:0]  wait_count;

  logic        op_write;
  logic        op_data;
  logic        op_last_step;
  logic        op_descending;
  logic        element_end;

  lpm_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk (clk),
    .d   (tap_start_req),
    .q   (start_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= mbist_grant;
    end
  end

  // A request is pending for one cycle, from the rise of the synchronized
  // request to the acknowledge. IDLE takes it; in any other state it is
  // acknowledged all the same and so dropped. The test starts at the grant.
  assign start_pending = start_sync & ~mbist_ack;
  assign start         = (state == REQUEST) & grant_q;

  // The acknowledge follows the request and is held while rst is high and
  // no request was acknowledged, so a request made during rst is taken
  // after its release, and one taken before rst is not taken again while
  // the TAP still holds it.
  always_ff @(posedge clk) begin
    mbist_ack <= start_sync & (mbist_ack | ~rst);
  end

  // March C- elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  always_comb begin
    op_write      = 1'b0;
    op_data       = 1'b0;
    op_last_step  = 1'b1;
    op_descending = 1'b0;
    case (element)
      3'd0: begin
        op_write = 1'b1;
        op_data  = 1'b0;
      end
      3'd1, 3'd3: begin
        op_write      = step;
        op_data       = step;
        op_last_step  = step;
        op_descending = (element == 3'd3);
      end
      3'd2, 3'd4: begin
        op_write      = step;
        op_data       = ~step;
        op_last_step  = step;
        op_descending = (element == 3'd4);
      end
      default: begin
        op_write = 1'b0;
        op_data  = 1'b0;
      end
    endcase
  end

  // The ends of the address range are registered flags, kept beside the
  // address, so no address compare sits in front of the state update.
  assign element_end = op_last_step & (op_descending ? address_first : address_last);

  // Test sequence. The request to the writer is a flop of its own, set and
  // cleared with the REQUEST state, since it reaches the writer's pop.
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      mbist_request <= 1'b0;
      mbist_active  <= 1'b0;
      dp_clear      <= 1'b0;
      mbist_done    <= 1'b0;
      element       <= '0;
      step          <= 1'b0;
      address       <= '0;
      address_first <= 1'b1;
      address_last  <= 1'b0;
      wait_count    <= '0;
    end else begin
      dp_clear <= 1'b0;
      case (state)
        // Done falls as the request is taken; the fail bits clear at the
        // grant, at least two cycles later.
        IDLE: begin
          if (start_pending) begin
            state         <= REQUEST;
            mbist_request <= 1'b1;
            mbist_done    <= 1'b0;
          end
        end

        REQUEST: begin
          if (grant_q) begin
            state         <= RUN;
            mbist_request <= 1'b0;
            mbist_active  <= 1'b1;
            element       <= '0;
            step          <= 1'b0;
            address       <= '0;
            address_first <= 1'b1;
            address_last  <= 1'b0;
          end
        end

        RUN: begin
          if (!op_last_step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (element_end) begin
              element       <= element + 1'b1;
              address       <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              address_first <= ~(element == 3'd2 || element == 3'd3);
              address_last  <= (element == 3'd2 || element == 3'd3);
              if (element == 3'd5) begin
                state      <= DRAIN;
                wait_count <= 5'(DRAIN_CYCLES);
              end
            end else begin
              address       <= op_descending ? address - 1'b1 : address + 1'b1;
              address_first <= op_descending & (address == 8'd1);
              address_last  <= ~op_descending & (address == 8'd254);
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == 5'd0) begin
            state      <= RELEASE;
            wait_count <= 5'(SETTLE_CYCLES);
          end
        end

        RELEASE: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == 5'd0) begin
            state    <= CLEAR;
            dp_clear <= 1'b1;
          end
        end

        // Input stays held until the valid sweep has taken over
        CLEAR: begin
          state      <= FINISH;
          wait_count <= 5'(SETTLE_CYCLES);
        end

        FINISH: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == 5'd0) begin
            state        <= IDLE;
            mbist_active <= 1'b0;
            mbist_done   <= 1'b1;
          end
        end

        default: begin
          state         <= IDLE;
          mbist_request <= 1'b0;
        end
      endcase
    end
  end

  // BIST bus registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
      bist_ce     <= 1'b0;
      bist_check  <= 1'b0;
    end else begin
      bist_active <= (state == RUN) | (state == DRAIN);
      bist_ce     <= (state == RUN);
      bist_check  <= (state == RUN) & ~op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_we   <= op_write;
    bist_addr <= address;
    bist_data <= op_data;
  end

  // Sticky fails
  always_ff @(posedge clk) begin
    if (rst || start) begin
      mbist_fail <= '0;
    end else if (state == RUN || state == DRAIN) begin
      mbist_fail <= mbist_fail | bist_fail;
    end
  end

endmodule
