// ---------------------------------------------------------------------------
// fakeram_256x128.v  Simulation model of the 256x128 SRAM macro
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

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [127:0] rd_out;
  input       [7:0]   addr_in;
  input               we_in;
  input       [127:0] wd_in;
  input               clk;
  input               ce_in;

  reg [127:0] mem [0:255];
  integer     word;
  string      path;

  // Own path, for the fault selection
  initial path = lpm_sram_fault::plain($sformatf("%m"));

  // Read data follows the rising edge, as the Liberty view times it.
  // A write replaces the word and leaves the read data unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {128{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out       <= mem[addr_in];
      if (lpm_sram_fault::selects(path) && lpm_sram_fault::bit_index < 128) begin
        rd_out[lpm_sram_fault::bit_index] <= lpm_sram_fault::stuck_value;
      end
    end else if (ce_in !== 1'b0) begin
      // Unknown control corrupts the whole array
      for (word = 0; word < 256; word = word + 1) begin
        mem[word] <= {128{1'bx}};
      end
      rd_out       <= {128{1'bx}};
    end
  end

endmodule
