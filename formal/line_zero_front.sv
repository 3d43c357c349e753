// Line-zero proof front end

module line_zero_front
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
  output logic [CFG_BITS-1:0] cfg,
  output logic                field_clk,
  output logic                search_clk,
  output logic                stats_clk,
  output logic                field_start,
  output logic                field_abort,
  output logic                front_done,
  output logic                beat_valid,
  output logic                step_valid,
  output logic [10:0]         pixel_x,
  output logic [7:0]          luma_f2,
  output logic                line_zero,
  output logic                line_one,
  output logic [2:0]          region_col,
  output logic [1:0]          region_row,
  output logic                region_end,
  output logic                row_first,
  output logic [1:0]          search_row,
  output logic                search_row_first
);

  // Load the applied configuration only between fields, with a geometry
  // that the register file can hold. The crossing raises cfg_hold in every
  // cycle in which it loads, so the load is tied to cfg_hold here as well.
  logic between_fields;
  logic cfg_legal;

  assign cfg_legal = cfg_next[CFG_WIDTH_LSB +: 4] != 4'd0 && cfg_next[CFG_HEIGHT_LSB +: 8] >= 8'd2 &&
                     cfg_next[CFG_HEIGHT_LSB +: 8] <= 8'd135;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CFG_RESET;
    end else if (between_fields && cfg_hold && cfg_legal) begin
      cfg <= cfg_next;
    end
  end

  // Run the core clock at every step
  formal_clock_toggle u_toggle (
    .clk (core_clk)
  );

  // Root clock gates
  logic field_clk_en;
  logic search_clk_en;
  logic stats_clk_en;
  logic eof_clk_en;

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

  // Stream unit
  logic       s_axis_tready;
  logic       field_end;
  logic       field_parity;
  logic       parity_error;
  logic       err_parity;
  logic       err_line_length;
  logic       err_early_sof;
  logic       err_no_sof;
  logic [7:0] luma_n;
  logic [7:0] luma_f1;
  logic       line_last;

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

endmodule
