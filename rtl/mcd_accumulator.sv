// Search accumulator

module mcd_accumulator (
  input  logic        clk,
  input  logic        accumulate,
  input  logic        restart,
  input  logic        capture,
  input  logic        exclude,
  input  logic [7:0]  cur,
  input  logic [7:0]  tap,
  output logic [11:0] segment_sum
);

  logic [7:0]  cur_minus_tap;
  logic [7:0]  tap_minus_cur;
  logic        cur_larger;
  logic [7:0]  difference;
  logic [11:0] base;
  logic [11:0] total;
  logic [11:0] running_sum;

  // Form both differences side by side and pick the positive one
  assign cur_minus_tap = cur - tap;
  assign tap_minus_cur = tap - cur;
  assign cur_larger = cur >= tap;
  assign difference = cur_larger ? cur_minus_tap : tap_minus_cur;

  // Add to the running sum, or start a new segment
  assign base = restart ? 12'd0 : running_sum;
  assign total = base + {4'd0, difference};

  always_ff @(posedge clk) begin
    if (accumulate) begin
      running_sum <= total;
    end
  end

  // Capture the finished segment, forced to the maximum when the offset is excluded
  always_ff @(posedge clk) begin
    if (capture) begin
      segment_sum <= total | {12{exclude}};
    end
  end

endmodule
