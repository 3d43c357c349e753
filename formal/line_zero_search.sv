// Line-zero search miter

module line_zero_search
  import galago_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic [29:0]         s_axis_tdata,
  input  logic [1:0]          s_axis_tuser,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  input  logic [CFG_BITS-1:0] cfg_next,
  input  logic                cfg_hold,
  input  logic                map_done,
  input  logic                stats_busy,
  input  logic [7:0]          stored_cur,
  input  logic [7:0]          stored_old_a,
  input  logic [7:0]          stored_old_b,
  input  logic [4:0]          tracked_region
);

  // Front end, with the busy flag left free
  logic [CFG_BITS-1:0] cfg;
  logic                field_clk;
  logic                search_clk;
  logic                stats_clk;
  logic                field_start;
  logic                field_abort;
  logic                front_done;
  logic                beat_valid;
  logic                step_valid;
  logic [10:0]         pixel_x;
  logic [7:0]          luma_f2;
  logic                line_zero;
  logic                line_one;
  logic [2:0]          region_col;
  logic [1:0]          region_row;
  logic                region_end;
  logic                row_first;
  logic [1:0]          search_row;
  logic                search_row_first;

  line_zero_front u_front (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .cfg_next         (cfg_next),
    .cfg_hold         (cfg_hold),
    .map_done         (map_done),
    .stats_busy       (stats_busy),
    .cfg              (cfg),
    .field_clk        (field_clk),
    .search_clk       (search_clk),
    .stats_clk        (stats_clk),
    .field_start      (field_start),
    .field_abort      (field_abort),
    .front_done       (front_done),
    .beat_valid       (beat_valid),
    .step_valid       (step_valid),
    .pixel_x          (pixel_x),
    .luma_f2          (luma_f2),
    .line_zero        (line_zero),
    .line_one         (line_one),
    .region_col       (region_col),
    .region_row       (region_row),
    .region_end       (region_end),
    .row_first        (row_first),
    .search_row       (search_row),
    .search_row_first (search_row_first)
  );

  // Search units, as designed and with the mutant
  logic [1:0]       segment_valid;
  logic [1:0][11:0] segment_min;
  logic [1:0][11:0] segment_zero;
  logic [1:0][4:0]  segment_region;
  logic [1:0]       segment_region_end;
  logic [1:0]       segment_row_first;
  logic             zero_segments_done;
  logic             captures_clean;
  logic             tags_equal;

  line_zero_pair u_pair (
    .search_clk         (search_clk),
    .rst_n              (rst_n),
    .cfg_width          (cfg[CFG_WIDTH_LSB +: 4]),
    .step_valid         (step_valid),
    .pixel_x            (pixel_x),
    .line_zero          (line_zero),
    .line_one           (line_one),
    .line_fresh         (u_front.u_stream_in.line_fresh),
    .search_row         (search_row),
    .search_row_first   (search_row_first),
    .stored_cur         (stored_cur),
    .stored_old_a       (stored_old_a),
    .stored_old_b       (stored_old_b),
    .luma_f2            (luma_f2),
    .segment_valid      (segment_valid),
    .segment_min        (segment_min),
    .segment_zero       (segment_zero),
    .segment_region     (segment_region),
    .segment_region_end (segment_region_end),
    .segment_row_first  (segment_row_first),
    .zero_segments_done (zero_segments_done),
    .captures_clean     (captures_clean),
    .tags_equal         (tags_equal)
  );

  // Event rules that the statistics miter takes as given, for one tracked
  // region held constant
  logic [4:0] tracked_previous;
  logic       tracked_started;
  logic [13:0] rules;

  always_ff @(posedge core_clk) begin
    tracked_previous <= tracked_region;
    tracked_started <= 1'b1;
  end

  line_zero_events u_events (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .field_start    (field_start),
    .field_abort    (field_abort),
    .front_done     (front_done),
    .stream_idle    (u_front.u_stream_in.state_next == 3'd0),
    .beat_valid     (beat_valid),
    .comb_region    ({region_row, region_col}),
    .region_end     (region_end),
    .row_first      (row_first),
    .design_segment (segment_valid[0]),
    .design_end     (segment_region_end[0]),
    .design_first   (segment_row_first[0]),
    .design_region  (segment_region[0]),
    .mutant_segment (segment_valid[1]),
    .mutant_end     (segment_region_end[1]),
    .mutant_region  (segment_region[1]),
    .tracked_region (tracked_region),
    .rules          (rules)
  );

  // Bounds on the stream and search states, proved with the rules
  logic [33:0] bounds;

  line_zero_bounds u_bounds (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .cfg            (cfg),
    .state          (u_front.u_stream_in.state),
    .phase          (u_front.u_stream_in.phase),
    .between_fields (u_front.between_fields),
    .front_done     (front_done),
    .field_start    (field_start),
    .beat_valid     (beat_valid),
    .step_valid     (step_valid),
    .field_done     (u_events.field_done),
    .capture        ({u_pair.u_mcd_mutant.capture, u_pair.u_mcd_real.capture}),
    .capture_valid  ({u_pair.u_mcd_mutant.capture_valid, u_pair.u_mcd_real.capture_valid}),
    .stage_valid    ({u_pair.u_mcd_mutant.u_min_tree.stage_valid, u_pair.u_mcd_real.u_min_tree.stage_valid}),
    .line_fresh     (u_front.u_stream_in.line_fresh),
    .line_next      (u_front.u_stream_in.line_next),
    .line_zero      (line_zero),
    .line_one       (line_one),
    .pixel_x        (pixel_x),
    .mutant_segment (u_pair.u_mcd_mutant.region_segment),
    .mutant_col     (u_pair.u_mcd_mutant.region_col),
    .mutant_wrap    (u_pair.u_mcd_mutant.region_wrap),
    .mutant_end     (u_pair.u_mcd_mutant.segment_region_end),
    .extra_open       (u_events.extra_open),
    .line_y           (u_front.u_stream_in.line_y),
    .line_last        (u_front.u_stream_in.line_last),
    .row_count        (u_front.u_stream_in.row_count),
    .region_row       (region_row),
    .row_first        (row_first),
    .region_count     (u_front.u_stream_in.region_count),
    .region_col       (region_col),
    .region_end       (region_end),
    .search_row       (search_row),
    .search_row_first (search_row_first),
    .tracked_region   (tracked_region),
    .tracked_counted  (u_events.tracked_counted),
    .tracked_stale    (u_events.tracked_stale),
    .tracked_written  (u_events.tracked_searched),
    .line_zero_part   (u_events.line_zero_part),
    .extra_recent     (u_events.extra_recent),
    .activity_recent  (u_events.activity_recent),
    .design_segment   (segment_valid[0]),
    .design_end       (segment_region_end[0]),
    .design_first     (segment_row_first[0]),
    .design_region    (segment_region[0]),
    .extra_rule       (rules[3]),
    .field_abort      (field_abort),
    .field_open       (u_events.field_open),
    .abort_recent     (u_events.abort_recent),
    .bounds           (bounds)
  );

`ifdef SEARCH_LEMMA
  // Check the restart of the region counts
  always_comb begin
    assert (zero_segments_done);
  end
`elsif SEARCH_EVENTS
  // Check one event rule, with the search results taken as proved
  always_comb begin
    assume (!tracked_started || tracked_region == tracked_previous);
    assume (zero_segments_done);
    assume (captures_clean);
    assume (tags_equal);
`ifdef EVENT_RULE
    assert (rules[`EVENT_RULE]);
