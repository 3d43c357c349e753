// Motion-compensated search

module mcd_search
  import galago_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_width,
  input  logic        step_valid,
  input  logic [10:0] pixel_x,
  input  logic        line_zero,
  input  logic        line_one,
  input  logic [1:0]  search_row,
  input  logic        search_row_first,
  input  logic [7:0]  cur,
  input  logic [7:0]  tap_above,
  input  logic [7:0]  tap_middle,
  input  logic [7:0]  tap_below,
  output logic        segment_valid,
  output logic [11:0] segment_min,
  output logic [11:0] segment_zero,
  output logic [4:0]  segment_region,
  output logic        segment_region_end,
  output logic        segment_row_first
);

  localparam int TAPS = SEARCH_WIDTH;
  localparam int REACH = SEARCH_REACH;
  localparam int GROUP = 11;
  localparam int COPIES = (SEARCH_POINTS + GROUP - 1) / GROUP;
  localparam int EDGE_SEGMENTS = (REACH + 15) / 16;

  // Tap rows, newest sample in tap 0
  logic [7:0] tap_row [SEARCH_ROWS][TAPS];

  always_ff @(posedge clk) begin
    if (step_valid) begin
      tap_row[0][0] <= tap_above;
      tap_row[1][0] <= tap_middle;
      tap_row[2][0] <= tap_below;
      for (int row = 0; row < SEARCH_ROWS; row++) begin
        for (int tap = 1; tap < TAPS; tap++) begin
          tap_row[row][tap] <= tap_row[row][tap - 1];
        end
      end
    end
  end

  // Delay the current pixel so that it trails tap 0 by REACH steps
  logic [7:0] cur_delay [REACH];

  always_ff @(posedge clk) begin
    if (step_valid) begin
      cur_delay[0] <= cur;
      for (int stage = 1; stage < REACH; stage++) begin
        cur_delay[stage] <= cur_delay[stage - 1];
      end
    end
  end

  // Drive each group of accumulators from its own copy of the last stage.
  // The copies are kept so that synthesis does not merge them back into one
  // register with a fanout of SEARCH_POINTS.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic [7:0] broadcast;

    (* keep *) always_ff @(posedge clk) begin
      if (step_valid) begin
        broadcast <= cur_delay[REACH - 1];
      end
    end
  end

  // Locate the pixel that the accumulators see after this step
  logic [10:0] position;
  logic        in_line;
  logic [6:0]  segment;
  logic [6:0]  last_segment;
  logic        segment_done;
  logic        region_wrap;

  assign position = pixel_x - 11'(REACH);
  assign in_line = pixel_x >= 11'(REACH);
  assign segment = position[10:4];
  assign last_segment = {cfg_width, 3'b000} - 7'd1;
  assign segment_done = step_valid && in_line && !line_zero && position[3:0] == 4'hf;

  // Count segments within the region, restarting with each line
  logic [3:0] region_segment;
  logic [2:0] region_col;

  assign region_wrap = region_segment == cfg_width - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_segment <= 4'd0;
      region_col <= 3'd0;
    end else if (segment_done) begin
      if (segment == 7'd0) begin
        region_segment <= 4'd0;
        region_col <= 3'd0;
      end else if (region_wrap) begin
        region_segment <= 4'd0;
        region_col <= region_col + 3'd1;
      end else begin
        region_segment <= region_segment + 4'd1;
      end
    end
  end

  // Register the step controls for the accumulate cycle
  logic                     accumulate;
  logic                     restart;
  logic                     capture;
  logic                     line_top;
  logic [EDGE_SEGMENTS-1:0] near_start;
  logic [EDGE_SEGMENTS-1:0] near_end;
  logic [1:0]               step_row;
  logic                     step_row_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      capture <= 1'b0;
    end else begin
      accumulate <= step_valid;
      capture <= segment_done;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      restart <= position[3:0] == 4'h0;
      line_top <= line_one;
      step_row <= search_row;
      step_row_first <= search_row_first;
      for (int edge_index = 0; edge_index < EDGE_SEGMENTS; edge_index++) begin
        near_start[edge_index] <= segment == 7'(edge_index);
        near_end[edge_index] <= segment == last_segment - 7'(edge_index);
      end
    end
  end

  // Accumulator array, row by row with dx = REACH - tap
  logic [SEARCH_POINTS*12-1:0] segment_sums;

  for (genvar row = 0; row < SEARCH_ROWS; row++) begin : g_row
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      localparam int POINT = row * TAPS + tap;
      logic exclude;

      // Exclude dy = -1 on line 0 and offsets that reach outside the line
      if (tap > REACH) begin : g_left
        assign exclude = (row == 0 && line_top) || (|near_start[(tap - REACH - 1) / 16:0]);
      end else if (tap < REACH) begin : g_right
        assign exclude = (row == 0 && line_top) || (|near_end[(REACH - tap - 1) / 16:0]);
      end else begin : g_centre
        assign exclude = row == 0 && line_top;
      end

      mcd_accumulator u_accumulator (
        .clk         (clk),
        .accumulate  (accumulate),
        .restart     (restart),
        .capture     (capture),
        .exclude     (exclude),
        .cur         (g_copy[POINT / GROUP].broadcast),
        .tap         (tap_row[row][tap]),
        .segment_sum (segment_sums[POINT * 12 +: 12])
      );
    end
  end

  // Hold the segment's tags beside the capture registers
  logic capture_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      segment_region <= {step_row, region_col};
      segment_region_end <= region_wrap;
      segment_row_first <= step_row_first;
    end
  end

  // Reduce the captured sums to the segment minimum
  mcd_min_tree #(
    .POINTS (SEARCH_POINTS),
    .BITS   (12)
  ) u_min_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (capture_valid),
    .in_sums   (segment_sums),
    .out_valid (segment_valid),
    .out_min   (segment_min)
  );

  assign segment_zero = segment_sums[(TAPS + REACH) * 12 +: 12];

endmodule
