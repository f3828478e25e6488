// ---------------------------------------------------------------------------
// lpm_output_port.sv  Bitmap stream output FIFO at the east edge
// ---------------------------------------------------------------------------
module lpm_output_port (
  input  logic        clk,
  input  logic        rst,

  // From retirement
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  output logic        in_ready,
  output logic        out_idle,

  // Bitmap stream
  output logic [63:0] m_axis_bm_tdata,
  output logic [7:0]  m_axis_bm_tkeep,
  output logic        m_axis_bm_tlast,
  output logic        m_axis_bm_tvalid,
  input  logic        m_axis_bm_tready
);

  logic        push;
  logic        pop;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [7:0]  spare_keep;
  logic        spare_last;
  logic        head_load;
  logic        head_from_spare;
  logic        head_valid_next;
  logic        spare_valid_next;

  // The head entry drives the pins, the spare entry sits behind it
  assign push = in_valid & in_ready;
  assign pop  = m_axis_bm_tvalid & m_axis_bm_tready;

  assign head_from_spare  = spare_valid & pop;
  assign head_load        = push & (~m_axis_bm_tvalid | (pop & ~spare_valid));
  assign head_valid_next  = spare_valid | push | (m_axis_bm_tvalid & ~pop);
  assign spare_valid_next = (spare_valid & ~pop) | (push & m_axis_bm_tvalid & ~(pop & ~spare_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_bm_tvalid <= 1'b0;
      spare_valid      <= 1'b0;
      in_ready         <= 1'b0;
    end else begin
      m_axis_bm_tvalid <= head_valid_next;
      spare_valid      <= spare_valid_next;
      in_ready         <= ~spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      m_axis_bm_tdata <= spare_data;
      m_axis_bm_tkeep <= spare_keep;
    end else if (head_load) begin
      m_axis_bm_tdata <= in_data;
      m_axis_bm_tkeep <= in_keep;
    end
  end

  // TLAST is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_bm_tlast <= 1'b0;
    end else if (head_from_spare) begin
      m_axis_bm_tlast <= spare_last;
    end else if (head_load) begin
      m_axis_bm_tlast <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !head_load) begin
      spare_data <= in_data;
      spare_keep <= in_keep;
      spare_last <= in_last;
    end
  end

  assign out_idle = ~m_axis_bm_tvalid & ~spare_valid;

endmodule