`else
    assert (&rules);
`endif
  end

`ifdef SEARCH_BOUNDS
  // Start from the core reset, as the interface requires at power-up. The
  // zero state of the proof has an illegal configuration, W = 0 and H = 0.
  always_comb begin
    assume (tracked_started || !rst_n);
  end

  for (genvar bound = 0; bound < 34; bound++) begin : g_bound_check
    always_comb begin
      assert (bounds[bound]);
    end
  end
`endif

`ifdef SEARCH_COVER
  // Record a handoff of the mutant's own line 0 segments in the field
  logic extra_handoff;
  logic extra_handed;

  assign extra_handoff = u_events.extra && segment_region_end[1];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_handed <= 1'b0;
    end else if (field_start) begin
      extra_handed <= 1'b0;
    end else if (extra_handoff) begin
      extra_handed <= 1'b1;
    end
  end

`ifdef COVER_FIELD
  // Reach the end of that field's front end
  always_comb begin
    cover (extra_handed && front_done && u_events.tracked_searched);
  end
`else
  // Reach the handoff itself
  always_comb begin
    cover (extra_handoff);
  end
`endif
`endif
`elsif SEARCH_CLEAN
  // Check the captures
  always_comb begin
    assert (captures_clean);
  end
`elsif SEARCH_TAGS
  // Check the segment tags. The region counts agree outside the mutant's
  // line 0, and so do the tags after each capture of the design.
  always_comb begin
    assume (zero_segments_done);
    assume (captures_clean);
    assert (u_pair.zero_segments || (u_pair.u_mcd_real.region_segment == u_pair.u_mcd_mutant.region_segment &&
                                     u_pair.u_mcd_real.region_col == u_pair.u_mcd_mutant.region_col));
    assert (!u_pair.u_mcd_real.capture || (u_pair.u_mcd_real.region_segment == u_pair.u_mcd_mutant.region_segment &&
                                           u_pair.u_mcd_real.region_col == u_pair.u_mcd_mutant.region_col));
    assert (u_pair.diverged || (u_pair.u_mcd_real.segment_region == u_pair.u_mcd_mutant.segment_region &&
                                u_pair.u_mcd_real.segment_region_end == u_pair.u_mcd_mutant.segment_region_end &&
                                u_pair.u_mcd_real.segment_row_first == u_pair.u_mcd_mutant.segment_row_first));
    assert (u_pair.u_mcd_real.step_row == u_pair.u_mcd_mutant.step_row &&
            u_pair.u_mcd_real.step_row_first == u_pair.u_mcd_mutant.step_row_first);
    assert (!u_pair.u_mcd_real.capture_valid || u_pair.u_mcd_mutant.capture_valid);
    assert ((u_pair.u_mcd_real.u_min_tree.stage_valid & ~u_pair.u_mcd_mutant.u_min_tree.stage_valid) == '0);
    assert (tags_equal);
  end
`else
  // Check the datapath and the sums
  always_comb begin
    assume (captures_clean);
    for (int row = 0; row < SEARCH_ROWS; row++) begin
      for (int tap = 0; tap < SEARCH_WIDTH; tap++) begin
        assert (u_pair.u_mcd_real.tap_row[row][tap] == u_pair.u_mcd_mutant.tap_row[row][tap]);
      end
    end
    for (int stage = 0; stage < SEARCH_REACH; stage++) begin
      assert (u_pair.u_mcd_real.cur_delay[stage] == u_pair.u_mcd_mutant.cur_delay[stage]);
    end
    assert (u_pair.u_mcd_real.accumulate == u_pair.u_mcd_mutant.accumulate);
    assert (u_pair.u_mcd_real.restart == u_pair.u_mcd_mutant.restart);
    assert (u_pair.u_mcd_real.line_top == u_pair.u_mcd_mutant.line_top);
    assert (u_pair.u_mcd_real.near_start == u_pair.u_mcd_mutant.near_start);
    assert (u_pair.u_mcd_real.near_end == u_pair.u_mcd_mutant.near_end);
    assert (u_pair.diverged || u_pair.u_mcd_real.segment_sums == u_pair.u_mcd_mutant.segment_sums);
  end

  for (genvar copy = 0; copy < 7; copy++) begin : g_copy_check
    always_comb begin
      assert (u_pair.u_mcd_real.g_copy[copy].broadcast == u_pair.u_mcd_mutant.g_copy[copy].broadcast);
    end
  end

  for (genvar row = 0; row < SEARCH_ROWS; row++) begin : g_row_check
    for (genvar tap = 0; tap < SEARCH_WIDTH; tap++) begin : g_tap_check
      always_comb begin
        assert (u_pair.u_mcd_real.g_row[row].g_tap[tap].u_accumulator.running_sum ==
                u_pair.u_mcd_mutant.g_row[row].g_tap[tap].u_accumulator.running_sum);
      end
    end
  end

  always_comb begin
    for (int node = 0; node < 19; node++) begin
      assert (!u_pair.tree_clean[0] ||
              u_pair.u_mcd_real.u_min_tree.g_stage[0].result[node] == u_pair.u_mcd_mutant.u_min_tree.g_stage[0].result[node]);
    end
    for (int node = 0; node < 5; node++) begin
      assert (!u_pair.tree_clean[1] ||
              u_pair.u_mcd_real.u_min_tree.g_stage[1].result[node] == u_pair.u_mcd_mutant.u_min_tree.g_stage[1].result[node]);
    end
    for (int node = 0; node < 2; node++) begin
      assert (!u_pair.tree_clean[2] ||
              u_pair.u_mcd_real.u_min_tree.g_stage[2].result[node] == u_pair.u_mcd_mutant.u_min_tree.g_stage[2].result[node]);
    end
    assert (!u_pair.tree_clean[3] ||
            u_pair.u_mcd_real.u_min_tree.g_stage[3].result[0] == u_pair.u_mcd_mutant.u_min_tree.g_stage[3].result[0]);
    assert (!segment_valid[0] || (segment_min[0] == segment_min[1] && segment_zero[0] == segment_zero[1]));
  end
`endif

endmodule
