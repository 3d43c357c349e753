// Line-zero statistics miter

module line_zero_stats
  import galago_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        stream_idle,
  input  logic        next_field_start,
  input  logic        next_field_abort,
  input  logic        next_front_done,
  input  logic        next_beat_valid,
  input  logic [2:0]  next_region_col,
  input  logic [1:0]  next_region_row,
  input  logic        next_region_end,
  input  logic        next_row_first,
  input  logic [11:0] next_comb_counts,
  input  logic        next_design_segment,
  input  logic [4:0]  next_design_region,
  input  logic        next_design_end,
  input  logic        next_design_first,
  input  logic [11:0] next_design_min,
  input  logic [11:0] next_design_zero,
  input  logic        next_extra,
  input  logic [4:0]  next_mutant_region,
  input  logic        next_mutant_end,
  input  logic        next_mutant_first,
  input  logic [11:0] next_mutant_min,
  input  logic [11:0] next_mutant_zero
);

  // Run the core clock at every step
  formal_clock_toggle u_toggle (
    .clk (core_clk)
  );

  // Stream and search outputs, free but registered on core_clk as in the
  // design. The rules below bound them, and the search miter proves those
  // rules for the design's stream and search units.
  logic        field_start;
  logic        field_abort;
  logic        front_done;
  logic        beat_valid;
  logic [2:0]  region_col;
  logic [1:0]  region_row;
  logic        region_end;
  logic        row_first;
  logic [11:0] comb_counts;
  logic        design_segment;
  logic [4:0]  design_region;
  logic        design_end;
  logic        design_first;
  logic [11:0] design_min;
  logic [11:0] design_zero;
  logic        extra;
  logic [4:0]  extra_region;
  logic        extra_end;
  logic        extra_first;
  logic [11:0] extra_min;
  logic [11:0] extra_zero;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_start <= 1'b0;
      field_abort <= 1'b0;
      front_done <= 1'b0;
      beat_valid <= 1'b0;
      design_segment <= 1'b0;
      extra <= 1'b0;
    end else begin
      field_start <= next_field_start;
      field_abort <= next_field_abort;
      front_done <= next_front_done;
      beat_valid <= next_beat_valid;
      design_segment <= next_design_segment;
      extra <= next_extra;
    end
  end

  always_ff @(posedge core_clk) begin
    region_col <= next_region_col;
    region_row <= next_region_row;
    region_end <= next_region_end;
    row_first <= next_row_first;
    comb_counts <= next_comb_counts;
    design_region <= next_design_region;
    design_end <= next_design_end;
    design_first <= next_design_first;
    design_min <= next_design_min;
    design_zero <= next_design_zero;
    extra_region <= next_mutant_region;
    extra_end <= next_mutant_end;
    extra_first <= next_mutant_first;
    extra_min <= next_mutant_min;
    extra_zero <= next_mutant_zero;
  end

  // Segments of the design and of the mutant. The search miter proves that
  // the mutant gives each segment of the design with its tags and sums, and
  // adds segments of its own.
  logic [1:0]       segment_valid;
  logic [1:0][11:0] segment_min;
  logic [1:0][11:0] segment_zero;
  logic [1:0][4:0]  segment_region;
  logic [1:0]       segment_region_end;
  logic [1:0]       segment_row_first;

  assign segment_valid = {design_segment || extra, design_segment};
  assign segment_min = {design_segment ? design_min : extra_min, design_min};
  assign segment_zero = {design_segment ? design_zero : extra_zero, design_zero};
  assign segment_region = {design_segment ? design_region : extra_region, design_region};
  assign segment_region_end = {design_segment ? design_end : extra_end, design_end};
  assign segment_row_first = {design_segment ? design_first : extra_first, design_first};

  // Statistics clock gate, enabled as the stream unit enables it
  logic stats_busy;
  logic stats_clk_en;
  logic stats_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_clk_en <= 1'b1;
    end else begin
      stats_clk_en <= !stream_idle || stats_busy;
    end
  end

  clock_gate u_gate_stats (
    .clk         (core_clk),
    .enable      (stats_clk_en),
    .test_enable (1'b0),
    .gated_clk   (stats_clk)
  );

  // Statistics units, as designed and fed by the mutant
  logic        stats_valid [2];
  logic [7:0]  stats_index [2];
  logic [31:0] stats_data [2];
  logic        busy [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    region_stats u_region_stats (
      .clk                (stats_clk),
      .rst_n              (rst_n),
      .field_start        (field_start),
      .field_abort        (field_abort),
      .front_done         (front_done),
      .beat_valid         (beat_valid),
      .region_col         (region_col),
      .region_row         (region_row),
      .region_end         (region_end),
      .row_first          (row_first),
      .next_count_0       (comb_counts[1:0]),
      .next_count_1       (comb_counts[3:2]),
      .next_count_2       (comb_counts[5:4]),
      .prev_count_0       (comb_counts[7:6]),
      .prev_count_1       (comb_counts[9:8]),
      .prev_count_2       (comb_counts[11:10]),
      .segment_valid      (segment_valid[side]),
      .segment_min        (segment_min[side]),
      .segment_zero       (segment_zero[side]),
      .segment_region     (segment_region[side]),
      .segment_region_end (segment_region_end[side]),
      .segment_row_first  (segment_row_first[side]),
      .stats_valid        (stats_valid[side]),
      .stats_index        (stats_index[side]),
      .stats_data         (stats_data[side]),
      .stats_busy         (busy[side])
    );
  end

  // The stream unit reads the design's flag. It reads the flag only while
  // it stays idle, and the statistics clock then follows the flag, so the
  // mutant's stream unit would behave the same until the flags differ there.
  assign stats_busy = busy[0];

  // Hold the tracked word's address constant and equal in both copies
  logic [7:0] tracked_address;
  logic [7:0] tracked_previous;
  logic       tracked_started;

  assign tracked_address = g_side[0].u_region_stats.u_sram.u_macro.tracked_address;

  always_ff @(posedge core_clk) begin
    tracked_previous <= tracked_address;
    tracked_started <= 1'b1;
  end

  always_comb begin
    assume (g_side[1].u_region_stats.u_sram.u_macro.tracked_address == tracked_address);
    assume (!tracked_started || tracked_address == tracked_previous);
  end

  // Take the event rules as proved
  logic [11:0] rules;

  line_zero_events u_events (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .field_start    (field_start),
    .field_abort    (field_abort),
    .front_done     (front_done),
    .stream_idle    (stream_idle),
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
    .tracked_region (tracked_address[7:3]),
    .rules          (rules)
  );

  always_comb begin
    assume (&rules);
  end

  // Bounds on each statistics unit alone, proved in their own task
  logic [3:0] stats_bounds;

  for (genvar side = 0; side < 2; side++) begin : g_unit
    logic serving;
    logic serve_search;
    logic [1:0] pair;
    logic [1:0] unit_step;
    logic active;
    logic reading;
    logic readout_request;

    assign serving = g_side[side].u_region_stats.serving;
    assign serve_search = g_side[side].u_region_stats.serve_search;
    assign pair = g_side[side].u_region_stats.pair;
    assign unit_step = g_side[side].u_region_stats.unit_step;
    assign active = g_side[side].u_region_stats.active;
    assign reading = g_side[side].u_region_stats.reading;
    assign readout_request = g_side[side].u_region_stats.readout_request;
    assign stats_bounds[side] = serving ? (serve_search ? pair == 2'd0 : pair <= 2'd2) : pair == 2'd0 && unit_step == 2'd0;
    assign stats_bounds[side + 2] = (!reading || (active && !readout_request)) && (!readout_request || active);
  end

`ifdef STATS_BOUNDS
  for (genvar bound = 0; bound < 4; bound++) begin : g_bound_check
    always_comb begin
      assert (stats_bounds[bound]);
    end
  end
`else
  always_comb begin
    assume (&stats_bounds);
  end

`ifdef STATS_DATA
  always_comb begin
`ifdef TRACK_SEARCH
    assume (tracked_address[2:1] == 2'b11);
`else
    assume (tracked_address[2:1] != 2'b11);
`endif
  end

  // Check the read-out of the tracked word
  always_comb begin
    assert (!stats_valid[0] || stats_index[0] != tracked_address || stats_data[0] == stats_data[1]);
  end
`else
  // Check the busy flag while the stream unit is idle, and the read-out tags
  always_comb begin
    assert (!stream_idle || busy[0] == busy[1]);
    assert (stats_valid[0] == stats_valid[1]);
    assert (!stats_valid[0] || stats_index[0] == stats_index[1]);
  end
`endif

`endif

endmodule
