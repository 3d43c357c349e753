// Search minimum tree

module mcd_min_tree #(
  parameter int POINTS = 99,
  parameter int BITS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [POINTS*BITS-1:0] in_sums,
  output logic                   out_valid,
  output logic [BITS-1:0]        out_min
);

  // Count the nodes of a level, four inputs per node
  function automatic int level_nodes(int level);
    int nodes;
    nodes = POINTS;
    for (int i = 0; i < level; i++) begin
      nodes = (nodes + 3) / 4;
    end
    return nodes;
  endfunction

  function automatic int stage_count();
    int nodes;
    int stages;
    nodes = POINTS;
    stages = 0;
    while (nodes > 1) begin
      nodes = (nodes + 3) / 4;
      stages++;
    end
    return stages;
  endfunction

  localparam int STAGES = stage_count();

  logic [STAGES-1:0] stage_valid;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int INPUTS = level_nodes(stage);
    localparam int OUTPUTS = level_nodes(stage + 1);

    logic [BITS-1:0] result [OUTPUTS];

    for (genvar node = 0; node < OUTPUTS; node++) begin : g_node
      logic [BITS-1:0] operand [4];
      logic [BITS-1:0] pair_low;
      logic [BITS-1:0] pair_high;

      // Pad a short last group with the maximum value
      for (genvar leg = 0; leg < 4; leg++) begin : g_leg
        if (4 * node + leg >= INPUTS) begin : g_pad
          assign operand[leg] = {BITS{1'b1}};
        end else if (stage == 0) begin : g_leaf
          assign operand[leg] = in_sums[(4 * node + leg) * BITS +: BITS];
        end else begin : g_inner
          assign operand[leg] = g_stage[stage - 1].result[4 * node + leg];
        end
      end

      // Take the minimum of four in two levels
      assign pair_low = (operand[1] < operand[0]) ? operand[1] : operand[0];
      assign pair_high = (operand[3] < operand[2]) ? operand[3] : operand[2];

      always_ff @(posedge clk) begin
        result[node] <= (pair_high < pair_low) ? pair_high : pair_low;
      end
    end
  end

  // Move the valid along with the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_min = g_stage[STAGES-1].result[0];

endmodule
