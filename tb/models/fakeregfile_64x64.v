// ---------------------------------------------------------------------------
// fakeregfile_64x64.v  Simulation model of the 64x64 register file macro
// ---------------------------------------------------------------------------
// Each model carries the fault package, so that any one of them compiles
// alone. The first one read defines it.
`ifndef LPM_SRAM_FAULT
`define LPM_SRAM_FAULT
package lpm_sram_fault;

  // Stuck data bit of one instance, off while the path is empty
  string instance_path = "";
  int    bit_index     = 0;
  bit    stuck_value   = 1'b0;

  // A netlist flattens and escapes the names above a macro and may prefix
  // them, so an instance is named by the end of its path, without escapes.
  function automatic string plain(string path);
    string name;
    name = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        name = {name, path.substr(i, i)};
      end
    end
    return name;
  endfunction

  function automatic bit selects(string path);
    int tail;
    if (instance_path == "") begin
      return 1'b0;
    end
    tail = path.len() - instance_path.len();
    return tail >= 0 && path.substr(tail, path.len() - 1) == instance_path;
  endfunction

endpackage
`endif

module fakeregfile_64x64 (
  wclk,
  waddr_in,
  wen_in,
  wdata_in,
  wmask_in,
  rclk,
  raddr_in,
  ren_in,
  rdata_out
);

  input               wclk;
  input       [5:0]   waddr_in;
  input               wen_in;
  input       [63:0]  wdata_in;
  input       [63:0]  wmask_in;
  input               rclk;
  input       [5:0]   raddr_in;
  input               ren_in;
  output reg  [63:0]  rdata_out;

  reg [63:0]  mem [0:63];
  integer     word;
  string      path;

  // Own path, for the fault selection
  initial path = lpm_sram_fault::plain($sformatf("%m"));

  // Masked write
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 64; word = word + 1) begin
        mem[word] <= {64{1'bx}};
      end
    end
  end

  // Read data follows the rising edge. A read of the word being written in
  // the same cycle returns unknown data, whatever the mask.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && (waddr_in == raddr_in || ^waddr_in === 1'bx)) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
        if (lpm_sram_fault::selects(path) && lpm_sram_fault::bit_index < 64) begin
          rdata_out[lpm_sram_fault::bit_index] <= lpm_sram_fault::stuck_value;
        end
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
