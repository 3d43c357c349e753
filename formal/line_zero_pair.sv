// Line-zero search pair

module line_zero_pair
  import galago_pkg::*;
(
  input  logic        search_clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_width,
  input  logic        step_valid,
  input  logic [10:0] pixel_x,
  input  logic        line_zero,
  input  logic        line_one,
  input  logic        line_fresh,
  input  logic [1:0]  search_row,
  input  logic        search_row_first,
  input  logic [7:0]  stored_cur,
  input  logic [7:0]  stored_old_a,
  input  logic [7:0]  stored_old_b,
  input  logic [7:0]  luma_f2,
  output logic [1:0]       segment_valid,
  output logic [1:0][11:0] segment_min,
  output logic [1:0][11:0] segment_zero,
  output logic [1:0][4:0]  segment_region,
  output logic [1:0]       segment_region_end,
  output logic [1:0]       segment_row_first,
  output logic        zero_segments_done,
  output logic        captures_clean,
  output logic        tags_equal
);

  // Search units, as designed and with the mutant
  mcd_search u_mcd_real (
    .clk                (search_clk),
    .rst_n              (rst_n),
    .cfg_width          (cfg_width),
    .step_valid         (step_valid),
    .pixel_x            (pixel_x),
    .line_zero          (line_zero),
    .line_one           (line_one),
    .search_row         (search_row),
    .search_row_first   (search_row_first),
    .cur                (stored_cur),
    .tap_above          (stored_old_b),
    .tap_middle         (stored_old_a),
    .tap_below          (luma_f2),
    .segment_valid      (segment_valid[0]),
    .segment_min        (segment_min[0]),
    .segment_zero       (segment_zero[0]),
    .segment_region     (segment_region[0]),
    .segment_region_end (segment_region_end[0]),
    .segment_row_first  (segment_row_first[0])
  );

  mcd_search_mutant u_mcd_mutant (
    .clk                (search_clk),
    .rst_n              (rst_n),
    .cfg_width          (cfg_width),
    .step_valid         (step_valid),
    .pixel_x            (pixel_x),
    .line_zero          (line_zero),
    .line_one           (line_one),
    .search_row         (search_row),
    .search_row_first   (search_row_first),
    .cur                (stored_cur),
    .tap_above          (stored_old_b),
    .tap_middle         (stored_old_a),
    .tap_below          (luma_f2),
    .segment_valid      (segment_valid[1]),
    .segment_min        (segment_min[1]),
    .segment_zero       (segment_zero[1]),
    .segment_region     (segment_region[1]),
    .segment_region_end (segment_region_end[1]),
    .segment_row_first  (segment_row_first[1])
  );

  // Track captures that only the mutant makes. After a capture of the
  // design both copies hold the same sums until the mutant captures alone,
  // and each stage of the minimum tree follows one search edge later. The
  // sums have no reset, so neither has this record.
  logic       diverged;
  logic [3:0] tree_clean;

  always_ff @(posedge search_clk) begin
    if (u_mcd_real.capture) begin
      diverged <= 1'b0;
    end else if (u_mcd_mutant.capture) begin
      diverged <= 1'b1;
    end
    tree_clean <= {tree_clean[2:0], !diverged};
  end

  // Track the segments that only the mutant scores, on line 0. The next
  // segment of the design must then be the first of line 1, which restarts
  // both region counts.
  logic segment_edge;
  logic zero_segments;

  assign segment_edge = step_valid && pixel_x >= 11'(SEARCH_REACH) && pixel_x[3:0] == 4'(SEARCH_REACH - 1);

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_segments <= 1'b0;
    end else if (segment_edge) begin
      zero_segments <= line_zero;
    end
  end

  // Results, each proved in its own task and then taken as given
  assign zero_segments_done = !zero_segments || line_zero ||
                              (line_fresh && !step_valid) ||
                              (!line_fresh &&
                               (pixel_x < 11'(SEARCH_REACH + 15) || (pixel_x == 11'(SEARCH_REACH + 15) && step_valid)));

  assign captures_clean = (!u_mcd_real.capture || u_mcd_mutant.capture) &&
                          (!segment_valid[0] || (tree_clean[3] && !diverged));

  assign tags_equal = !segment_valid[0] || (segment_valid[1] &&
                                            segment_region[0] == segment_region[1] &&
                                            segment_region_end[0] == segment_region_end[1] &&
                                            segment_row_first[0] == segment_row_first[1]);

endmodule
