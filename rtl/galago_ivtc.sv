// Galago-IVTC top level

module galago_ivtc
  import galago_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [29:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] map_data,
  output logic        map_valid,
  input  logic        map_ready,
  output logic        map_last,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // Root clock gates
  logic field_clk_en;
  logic search_clk_en;
  logic stats_clk_en;
  logic eof_clk_en;
  logic field_clk;
  logic search_clk;
  logic stats_clk;
  logic eof_clk;

  clock_gate u_gate_field (
    .clk         (core_clk),
    .enable      (field_clk_en),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  clock_gate u_gate_search (
    .clk         (core_clk),
    .enable      (search_clk_en),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  clock_gate u_gate_stats (
    .clk         (core_clk),
    .enable      (stats_clk_en),
    .test_enable (scan_en),
    .gated_clk   (stats_clk)
  );

  clock_gate u_gate_eof (
    .clk         (core_clk),
    .enable      (eof_clk_en),
    .test_enable (scan_en),
    .gated_clk   (eof_clk)
  );

  // Stream input
  logic [CFG_BITS-1:0] cfg;
  logic                cfg_hold;
  logic                between_fields;
  logic                map_done;
  logic                stats_busy;
  logic                field_start;
  logic                field_abort;
  logic                field_end;
  logic                field_parity;
  logic                parity_error;
  logic                err_parity;
  logic                err_line_length;
  logic                err_early_sof;
  logic                err_no_sof;
  logic                front_done;
  logic                beat_valid;
  logic                step_valid;
  logic [10:0]         pixel_x;
  logic [7:0]          luma_n;
  logic [7:0]          luma_f1;
  logic [7:0]          luma_f2;
  logic                line_zero;
  logic                line_one;
  logic                line_last;
  logic [2:0]          region_col;
  logic [1:0]          region_row;
  logic                region_end;
  logic                row_first;
  logic [1:0]          search_row;
  logic                search_row_first;

  stream_in u_stream_in (
    .clk              (core_clk),
    .field_clk        (field_clk),
    .rst_n            (core_rst_sync_n),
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

  // Line store
  logic [7:0] stored_cur;
  logic [7:0] stored_mid_a;
  logic [7:0] stored_mid_b;
  logic [7:0] stored_old_a;
  logic [7:0] stored_old_b;

  line_store u_line_store (
    .clk        (field_clk),
    .rst_n      (core_rst_sync_n),
    .cfg_width  (cfg[CFG_WIDTH_LSB +: 4]),
    .beat_valid (beat_valid),
    .pixel_x    (pixel_x),
    .luma_n     (luma_n),
    .luma_f1    (luma_f1),
    .luma_f2    (luma_f2),
    .cur        (stored_cur),
    .mid_a      (stored_mid_a),
    .mid_b      (stored_mid_b),
    .old_a      (stored_old_a),
    .old_b      (stored_old_b)
  );

  // Comb units
  logic [1:0] next_count_0;
  logic [1:0] next_count_1;
  logic [1:0] next_count_2;
  logic [1:0] prev_count_0;
  logic [1:0] prev_count_1;
  logic [1:0] prev_count_2;

  comb_metric u_comb_next (
    .clk          (field_clk),
    .field_parity (field_parity),
    .line_zero    (line_zero),
    .line_one     (line_one),
    .line_last    (line_last),
    .threshold_0  (cfg[CFG_COMB_T0_LSB +: 8]),
    .threshold_1  (cfg[CFG_COMB_T1_LSB +: 8]),
    .threshold_2  (cfg[CFG_COMB_T2_LSB +: 8]),
    .f1_live      (luma_f1),
    .f1_above     (stored_mid_a),
    .f1_above_2   (stored_mid_b),
    .x_live       (luma_n),
    .x_above      (stored_cur),
    .count_0      (next_count_0),
    .count_1      (next_count_1),
    .count_2      (next_count_2)
  );

  comb_metric u_comb_prev (
    .clk          (field_clk),
    .field_parity (field_parity),
    .line_zero    (line_zero),
    .line_one     (line_one),
    .line_last    (line_last),
    .threshold_0  (cfg[CFG_COMB_T0_LSB +: 8]),
    .threshold_1  (cfg[CFG_COMB_T1_LSB +: 8]),
    .threshold_2  (cfg[CFG_COMB_T2_LSB +: 8]),
    .f1_live      (luma_f1),
    .f1_above     (stored_mid_a),
    .f1_above_2   (stored_mid_b),
    .x_live       (luma_f2),
    .x_above      (stored_old_a),
    .count_0      (prev_count_0),
    .count_1      (prev_count_1),
    .count_2      (prev_count_2)
  );

  // Motion-compensated difference
  logic        segment_valid;
  logic [11:0] segment_min;
  logic [11:0] segment_zero;
  logic [4:0]  segment_region;
  logic        segment_region_end;
  logic        segment_row_first;

  mcd_search u_mcd (
    .clk                (search_clk),
    .rst_n              (core_rst_sync_n),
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
    .segment_valid      (segment_valid),
    .segment_min        (segment_min),
    .segment_zero       (segment_zero),
    .segment_region     (segment_region),
    .segment_region_end (segment_region_end),
    .segment_row_first  (segment_row_first)
  );

  // Region statistics
  logic        stats_valid;
  logic [7:0]  stats_index;
  logic [31:0] stats_data;

  region_stats u_region_stats (
    .clk                (stats_clk),
    .rst_n              (core_rst_sync_n),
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
    .segment_valid      (segment_valid),
    .segment_min        (segment_min),
    .segment_zero       (segment_zero),
    .segment_region     (segment_region),
    .segment_region_end (segment_region_end),
    .segment_row_first  (segment_row_first),
    .stats_valid        (stats_valid),
    .stats_index        (stats_index),
    .stats_data         (stats_data),
    .stats_busy         (stats_busy)
  );

  // Cadence matcher and weave map
  logic        entry_valid;
  logic [31:0] entry_data;
  logic        entry_last;
  logic        entry_ready;
  logic [16:0] status_word;

  cadence_matcher u_cadence (
    .clk          (eof_clk),
    .rst_n        (core_rst_sync_n),
    .cfg          (cfg),
    .field_parity (field_parity),
    .parity_error (parity_error),
    .stats_valid  (stats_valid),
    .stats_index  (stats_index),
    .stats_data   (stats_data),
    .entry_valid  (entry_valid),
    .entry_data   (entry_data),
    .entry_last   (entry_last),
    .entry_ready  (entry_ready),
    .status_word  (status_word)
  );

  weave_map u_weave_map (
    .clk         (eof_clk),
    .rst_n       (core_rst_sync_n),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .entry_last  (entry_last),
    .entry_ready (entry_ready),
    .map_data    (map_data),
    .map_valid   (map_valid),
    .map_last    (map_last),
    .map_ready   (map_ready),
    .map_done    (map_done)
  );

  // Register ring and crossings
  logic [CFG_BITS-1:0] regfile;
  logic                commit;
  logic                commit_busy;
  logic                commit_waiting;
  logic                core_ready;
  logic [20:0]         ring_status;
  logic                ring_status_valid;
  logic                status_send;

  assign status_send = map_done | field_abort;

  config_sync u_config_sync (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .regfile        (regfile),
    .commit         (commit),
    .commit_busy    (commit_busy),
    .commit_waiting (commit_waiting),
    .core_ready     (core_ready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .between_fields (between_fields),
    .cfg            (cfg),
    .cfg_hold       (cfg_hold)
  );

  status_sync u_status_sync (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .status_word       (status_word),
    .status_send       (status_send),
    .err_parity        (err_parity),
    .err_line_length   (err_line_length),
    .err_early_sof     (err_early_sof),
    .err_no_sof        (err_no_sof),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .ring_status       (ring_status),
    .ring_status_valid (ring_status_valid)
  );

  ring_node u_ring_node (
    .clk               (ring_clk),
    .rst_n             (ring_rst_sync_n),
    .ring_in_data      (ring_in_data),
    .ring_in_start     (ring_in_start),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_out_data     (ring_out_data),
    .ring_out_start    (ring_out_start),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .regfile           (regfile),
    .commit            (commit),
    .commit_busy       (commit_busy),
    .commit_waiting    (commit_waiting),
    .core_ready        (core_ready),
    .ring_status       (ring_status),
    .ring_status_valid (ring_status_valid)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
