// ---------------------------------------------------------------------------
// lpm_load_tree.sv  Least-loaded engine choice and load report
// ---------------------------------------------------------------------------
module lpm_load_tree #(
  parameter int ENGINES = lpm_pkg::ENGINES
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [ENGINES-1:0]       engine_free,
  input  logic [ENGINES-1:0][15:0] engine_bytes,
  input  logic                     write_valid,
  input  logic [4:0]               write_engine,

  output logic                     choice_valid,
  output logic [4:0]               choice_engine,
  output logic [15:0]              load_bytes
);

  // Groups of four in the first cycle, the group winners in the second
  localparam int GROUPS = (ENGINES + 3) / 4;
  localparam int SLOTS  = (GROUPS > 4) ? 8 : ((GROUPS > 2) ? 4 : 2);

  typedef struct packed {
    logic        valid;
    logic [15:0] bytes;
    logic [4:0]  index;
  } candidate_t;

  function automatic candidate_t pick(candidate_t first, candidate_t second);
    if (first.valid & (~second.valid | (first.bytes <= second.bytes))) begin
      return first;
    end
    return second;
  endfunction

  // ---------------------------------------------------------------------------
  // First stage
  // ---------------------------------------------------------------------------
  // An engine's free slot shows a cycle after its write and its queued bytes
  // two cycles after it, so the engines written in this cycle and the last
  // are left out here, and the one written in the next cycle, when these
  // registers are read, is left out in the second stage. Each group keeps
  // its best and second-best engine, so that leaving one engine out keeps
  // the group's other free engines.
  candidate_t engine_candidate [GROUPS*4];
  candidate_t group_first      [GROUPS];
  candidate_t group_second     [GROUPS];
  candidate_t group_best       [GROUPS];
  candidate_t group_next       [GROUPS];
  logic       written;
  logic [4:0] written_engine;

  // beats[a][b]: member a of a group is chosen before member b (fewer
  // bytes, the lower index on a tie); beaten counts the members before it
  logic [3:0] beats [GROUPS][4];
  logic [2:0] beaten [GROUPS][4];

  always_comb begin
    for (int engine = 0; engine < GROUPS*4; engine++) begin
      engine_candidate[engine] = '0;
      if (engine < ENGINES) begin
        engine_candidate[engine].valid = engine_free[engine]
          & ~(write_valid & (write_engine == 5'(engine)))
          & ~(written & (written_engine == 5'(engine)));
        engine_candidate[engine].bytes = engine_bytes[engine];
        engine_candidate[engine].index = 5'(engine);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          beats[group][a][b] = (a != b) & engine_candidate[4*group+a].valid
            & (~engine_candidate[4*group+b].valid
               | (engine_candidate[4*group+a].bytes < engine_candidate[4*group+b].bytes)
               | ((engine_candidate[4*group+a].bytes == engine_candidate[4*group+b].bytes) & (a < b)));
        end
      end
      for (int b = 0; b < 4; b++) begin
        beaten[group][b] = '0;
        for (int a = 0; a < 4; a++) begin
          beaten[group][b] = beaten[group][b] + 3'(beats[group][a][b]);
        end
      end
      group_first[group]  = '0;
      group_second[group] = '0;
      for (int a = 0; a < 4; a++) begin
        if (engine_candidate[4*group+a].valid & (beaten[group][a] == 3'd0)) begin
          group_first[group] = group_first[group] | engine_candidate[4*group+a];
        end
        if (engine_candidate[4*group+a].valid & (beaten[group][a] == 3'd1)) begin
          group_second[group] = group_second[group] | engine_candidate[4*group+a];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_best[group] <= '0;
        group_next[group] <= '0;
      end
      written        <= 1'b0;
      written_engine <= '0;
    end else begin
      group_best     <= group_first;
      group_next     <= group_second;
      written        <= write_valid;
      written_engine <= write_engine;
    end
  end

  // ---------------------------------------------------------------------------
  // Second stage
  // ---------------------------------------------------------------------------
  // A group whose best engine is written in this cycle offers its second.
  candidate_t slot [SLOTS];

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      slot[index] = '0;
      if (index < GROUPS) begin
        slot[index] = (write_valid & (write_engine == group_best[index].index))
                      ? group_next[index] : group_best[index];
      end
    end
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        slot[index] = pick(slot[2*index], slot[2*index+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choice_valid  <= 1'b0;
      choice_engine <= '0;
      load_bytes    <= 16'hFFFF;
    end else begin
      choice_valid  <= slot[0].valid;
      choice_engine <= slot[0].index;
      load_bytes    <= slot[0].valid ? slot[0].bytes : 16'hFFFF;
    end
  end

endmodule
