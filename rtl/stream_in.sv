// Stream input

module stream_in
  import galago_pkg::*;
(
  input  logic        clk,
  input  logic        field_clk,
  input  logic        rst_n,

  input  logic [29:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic [63:0] cfg,
  input  logic        cfg_hold,
  output logic        between_fields,
  input  logic        map_done,
  input  logic        stats_busy,

  output logic        field_clk_en,
  output logic        search_clk_en,
  output logic        stats_clk_en,
  output logic        eof_clk_en,

  output logic        field_start,
  output logic        field_abort,
  output logic        field_end,
  output logic        field_parity,
  output logic        parity_error,
  output logic        err_parity,
  output logic        err_line_length,
  output logic        err_early_sof,
  output logic        err_no_sof,
  output logic        front_done,

  output logic        beat_valid,
  output logic        step_valid,
  output logic [10:0] pixel_x,
  output logic [7:0]  luma_n,
  output logic [7:0]  luma_f1,
  output logic [7:0]  luma_f2,
  output logic        line_zero,
  output logic        line_one,
  output logic        line_last,
  output logic [2:0]  region_col,
  output logic [1:0]  region_row,
  output logic        region_end,
  output logic        row_first,
  output logic [1:0]  search_row,
  output logic        search_row_first
);

  // Flush steps after each line, and the cycles for the front end to drain
  localparam int FLUSH_STEPS = SEARCH_REACH;
  localparam int DRAIN_CYCLES = 12;

  typedef enum logic [2:0] {
    IDLE,
    START,
    LINE,
    FLUSH,
    TAIL,
    DRAIN,
    ABORT
  } state_t;

  logic [3:0] cfg_width;
  logic [7:0] cfg_height;
  logic [3:0] width_less;
  logic [7:0] height_less;

  assign cfg_width = cfg[CFG_WIDTH_LSB +: 4];
  assign cfg_height = cfg[CFG_HEIGHT_LSB +: 8];
  assign width_less = cfg_width - 4'd1;
  assign height_less = cfg_height - 8'd1;

  // Skid buffer, head in slot 0. It keeps only the eight luma bits of each
  // field that the front end uses.
  logic [26:0] slot [2];
  logic [26:0] incoming;
  logic [1:0]  count;
  logic        push;
  logic        pop;
  logic [1:0]  count_next;
  logic        head_valid;
  logic [23:0] head_data;
  logic        head_sof;
  logic        head_parity;
  logic        head_last;

  assign push = s_axis_tvalid && s_axis_tready;
  assign count_next = count + 2'(push) - 2'(pop);
  assign head_valid = count != 2'd0;
  assign incoming = {s_axis_tlast, s_axis_tuser, s_axis_tdata[29:22], s_axis_tdata[19:12], s_axis_tdata[9:2]};
  assign {head_last, head_parity, head_sof, head_data} = slot[0];

  always_ff @(posedge clk) begin
    if (pop && count == 2'd2) begin
      slot[0] <= slot[1];
    end else if (push && (count == 2'd0 || (pop && count == 2'd1))) begin
      slot[0] <= incoming;
    end
    if (push && (count == 2'd1 ? !pop : count == 2'd2)) begin
      slot[1] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  state_t state;
  state_t state_next;

  // Position of the head beat in the line
  logic        line_fresh;
  logic [10:0] head_x;
  logic        head_at_end;

  assign head_x = (line_fresh || state == START) ? 11'd0 : pixel_x + 11'd1;
  assign head_at_end = head_x == {width_less, 7'h7f};

  // Field sequencing
  logic [4:0] phase;
  logic       phase_done;
  logic       discard;
  logic       line_closed;
  logic       eof_busy;
  logic       take;
  logic       drop;
  logic       flush_step;
  logic       line_advance;
  logic       start_taken;
  logic       start_seen;
  logic       length_error;
  logic       early_start;
  logic       no_sof;
  logic       completed;

  always_comb begin
    state_next = state;
    take = 1'b0;
    drop = 1'b0;
    flush_step = 1'b0;
    line_advance = 1'b0;
    length_error = 1'b0;
    early_start = 1'b0;
    no_sof = 1'b0;
    completed = 1'b0;
    phase_done = 1'b0;
    case (state)
      IDLE: begin
        if (head_valid && head_sof) begin
          if (between_fields && !cfg_hold) begin
            state_next = START;
          end
        end else begin
          if (head_valid) begin
            drop = 1'b1;
            no_sof = !discard;
          end
          // A start arriving now is the next head: open the gates at once so
          // that it is taken in the next cycle, like every later beat
          if (push && s_axis_tuser[0] && between_fields && !cfg_hold) begin
            state_next = START;
          end
        end
      end
      START, LINE: begin
        if (head_valid && head_sof && state == LINE) begin
          early_start = 1'b1;
          state_next = ABORT;
        end else if (head_valid && head_last != head_at_end) begin
          drop = 1'b1;
          length_error = 1'b1;
          state_next = ABORT;
        end else if (head_valid) begin
          take = 1'b1;
          if (head_last) begin
            state_next = line_last ? TAIL : FLUSH;
          end else begin
            state_next = LINE;
          end
        end
      end
      FLUSH, TAIL: begin
        flush_step = 1'b1;
        phase_done = phase == 5'(FLUSH_STEPS - 1);
        if (phase_done) begin
          line_advance = state == FLUSH;
          state_next = state == FLUSH ? LINE : DRAIN;
        end
      end
      DRAIN: begin
        phase_done = phase == 5'(DRAIN_CYCLES - 1);
        if (phase_done) begin
          completed = 1'b1;
          state_next = IDLE;
        end
      end
      default: begin
        drop = head_valid && !head_sof;
        phase_done = phase == 5'(DRAIN_CYCLES - 1);
        if (phase_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign pop = take || drop;
  assign start_taken = take && state == START;

  // A start beat that ends its line at once still starts a field for the parity check
  assign start_seen = state == START && (take || length_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 5'd0;
    end else begin
      state <= state_next;
      if (state_next != state || phase_done) begin
        phase <= 5'd0;
      end else begin
        phase <= phase + 5'd1;
      end
    end
  end

  // Close the line to new beats at its last beat, and reopen it two cycles
  // before the flush ends so that the next beat is waiting in the skid buffer
  logic line_closed_next;
  logic in_line;

  assign in_line = state_next == START || state_next == LINE || state_next == FLUSH;

  always_comb begin
    line_closed_next = line_closed;
    if (state == FLUSH && phase == 5'(FLUSH_STEPS - 2)) begin
      line_closed_next = 1'b0;
    end
    if (push && s_axis_tlast) begin
      line_closed_next = 1'b1;
    end
    if (!in_line && state_next != TAIL && state_next != DRAIN) begin
      line_closed_next = 1'b0;
    end
  end

  // Track the end-of-field work and the point between fields
  logic eof_busy_next;
  logic between_next;
  logic ready_next;

  assign eof_busy_next = (state == LINE && take && head_last && line_last) || (eof_busy && !map_done);
  assign between_next = state_next == IDLE && !eof_busy_next && !stats_busy;

  always_comb begin
    case (state_next)
      START, LINE, FLUSH: ready_next = !line_closed_next;
      ABORT: ready_next = 1'b1;
      IDLE: ready_next = between_next && !cfg_hold;
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_closed <= 1'b0;
      eof_busy <= 1'b0;
      between_fields <= 1'b0;
      s_axis_tready <= 1'b0;
      discard <= 1'b0;
    end else begin
      line_closed <= line_closed_next;
      eof_busy <= eof_busy_next;
      between_fields <= between_next;
      s_axis_tready <= ready_next && count_next != 2'd2;
      if (length_error) begin
        discard <= 1'b1;
      end else if (start_taken) begin
        discard <= 1'b0;
      end
    end
  end

  // Field events, parity and error pulses
  logic parity_seen;
  logic field_end_next;
  logic field_abort_next;
  logic parity_repeat;

  assign field_end_next = eof_busy_next && !eof_busy;
  assign field_abort_next = length_error || early_start;
  assign parity_repeat = parity_seen && head_parity == field_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_start <= 1'b0;
      field_abort <= 1'b0;
      field_end <= 1'b0;
      front_done <= 1'b0;
      field_parity <= 1'b0;
      parity_error <= 1'b0;
      parity_seen <= 1'b0;
      err_parity <= 1'b0;
      err_line_length <= 1'b0;
      err_early_sof <= 1'b0;
      err_no_sof <= 1'b0;
    end else begin
      field_start <= start_taken;
      field_abort <= field_abort_next;
      field_end <= field_end_next;
      front_done <= completed;
      err_parity <= start_seen && parity_repeat;
      err_line_length <= length_error;
      err_early_sof <= early_start;
      err_no_sof <= no_sof;
      if (start_seen) begin
        field_parity <= head_parity;
        parity_error <= parity_repeat;
        parity_seen <= 1'b1;
      end
    end
  end

  // Root gate enables
  // Open every gate during reset, so that each gated register sees clock edges while its reset is held.
  // The registers are kept, so that synthesis does not merge the field and
  // search enables, which have the same next state, into one flop: each sits
  // beside its own gate (review item DR-2).
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_clk_en <= 1'b1;
      search_clk_en <= 1'b1;
      stats_clk_en <= 1'b1;
      eof_clk_en <= 1'b1;
    end else begin
      field_clk_en <= state_next != IDLE;
      search_clk_en <= state_next != IDLE;
      stats_clk_en <= state_next != IDLE || stats_busy;
      eof_clk_en <= eof_busy_next || map_done || field_abort_next || field_abort;
    end
  end

  // Pixel bus behind the field gate
  logic [7:0] region_count;
  logic [7:0] region_count_next;
  logic [7:0] row_count;
  logic [9:0] line_y;

  assign region_count_next = (head_x == 11'd0 || region_count == {width_less, 4'hf}) ? 8'd0 : region_count + 8'd1;

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      step_valid <= 1'b0;
      line_fresh <= 1'b1;
      pixel_x <= 11'd0;
      region_count <= 8'd0;
      region_col <= 3'd0;
      region_end <= 1'b0;
    end else begin
      beat_valid <= take;
      step_valid <= take || flush_step;
      if (take) begin
        line_fresh <= 1'b0;
        pixel_x <= head_x;
        region_count <= region_count_next;
        region_end <= region_count_next == {width_less, 4'hf};
        if (head_x == 11'd0) begin
          region_col <= 3'd0;
        end else if (region_count_next == 8'd0) begin
          region_col <= region_col + 3'd1;
        end
      end else if (flush_step) begin
        pixel_x <= pixel_x + 11'd1;
      end
      if (line_advance) begin
        line_fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge field_clk) begin
    if (take) begin
      luma_n <= head_data[7:0];
      luma_f1 <= head_data[15:8];
      luma_f2 <= head_data[23:16];
    end
  end

  // Advance the line one cycle after the last flush step, so that the step
  // still carries the tags of its own line
  logic line_next;

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_next <= 1'b0;
    end else begin
      line_next <= line_advance;
    end
  end

  // Line and region row counters
  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_y <= 10'd0;
      line_zero <= 1'b1;
      line_one <= 1'b0;
      line_last <= 1'b0;
      row_count <= 8'd0;
      region_row <= 2'd0;
      row_first <= 1'b1;
      search_row <= 2'd0;
      search_row_first <= 1'b0;
    end else if (start_taken) begin
      line_y <= 10'd0;
      line_zero <= 1'b1;
      line_one <= 1'b0;
      line_last <= 1'b0;
      row_count <= 8'd0;
      region_row <= 2'd0;
      row_first <= 1'b1;
    end else if (line_next) begin
      line_y <= line_y + 10'd1;
      line_zero <= 1'b0;
      line_one <= line_zero;
      line_last <= line_y + 10'd1 == {height_less, 2'b11};
      search_row <= region_row;
      search_row_first <= row_first;
      if (row_count == height_less) begin
        row_count <= 8'd0;
        region_row <= region_row + 2'd1;
        row_first <= 1'b1;
      end else begin
        row_count <= row_count + 8'd1;
        row_first <= 1'b0;
      end
    end
  end

endmodule
