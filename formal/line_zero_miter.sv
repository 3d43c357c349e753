// Line-zero segment miter

module line_zero_miter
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
  input  logic [7:0]          stored_cur,
  input  logic [7:0]          stored_old_a,
  input  logic [7:0]          stored_old_b,
  input  logic [1:0]          next_count_0,
  input  logic [1:0]          next_count_1,
  input  logic [1:0]          next_count_2,
  input  logic [1:0]          prev_count_0,
  input  logic [1:0]          prev_count_1,
  input  logic [1:0]          prev_count_2
);

  // Applied configuration, loaded only between fields and only with a geometry that the
  // register file can hold
  logic [CFG_BITS-1:0] cfg;
  logic                between_fields;
  logic                cfg_legal;

  assign cfg_legal = cfg_next[CFG_WIDTH_LSB +: 4] != 4'd0 && cfg_next[CFG_HEIGHT_LSB +: 8] >= 8'd2 &&
                     cfg_next[CFG_HEIGHT_LSB +: 8] <= 8'd135;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CFG_RESET;
    end else if (between_fields && cfg_legal) begin
      cfg <= cfg_next;
    end
  end

  // Stream input and root clock gates, shared by both sides
  logic        s_axis_tready;
  logic        stats_busy;
  logic        field_clk_en;
  logic        search_clk_en;
  logic        stats_clk_en;
  logic        eof_clk_en;
  logic        field_clk;
  logic        search_clk;
  logic        stats_clk;
  logic        field_start;
  logic        field_abort;
  logic        field_end;
  logic        field_parity;
  logic        parity_error;
  logic        err_parity;
  logic        err_line_length;
  logic        err_early_sof;
  logic        err_no_sof;
  logic        front_done;
  logic        beat_valid;
  logic        step_valid;
  logic [10:0] pixel_x;
  logic [7:0]  luma_n;
  logic [7:0]  luma_f1;
  logic [7:0]  luma_f2;
  logic        line_zero;
  logic        line_one;
  logic        line_last;
  logic [2:0]  region_col;
  logic [1:0]  region_row;
  logic        region_end;
  logic        row_first;
  logic [1:0]  search_row;
  logic        search_row_first;

  clock_gate u_gate_field (
    .clk         (core_clk),
    .enable      (field_clk_en),
    .test_enable (1'b0),
    .gated_clk   (field_clk)
  );

  clock_gate u_gate_search (
    .clk         (core_clk),
    .enable      (search_clk_en),
    .test_enable (1'b0),
    .gated_clk   (search_clk)
  );

  clock_gate u_gate_stats (
    .clk         (core_clk),
    .enable      (stats_clk_en),
    .test_enable (1'b0),
    .gated_clk   (stats_clk)
  );

  stream_in u_stream_in (
    .clk              (core_clk),
    .field_clk        (field_clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .cfg              (cfg),
    .cfg_hold         (cfg_hold),
    .between_fields   (between_fields),
    .map_done         (map_done),
    .stats_busy       (stats_busy),
    .field_clk_en     (field_clk_en),
    .search_clk_en    (search_clk_en),
    .stats_clk_en     (stats_clk_en),
    .eof_clk_en       (eof_clk_en),
    .field_start      (field_start),
    .field_abort      (field_abort),
    .field_end        (field_end),
    .field_parity     (field_parity),
    .parity_error     (parity_error),
    .err_parity       (err_parity),
    .err_line_length  (err_line_length),
    .err_early_sof    (err_early_sof),
    .err_no_sof       (err_no_sof),
    .front_done       (front_done),
    .beat_valid       (beat_valid),
    .step_valid       (step_valid),
    .pixel_x          (pixel_x),
    .luma_n           (luma_n),
    .luma_f1          (luma_f1),
    .luma_f2          (luma_f2),
    .line_zero        (line_zero),
    .line_one         (line_one),
    .line_last        (line_last),
    .region_col       (region_col),
    .region_row       (region_row),
    .region_end       (region_end),
    .row_first        (row_first),
    .search_row       (search_row),
    .search_row_first (search_row_first)
  );

  // Search and statistics, as designed and with the mutant
  logic        segment_valid [2];
  logic [11:0] segment_min [2];
  logic [11:0] segment_zero [2];
  logic [4:0]  segment_region [2];
  logic        segment_region_end [2];
  logic        segment_row_first [2];
  logic        stats_valid [2];
  logic [7:0]  stats_index [2];
  logic [31:0] stats_data [2];
  logic        busy [2];

  mcd_search u_mcd_real (
    .clk                (search_clk),
    .rst_n              (rst_n),
    .cfg_width          (cfg[CFG_WIDTH_LSB +: 4]),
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
    .cfg_width          (cfg[CFG_WIDTH_LSB +: 4]),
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
      .next_count_0       (next_count_0),
      .next_count_1       (next_count_1),
      .next_count_2       (next_count_2),
      .prev_count_0       (prev_count_0),
      .prev_count_1       (prev_count_1),
      .prev_count_2       (prev_count_2),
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

  // The stream unit sees the design's busy flag. It reads the flag only while it stays idle
  // (and the statistics clock then follows the flag), so the flags are compared only there.
  // Until they differ there, which the check below reports, the mutant's stream unit would
  // behave the same.
  assign stats_busy = busy[0];

  // Check everything that leaves the statistics unit
  always_comb begin
    assert (u_stream_in.state_next != 3'd0 || busy[0] == busy[1]);
    assert (stats_valid[0] == stats_valid[1]);
    assert (!stats_valid[0] || (stats_index[0] == stats_index[1] && stats_data[0] == stats_data[1]));
  end

endmodule
