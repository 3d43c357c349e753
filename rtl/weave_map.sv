// Weave map output

module weave_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        entry_valid,
  input  logic [31:0] entry_data,
  input  logic        entry_last,
  output logic        entry_ready,
  output logic [31:0] map_data,
  output logic        map_valid,
  input  logic        map_ready,
  output logic        map_last,
  output logic        map_done
);

  logic entry_take;
  logic map_take;

  // Take a new entry only into an empty register, so that no path runs from map_ready to the matcher
  assign entry_ready = ~map_valid;
  assign entry_take = entry_valid & entry_ready;
  assign map_take = map_valid & map_ready;

  // Hold the beat
  always_ff @(posedge clk) begin
    if (entry_take) begin
      map_data <= entry_data;
    end
  end

  // Track valid and flag the last beat taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_last <= 1'b0;
      map_done <= 1'b0;
    end else begin
      map_valid <= entry_take | (map_valid & ~map_ready);
      if (entry_take) begin
        map_last <= entry_last;
      end
      map_done <= map_take & map_last;
    end
  end

endmodule
