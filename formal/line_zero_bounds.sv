// Line-zero search bounds

module line_zero_bounds
  import galago_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic [CFG_BITS-1:0] cfg,
  input  logic [2:0]          state,
  input  logic [4:0]          phase,
  input  logic                between_fields,
  input  logic                front_done,
  input  logic                field_start,
  input  logic                beat_valid,
  input  logic                step_valid,
  input  logic                field_done,
  input  logic [1:0]          capture,
  input  logic [1:0]          capture_valid,
  input  logic [1:0][3:0]     stage_valid,
  input  logic                line_fresh,
  input  logic                line_next,
  input  logic                line_zero,
  input  logic                line_one,
  input  logic [10:0]         pixel_x,
  input  logic [3:0]          mutant_segment,
  input  logic [2:0]          mutant_col,
  input  logic                mutant_wrap,
  input  logic                mutant_end,
  input  logic                extra_open,
  input  logic [9:0]          line_y,
  input  logic                line_last,
  input  logic [7:0]          row_count,
  input  logic [1:0]          region_row,
  input  logic                row_first,
  input  logic [7:0]          region_count,
  input  logic [2:0]          region_col,
  input  logic                region_end,
  input  logic [1:0]          search_row,
  input  logic                search_row_first,
  input  logic [4:0]          tracked_region,
  input  logic                tracked_counted,
  input  logic                tracked_stale,
  input  logic                tracked_written,
  input  logic                line_zero_part,
  input  logic [3:0]          extra_recent,
  input  logic [3:0]          activity_recent,
  input  logic                design_segment,
  input  logic                design_end,
  input  logic                design_first,
  input  logic [4:0]          design_region,
  input  logic                extra_rule,
  input  logic                field_abort,
  input  logic                field_open,
  input  logic [3:0]          abort_recent,
  output logic [33:0]         bounds
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] START = 3'd1;
  localparam logic [2:0] LINE = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] TAIL = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] ABORT = 3'd6;

  logic [3:0] width;
  logic [7:0] height;

  assign width = cfg[CFG_WIDTH_LSB +: 4];
  assign height = cfg[CFG_HEIGHT_LSB +: 8];

  // Name the empty search pipelines
  logic pipes_empty;
  logic quiet;

  assign pipes_empty = capture == 2'b00 && capture_valid == 2'b00 && stage_valid == '0;
  assign quiet = pipes_empty && !step_valid && !beat_valid;

  // Drain the pipelines after the last step of a field, one stage a cycle
  logic drain_clear;
  logic abort_clear;

  assign drain_clear = !beat_valid && (phase < 5'd1 || !step_valid) && (phase < 5'd2 || capture == 2'b00) &&
                       (phase < 5'd3 || capture_valid == 2'b00) &&
                       (phase < 5'd4 || (stage_valid[0][0] == 1'b0 && stage_valid[1][0] == 1'b0)) &&
                       (phase < 5'd5 || (stage_valid[0][1] == 1'b0 && stage_valid[1][1] == 1'b0)) &&
                       (phase < 5'd6 || (stage_valid[0][2] == 1'b0 && stage_valid[1][2] == 1'b0)) &&
                       (phase < 5'd7 || (stage_valid[0][3] == 1'b0 && stage_valid[1][3] == 1'b0));
  assign abort_clear = !beat_valid && !step_valid && (phase < 5'd1 || capture == 2'b00) &&
                       (phase < 5'd2 || capture_valid == 2'b00) &&
                       (phase < 5'd3 || (stage_valid[0][0] == 1'b0 && stage_valid[1][0] == 1'b0)) &&
                       (phase < 5'd4 || (stage_valid[0][1] == 1'b0 && stage_valid[1][1] == 1'b0)) &&
                       (phase < 5'd5 || (stage_valid[0][2] == 1'b0 && stage_valid[1][2] == 1'b0)) &&
                       (phase < 5'd6 || (stage_valid[0][3] == 1'b0 && stage_valid[1][3] == 1'b0));

  // Place the pixel in the line
  logic        in_field;
  logic [11:0] line_end;
  logic [11:0] position;
  logic [7:0]  segments_done;
  logic [11:0] last_done;
  logic [11:0] distance;

  assign in_field = state == LINE || state == FLUSH || state == TAIL || state == DRAIN;
  assign line_end = {1'b0, width - 4'd1, 7'h7f};
  assign position = {1'b0, pixel_x};
  assign segments_done = position < 12'd27 ? 8'd0 :
                         8'((position - 12'd27) >> 4) + 8'd1 - 8'(position[3:0] == 4'd11 && step_valid);
  assign last_done = segments_done == 8'd0 ? 12'hfff : {segments_done - 8'd1, 4'd0} + 12'd27;
  assign distance = position - last_done;

  // Count the mutant's segments of the line. Its region counters follow
  // every line, line 0 included.
  logic [7:0] mutant_count;
  logic       mutant_busy;
  logic       mutant_spacing;

  logic [5:0] mutant_stages;

  assign mutant_count = 8'(mutant_col) * 8'(width) + 8'(mutant_segment);
  assign mutant_stages = {capture[1], capture_valid[1], stage_valid[1]};
  assign mutant_busy = capture_valid[1] || stage_valid[1] != 4'd0;
  assign mutant_spacing = (!capture[1] || distance <= 12'd1) && (!capture_valid[1] || distance <= 12'd2) &&
                          (!stage_valid[1][0] || distance <= 12'd3) && (!stage_valid[1][1] || distance <= 12'd4) &&
                          (!stage_valid[1][2] || distance <= 12'd5) && (!stage_valid[1][3] || distance <= 12'd6);

  // Place the line in the field and the beat in its region
  logic        field_known;
  logic        state_known;
  logic [9:0]  row_line;
  logic [9:0]  last_line;
  logic [11:0] region_width;
  logic [11:0] region_base;
  logic [11:0] beat_position;
  logic        search_known;

  assign field_known = in_field || front_done;
  assign state_known = (in_field && !field_start) || front_done;
  assign row_line = 10'(region_row) * 10'(height) + 10'(row_count);
  assign last_line = {height - 8'd1, 2'b11};
  assign region_width = {4'd0, width, 4'd0};
  assign region_base = 12'(region_col) * region_width;
  assign beat_position = position < line_end ? position : line_end;
  assign search_known = row_count == 8'd0 ? (search_row == region_row - 2'd1 && !search_row_first) :
                                            (search_row == region_row && search_row_first == (row_count == 8'd1));

  // Mark the start of line 1, before its first region end and before the
  // last line 0 segment of the mutant has left the minimum tree
  logic line_one_start;
  logic line_one_early;
  logic design_empty;
  logic design_busy;

  assign line_one_start = line_fresh ? !line_next : position <= 12'd5;
  assign line_one_early = line_fresh ? !line_next :
                          ((position < region_width - 12'd1 || (position == region_width - 12'd1 && beat_valid)) &&
                           (segments_done == 8'd0 || (segments_done == 8'd1 && design_busy)));
  assign design_empty = capture[0] == 1'b0 && capture_valid[0] == 1'b0 && stage_valid[0] == 4'd0;
  assign design_busy = !design_empty;

  // Count the tracked region's first-line comb counts that have gone by
  logic [1:0] tracked_row;
  logic [2:0] tracked_col;
  logic       counted_now;

  assign tracked_row = tracked_region[4:3];
  assign tracked_col = tracked_region[2:0];
  assign counted_now = region_row > tracked_row || (region_row == tracked_row && !row_first) ||
                       (region_row == tracked_row && row_first &&
                        (line_fresh ? line_next :
                         (region_col > tracked_col || (region_col == tracked_col && region_end && !beat_valid))));

  // Mark when the design's first-line handoff of the tracked region in the
  // field must have gone by. The design scores line y while line y + 1
  // streams in.
  logic [9:0] score_line;
  logic [7:0] segments_needed;
  logic [7:0] line_segments;
  logic       written_now;

  assign score_line = 10'(tracked_row) * 10'(height) + 10'd1;
  assign segments_needed = (8'(tracked_col) + 8'd1) * 8'(width);
  assign line_segments = (state == LINE && line_fresh && !line_next) ? 8'd0 : segments_done;
  assign written_now = line_y > score_line + 10'd1 ||
                       (line_y == score_line + 10'd1 && !(tracked_col == 3'd7 && line_segments == 8'd0 && design_busy)) ||
                       (line_y == score_line &&
                        (line_segments > segments_needed || (line_segments == segments_needed && !design_busy)));

  // Check the bounds
  assign bounds[0] = width != 4'd0 && height >= 8'd2 && height <= 8'd135;
  assign bounds[1] = state <= ABORT && (state < FLUSH || phase <= 5'd11);
  assign bounds[2] = !(state == IDLE || state == START) || quiet;
  assign bounds[3] = state != DRAIN || drain_clear;
  assign bounds[4] = state != ABORT || abort_clear;
  assign bounds[5] = !front_done || state == IDLE;
  assign bounds[6] = !field_done || ((state == IDLE || state == START || state == ABORT) && quiet) ||
                     (state == LINE && field_start && pipes_empty);
  assign bounds[7] = !between_fields || state == IDLE;
  assign bounds[8] = state != LINE || (line_fresh ? position == line_end + 12'd12 : position < line_end);
  assign bounds[9] = !(state == FLUSH || state == TAIL) ||
                     (position == line_end + 12'(phase) && !line_fresh && step_valid);
  assign bounds[10] = state != DRAIN || (position == line_end + 12'd12 && !line_fresh && step_valid == (phase == 5'd0));
  assign bounds[11] = (!line_next || (state == LINE && line_fresh && step_valid)) &&
                      (!(state == LINE && line_fresh && !line_next) || !step_valid) && !(line_zero && line_one);
  assign bounds[12] = !in_field || segments_done == 8'd0 ||
                      (mutant_count == segments_done - 8'd1 && mutant_segment < width);
  assign bounds[13] = !in_field || (mutant_spacing && (mutant_stages & (mutant_stages - 6'd1)) == 6'd0);
  assign bounds[14] = !mutant_busy || mutant_end == mutant_wrap;
  assign bounds[15] = !extra_open || (capture[0] == 1'b0 && capture_valid[0] == 1'b0 && stage_valid[0] == 4'd0 &&
                                      (!in_field || line_zero ||
                                       (line_one && (capture[1] || mutant_busy) && mutant_wrap &&
                                        (line_fresh ? !line_next : position <= 12'd5))));
  assign bounds[16] = !field_known ||
                      (line_y == row_line && row_count < height && row_first == (row_count == 8'd0) &&
                       line_zero == (line_y == 10'd0) && line_one == (line_y == 10'd1) &&
                       line_last == (line_y == last_line) && line_y <= last_line);
  assign bounds[17] = (!(state == TAIL || state == DRAIN || front_done) || line_last) && (state != FLUSH || !line_last);
  assign bounds[18] = !field_known || line_zero || search_known;
  assign bounds[19] = !field_known ||
                      (region_base + 12'(region_count) == beat_position && 12'(region_count) < region_width &&
                       region_end == (12'(region_count) == region_width - 12'd1));
  assign bounds[20] = !state_known || tracked_counted == counted_now;
  assign bounds[21] = !state_known || line_zero_part == (line_zero || (line_one && line_one_early));
  assign bounds[22] = extra_recent <= 4'd12 && activity_recent <= 4'd4;
  assign bounds[23] = !field_known || line_zero ||
                      (line_one ? (line_fresh ? (!line_next || extra_recent == 4'd0) :
                                   (position >= 12'd18 ? extra_recent == 4'd0 : 12'(extra_recent) + position <= 12'd18)) :
                       extra_recent == 4'd0);
  assign bounds[24] = !in_field || line_zero || (line_one && line_one_start) ||
                      (capture[0] == capture[1] && capture_valid[0] == capture_valid[1] && stage_valid[0] == stage_valid[1]);
  assign bounds[25] = !in_field || !(line_zero || (line_one && (line_fresh ? !line_next : segments_done == 8'd0))) ||
                      design_empty;
  assign bounds[26] = !state_known || !written_now || tracked_written;
  assign bounds[27] = (!tracked_stale || !tracked_written) && (field_start || !tracked_written || !line_zero_part);
  assign bounds[28] = extra_rule;
  assign bounds[29] = state != DRAIN || phase < 5'd7 || 5'(activity_recent) + phase <= 5'd11;
  assign bounds[30] = !front_done || activity_recent == 4'd0;
  assign bounds[31] = (!(in_field && !field_start) || field_open) &&
                      (!((state == IDLE || state == START) && !front_done) || !field_open) &&
                      (!(state == ABORT && !field_abort) || !field_open);
  assign bounds[32] = state == ABORT ? (phase == 5'd0 || 5'(abort_recent) + phase <= 5'd11) : abort_recent == 4'd0;
  assign bounds[33] = !field_abort || (state == ABORT && phase == 5'd0);

endmodule
