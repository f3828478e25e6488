// ---------------------------------------------------------------------------
// lpm_bank_arbiter.sv  Rotating-priority read arbiter of one bank
// ---------------------------------------------------------------------------
module lpm_bank_arbiter #(
  parameter int PORTS = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [PORTS-1:0] request,
  input  logic             written,
  output logic [PORTS-1:0] grant,
  output logic             read
);

  logic [PORTS-1:0] priority_mask;
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] first_masked;
  logic [PORTS-1:0] first_any;
  logic [PORTS-1:0] lower_masked;
  logic [PORTS-1:0] lower_any;

  // ===========================================================================
  // Input writes win the bank
  // ===========================================================================
  // The write is known from a register at the start of the cycle, so it
  // clears the requests before the choice.
  assign eligible = written ? '0 : request;
  assign read     = |eligible;

  // ===========================================================================
  // First request at or above the pointer
  // ===========================================================================
  assign masked = eligible & priority_mask;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      lower_masked[i] = |(masked & ((PORTS'(1) << i) - 1'b1));
      lower_any[i]    = |(eligible & ((PORTS'(1) << i) - 1'b1));
    end
  end

  assign first_masked = masked & ~lower_masked;
  assign first_any    = eligible & ~lower_any;
  assign grant        = (|masked) ? first_masked : first_any;

  // ===========================================================================
  // Priority pointer
  // ===========================================================================
  // After a grant, the ports above the winner come first.
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (|grant) begin
      for (int i = 0; i < PORTS; i++) begin
        priority_mask[i] <= |(grant & ((PORTS'(1) << i) - 1'b1));
      end
    end
  end

endmodule
