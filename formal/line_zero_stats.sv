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
  logic [13:0] rules;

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

`define DESIGN g_side[0].u_region_stats
`define MUTANT g_side[1].u_region_stats

  // Time the mutant's own handoffs, and each handoff of the design's copy.
  // A mutant handoff opens a window of 12 cycles, by whose end the mutant's
  // copy has caught up with the design's.
  logic [3:0] extra_handoff_recent;
  logic [4:0] comb_left;
  logic [4:0] search_left;
  logic       window_open;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_handoff_recent <= 4'd0;
      comb_left <= 5'd0;
      search_left <= 5'd0;
    end else begin
      extra_handoff_recent <= (extra && !design_segment && extra_end) ? 4'd12 :
                              extra_handoff_recent - 4'(extra_handoff_recent != 4'd0);
      comb_left <= `DESIGN.comb_handoff ? 5'd31 : comb_left - 5'(comb_left != 5'd0);
      search_left <= `DESIGN.search_handoff ? 5'd31 : search_left - 5'(search_left != 5'd0);
    end
  end

  assign window_open = `DESIGN.active && extra_handoff_recent != 4'd0;

  // Keep the region ends and first lines of the last two cycles
  logic [1:0] ends_before;
  logic [1:0] firsts_before;

  always_ff @(posedge core_clk) begin
    ends_before <= {ends_before[0], region_end};
    firsts_before <= {firsts_before[0], row_first};
  end

  // Name the job progress and the equal parts of both copies
  logic       line_zero;
  logic [3:0] comb_age;
  logic [3:0] design_first_step;
  logic [3:0] mutant_first_step;
  logic [3:0] design_step;
  logic       jobs_equal;
  logic       control_equal;

  assign line_zero = u_events.line_zero_part && `DESIGN.active;
  assign comb_age = 4'd13 - u_events.comb_recent;
  assign design_first_step = {1'b0, `DESIGN.pair, 1'b0} + {2'b0, `DESIGN.unit_step};
  assign mutant_first_step = {1'b0, `MUTANT.pair, 1'b0} + {2'b0, `MUTANT.unit_step};
  assign design_step = `DESIGN.serve_first ? design_first_step : {`DESIGN.pair, 2'b00} + {2'b0, `DESIGN.unit_step};

  assign jobs_equal = `DESIGN.serving == `MUTANT.serving &&
                      (!`DESIGN.serving || `DESIGN.serve_search == `MUTANT.serve_search) &&
                      `DESIGN.pair == `MUTANT.pair && `DESIGN.unit_step == `MUTANT.unit_step &&
                      `DESIGN.comb_full == `MUTANT.comb_full && `DESIGN.search_full == `MUTANT.search_full &&
                      (!(`DESIGN.search_full || (`DESIGN.serving && `DESIGN.serve_search)) ||
                       `DESIGN.search_hold_first == `MUTANT.search_hold_first);

  assign control_equal = `DESIGN.active == `MUTANT.active && `DESIGN.readout_request == `MUTANT.readout_request &&
                         `DESIGN.reading == `MUTANT.reading && `DESIGN.read_index == `MUTANT.read_index &&
                         `DESIGN.readout_pending == `MUTANT.readout_pending &&
                         `DESIGN.stats_valid == `MUTANT.stats_valid &&
                         `DESIGN.pending_index == `MUTANT.pending_index && `DESIGN.stats_index == `MUTANT.stats_index &&
                         `DESIGN.comb_hold_first == `MUTANT.comb_hold_first &&
                         `DESIGN.comb_hold_region == `MUTANT.comb_hold_region &&
                         `DESIGN.comb_valid_delay == `MUTANT.comb_valid_delay &&
                         `DESIGN.comb_end_delay[0] == `MUTANT.comb_end_delay[0] &&
                         `DESIGN.comb_end_delay[1] == `MUTANT.comb_end_delay[1] &&
                         `DESIGN.comb_first_delay[0] == `MUTANT.comb_first_delay[0] &&
                         `DESIGN.comb_first_delay[1] == `MUTANT.comb_first_delay[1] &&
                         `DESIGN.comb_region_delay[0] == `MUTANT.comb_region_delay[0] &&
                         `DESIGN.comb_region_delay[1] == `MUTANT.comb_region_delay[1];

  // Check the relation of both copies beside the goal, so that the induction
  // proves it and assumes none of it
  always_comb begin
    // Both copies agree outside a window
    assert (control_equal);
    assert (window_open || jobs_equal);
    assert (window_open || extra_handoff_recent == 4'd12 || u_events.abort_recent == 4'd10 ||
            `DESIGN.read_pending == `MUTANT.read_pending);
    assert (extra_handoff_recent <= u_events.extra_recent);

    // Read out only after a front end that left no work
    assert (!u_events.field_done || (u_events.extra_recent == 4'd0 && u_events.beats_before == 2'b00));
    assert (!(`DESIGN.readout_request || `DESIGN.reading) || u_events.field_done);
    assert (!`DESIGN.reading || !(`DESIGN.serving || `DESIGN.comb_full || `DESIGN.search_full));
    assert (!`DESIGN.readout_pending || `DESIGN.read_pending);
    assert (!stats_valid[0] || stats_clk_en);

    // Comb pipeline follows the stream
    assert (`DESIGN.comb_valid_delay == u_events.beats_before);
    for (int stage = 0; stage < 2; stage++) begin
      assert (!`DESIGN.comb_valid_delay[stage] ||
              (`DESIGN.comb_end_delay[stage] == ends_before[stage] && `DESIGN.comb_first_delay[stage] == firsts_before[stage]));
      assert (!u_events.line_zero_part || !u_events.beats_before[stage] || !ends_before[stage] || firsts_before[stage]);
      assert (!(u_events.beats_before[stage] && ends_before[stage]) || u_events.comb_recent == 4'(15 - stage));
    end

    // Design's copy serves each job soon after its handoff
    assert (comb_left < 5'd18 || 5'(u_events.comb_recent) + 5'd18 >= comb_left);
    assert (search_left < 5'd16 || 5'(u_events.design_recent) + 5'd16 >= search_left);
    assert (!`DESIGN.comb_handoff || comb_left <= 5'd16);
    assert (!`DESIGN.search_handoff || search_left <= 5'd16);
    assert (!(`DESIGN.serving && !`DESIGN.serve_search) ||
            (5'(design_step) + comb_left >= 5'd27 && 5'(design_step) + comb_left <= 5'd31));
    assert (!(`DESIGN.serving && `DESIGN.serve_search) ||
            (5'(design_step) + search_left >= 5'd20 && 5'(design_step) + search_left <= 5'd31));
    assert (!`DESIGN.comb_full || (`DESIGN.serving && !`DESIGN.serve_search) || comb_left >= 5'd27);
    assert (!`DESIGN.search_full || (`DESIGN.serving && `DESIGN.serve_search) || search_left >= 5'd20);

    // Design's copy serves only first-line comb jobs in line 0, on time
    assert (!line_zero || !(`DESIGN.search_full || (`DESIGN.serving && `DESIGN.serve_search)));
    assert (!line_zero || `DESIGN.comb_full == `DESIGN.serving);
    assert (!line_zero || !`DESIGN.serving ||
            (`DESIGN.comb_hold_first && design_first_step == comb_age && u_events.comb_recent >= 4'd8));

    // Mutant's copy serves its own jobs soon after each, and lags by at
    // most 4 cycles in line 0
    assert (!line_zero || !(`MUTANT.search_full || (`MUTANT.serving && `MUTANT.serve_search)) ||
            extra_handoff_recent >= 4'd3);
    assert (!line_zero || !(`MUTANT.comb_full || (`MUTANT.serving && !`MUTANT.serve_search)) || `MUTANT.comb_hold_first);
    assert (!line_zero || !(`MUTANT.serving && !`MUTANT.serve_search) ||
            (u_events.comb_recent <= 4'd13 && mutant_first_step <= comb_age && comb_age <= mutant_first_step + 4'd4));
    assert (!line_zero || !`MUTANT.comb_full || (`MUTANT.serving && !`MUTANT.serve_search) ||
            u_events.comb_recent >= 4'd9);

    // Check the busy flag while the stream unit is idle, and the read-out tags
    assert (!stream_idle || busy[0] == busy[1]);
    assert (stats_valid[0] == stats_valid[1]);
    assert (!stats_valid[0] || stats_index[0] == stats_index[1]);
  end

`ifdef STATS_DATA
  logic [4:0] tracked_region;
  logic       search_word;

  assign tracked_region = tracked_address[7:3];
  assign search_word = tracked_address[2:1] == 2'b11;

  always_comb begin
`ifdef TRACK_SEARCH
    assume (search_word);
`else
    assume (!search_word);
`endif
  end

  // Mark the mutant's search hold while it holds a result of its own
  logic [1:0] hold_extra;

  assign hold_extra[0] = 1'b0;

  always_ff @(posedge stats_clk) begin
    if (`MUTANT.search_handoff) begin
      hold_extra[1] <= !design_segment;
    end
  end

  // Record in each copy the first write of the tracked word in the field
  // from a result of the design, and the job that still has to make it
  logic       requested;
  logic       comb_queued;
  logic [1:0] written;
  logic [1:0] pending;
  logic [1:0] pending_first;

  assign requested = search_word ? u_events.tracked_searched : u_events.tracked_counted;
  assign comb_queued = (u_events.beats_before[0] && ends_before[0] && firsts_before[0] &&
                        `DESIGN.comb_region_delay[0] == tracked_region) ||
                       (u_events.beats_before[1] && ends_before[1] && firsts_before[1] &&
                        `DESIGN.comb_region_delay[1] == tracked_region);

  for (genvar side = 0; side < 2; side++) begin : g_written
    logic search_job;
    logic comb_job;

    assign search_job = g_side[side].u_region_stats.search_full ||
                        (g_side[side].u_region_stats.serving && g_side[side].u_region_stats.serve_search);
    assign comb_job = g_side[side].u_region_stats.comb_full ||
                      (g_side[side].u_region_stats.serving && !g_side[side].u_region_stats.serve_search);

    always_ff @(posedge stats_clk or negedge rst_n) begin
      if (!rst_n) begin
        written[side] <= 1'b0;
      end else if (g_side[side].u_region_stats.field_start || g_side[side].u_region_stats.field_abort) begin
        written[side] <= 1'b0;
      end else if (g_side[side].u_region_stats.memory_write && g_side[side].u_region_stats.serve_first &&
                   g_side[side].u_region_stats.address == tracked_address &&
                   !(g_side[side].u_region_stats.serve_search && hold_extra[side])) begin
        written[side] <= 1'b1;
      end
    end

    assign pending[side] = search_word ?
                           search_job && g_side[side].u_region_stats.search_hold_region == tracked_region &&
                           !hold_extra[side] :
                           comb_queued || (comb_job && g_side[side].u_region_stats.comb_hold_region == tracked_region);
    assign pending_first[side] = pending[side] &&
                                 (search_word ? g_side[side].u_region_stats.search_hold_first :
                                  comb_queued || g_side[side].u_region_stats.comb_hold_first);
  end

  // Record the reads of the tracked word in the design's copy
  logic read_hit;
  logic capture_hit;
  logic lockstep;
  logic tracked_equal;

  always_ff @(posedge stats_clk) begin
    read_hit <= `DESIGN.memory_read && !`DESIGN.memory_write && `DESIGN.address == tracked_address;
    capture_hit <= read_hit;
  end

  assign lockstep = written == 2'b11 && jobs_equal && !window_open;
  assign tracked_equal = `DESIGN.u_sram.u_macro.tracked == `MUTANT.u_sram.u_macro.tracked;

  always_comb begin
    // Sums and holds agree where they are used
    assert (`DESIGN.comb_fresh == `MUTANT.comb_fresh);
    for (int word = 0; word < 6; word++) begin
      assert (`DESIGN.comb_partial[word] == `MUTANT.comb_partial[word]);
      assert (window_open || !jobs_equal || !(`DESIGN.comb_full || (`DESIGN.serving && !`DESIGN.serve_search)) ||
              `DESIGN.comb_hold[word] == `MUTANT.comb_hold[word]);
    end
    assert (window_open || !jobs_equal || !(`DESIGN.search_full || (`DESIGN.serving && `DESIGN.serve_search)) ||
            (`DESIGN.min_hold == `MUTANT.min_hold && `DESIGN.zero_hold == `MUTANT.zero_hold &&
             `DESIGN.search_hold_region == `MUTANT.search_hold_region));
    assert (u_events.extra_open ||
            (`DESIGN.search_fresh == `MUTANT.search_fresh &&
             (`DESIGN.search_fresh || (`DESIGN.min_partial == `MUTANT.min_partial &&
                                       `DESIGN.zero_partial == `MUTANT.zero_partial))));
    assert (!u_events.line_zero_part || `DESIGN.search_fresh);

    // Each copy writes the tracked word afresh before the read-out
    assert (!u_events.field_done || (u_events.tracked_counted && u_events.tracked_searched));
    assert (!search_word || !u_events.line_zero_part || !`DESIGN.active || written == 2'b00);
    assert (!`DESIGN.active || !requested || written[0] || pending_first[0]);
    assert (!`DESIGN.active || !requested || written[1] || pending_first[1]);

    // Tracked words and their reads agree once both are written
    assert (!lockstep || tracked_equal);
    assert (written != 2'b11 || pending != 2'b00 || tracked_equal);
    assert (!lockstep || !read_hit || `DESIGN.read_data == `MUTANT.read_data);
    assert (!lockstep || !capture_hit || `DESIGN.stats_data == `MUTANT.stats_data);
    assert (!`DESIGN.readout_pending || `DESIGN.pending_index != tracked_address ||
            `DESIGN.read_data == `MUTANT.read_data);

    // Check the read-out of the tracked word
    assert (!stats_valid[0] || stats_index[0] != tracked_address || stats_data[0] == stats_data[1]);
  end

`ifdef STATS_COVER
  // Record a segment of the mutant's own that its copy takes in the field
  logic extra_taken;

  always_ff @(posedge stats_clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_taken <= 1'b0;
    end else if (field_start) begin
      extra_taken <= 1'b0;
    end else if (`MUTANT.active && extra && !design_segment) begin
      extra_taken <= 1'b1;
    end
  end

  // Reach a read-out of the tracked word in both copies after both wrote it
  always_comb begin
    cover (extra_taken && written == 2'b11 && stats_valid[0] && stats_valid[1] &&
           stats_index[0] == tracked_address);
  end
`endif
`endif

`undef DESIGN
`undef MUTANT
`endif

endmodule
