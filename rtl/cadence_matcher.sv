// Cadence matcher

module cadence_matcher
  import galago_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CFG_BITS-1:0] cfg,
  input  logic                field_parity,
  input  logic                parity_error,
  input  logic                stats_valid,
  input  logic [7:0]          stats_index,
  input  logic [31:0]         stats_data,
  output logic                entry_valid,
  output logic [31:0]         entry_data,
  output logic                entry_last,
  input  logic                entry_ready,
  output logic [16:0]         status_word
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_STATS,
    S_LOCK,
    S_APPLY,
    S_RUNS_READ,
    S_RUNS_WAIT,
    S_RUNS_LOAD,
    S_READ,
    S_WAIT,
    S_OFFER,
    S_RUNS_WRITE
  } state_t;

  // Product tags
  localparam logic [2:0] TAG_MS = 3'd0;
  localparam logic [2:0] TAG_CN = 3'd1;
  localparam logic [2:0] TAG_CP = 3'd2;
  localparam logic [2:0] TAG_FRAME_CN = 3'd3;
  localparam logic [2:0] TAG_FRAME_CP = 3'd4;
  localparam logic [2:0] TAG_ZS = 3'd5;

  // Memory map: region words at {slot, region}, frame words at 320 + slot, run counts at 336 + group
  localparam logic [4:0] FRAME_BASE = 5'b10100;
  localparam logic [6:0] RUNS_BASE = 7'b1010100;

  state_t      state;

  logic [3:0]  width;
  logic [7:0]  height;
  logic [7:0]  clean_t;
  logic [7:0]  motion_t;
  logic [3:0]  lock_start;
  logic [3:0]  unlock_step;
  logic [3:0]  film_run;

  logic [4:0]  stats_region;
  logic [2:0]  stats_word;
  logic [22:0] word_value;

  logic [10:0] area;
  logic [10:0] area_smear;
  logic        stats_first;
  logic [10:0] divisor;
  logic [10:0] remainder;
  logic [2:0]  divide_count;
  logic [12:0] step_difference;
  logic        step_bit;
  logic [10:0] step_out;
  logic [7:0]  scale;
  logic [3:0]  length;

  logic [22:0] sum_next;
  logic [22:0] sum_prev;
  logic [22:0] frame_next;
  logic [22:0] frame_prev;
  logic [22:0] region_add;
  logic [22:0] frame_add;

  logic [4:0]  issue;
  logic [22:0] zs_operand;
  logic        last_region;
  logic [4:0]  write_region;
  logic [22:0] operand;
  logic        operand_valid;
  logic [2:0]  operand_tag;
  logic [4:0]  operand_shift;
  logic [26:0] partial_low;
  logic [26:0] partial_high;
  logic        partial_valid;
  logic [2:0]  partial_tag;
  logic [4:0]  partial_shift;
  logic [30:0] product;
  logic        product_valid;
  logic [2:0]  product_tag;
  logic [4:0]  product_shift;
  logic [30:0] shifted;
  logic [7:0]  metric;
  logic [7:0]  cn_byte;
  logic [7:0]  cp_byte;
  logic [7:0]  ms_byte;
  logic [7:0]  zs_byte;
  logic [12:0] frame_ms_sum;
  logic [12:0] frame_zs_sum;
  logic        write_history;
  logic        write_frame;

  logic        field_seen;
  logic [7:0]  field_number;
  logic [3:0]  slot;
  logic        history_full;

  logic        mem_enable;
  logic        mem_write;
  logic [8:0]  mem_address;
  logic [31:0] mem_write_data;
  logic [31:0] mem_read_data;
  logic        read_pending;
  logic [31:0] captured;
  logic        captured_fresh;

  logic [3:0]  issue_age;
  logic [3:0]  lock_slot;
  logic [3:0]  eval_age;
  logic [2:0]  eval_mod5;
  logic        lock_eval;
  logic [7:0]  word_cn;
  logic [7:0]  word_cp;
  logic [7:0]  word_ms;
  logic        near_clean;
  logic        prev_clean;
  logic        near_motion;
  logic        prev_motion;
  logic [2:0]  type_consistent;
  logic [2:0]  type_evidence;
  logic [6:0]  consistent_now;
  logic [6:0]  evidence_now;
  logic [6:0]  all_consistent;
  logic [6:0]  any_evidence;
  logic        frame_consistent;
  logic [6:0]  candidate;

  logic [1:0]  mode;
  logic [2:0]  phase;
  logic [3:0]  count;
  logic [2:0]  phase_step;
  logic        step_weave_next;
  logic        step_weave_prev;
  logic [1:0]  mode_new;
  logic [2:0]  phase_new;
  logic [3:0]  count_new;

  logic [5:0]  entry;
  logic [5:0]  read_entry;
  logic        entry_take;
  logic [31:0] run_word;
  logic [3:0]  run;
  logic [3:0]  run_new;
  logic        weave_next;
  logic        weave_prev;
  logic        region_consistent;
  logic        film;
  logic [1:0]  decision;
  logic [31:0] region_entry;
  logic [31:0] frame_entry;

  // Pattern position to (en, ep): 3:2 is (1,0) (0,1) (1,0) (1,1) (0,1), and 2:2 is (1,0) (0,1)
  function automatic logic [1:0] pattern(input logic [1:0] pattern_mode, input logic [2:0] position);
    logic [1:0] pair;
    pair = 2'b00;
    if (pattern_mode == 2'd1) begin
      case (position)
        3'd0:    pair = 2'b10;
        3'd1:    pair = 2'b01;
        3'd2:    pair = 2'b10;
        3'd3:    pair = 2'b11;
        default: pair = 2'b01;
      endcase
    end else if (pattern_mode == 2'd2) begin
      pair = position[0] ? 2'b01 : 2'b10;
    end
    return pair;
  endfunction

  // Pattern type at a position: 0 for (1,0), 1 for (0,1), 2 for (1,1)
  function automatic logic [1:0] cadence_type(input logic [2:0] position);
    logic [1:0] kind;
    case (position)
      3'd0:    kind = 2'd0;
      3'd1:    kind = 2'd1;
      3'd2:    kind = 2'd0;
      3'd3:    kind = 2'd2;
      default: kind = 2'd1;
    endcase
    return kind;
  endfunction

  function automatic logic [2:0] index_of(input logic [4:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 5; i++) begin
      if (one_hot[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic single(input logic [4:0] bits);
    return (bits != 5'd0) && ((bits & (bits - 5'd1)) == 5'd0);
  endfunction

  assign width = cfg[CFG_WIDTH_LSB +: 4];
  assign height = cfg[CFG_HEIGHT_LSB +: 8];
  assign clean_t = cfg[CFG_CLEAN_T_LSB +: 8];
  assign motion_t = cfg[CFG_MOTION_T_LSB +: 8];
  assign lock_start = cfg[CFG_LOCK_START_LSB +: 4];
  assign unlock_step = cfg[CFG_UNLOCK_STEP_LSB +: 4];
  assign film_run = cfg[CFG_FILM_RUN_LSB +: 4];

  // Statistics words

  assign stats_region = stats_index[7:3];
  assign stats_word = stats_index[2:0];
  assign word_value = stats_data[22:0];

  // Normalization constants

  // Divide 2^(L+7) - 1 by q one quotient bit a cycle from word 0, so that m is ready for the first product
  assign area = 11'(width) * 11'(height);

  always_comb begin
    area_smear = area;
    for (int i = 9; i >= 0; i--) begin
      area_smear[i] = area_smear[i + 1] | area[i];
    end
  end

  always_comb begin
    length = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (divisor[i]) begin
        length = 4'(i + 1);
      end
    end
  end

  assign stats_first = stats_valid & (stats_index == 8'd0);
  assign step_difference = {1'b0, remainder, 1'b1} - {2'b00, divisor};
  assign step_bit = ~step_difference[12];
  assign step_out = step_bit ? step_difference[10:0] : {remainder[9:0], 1'b1};

  // The first quotient bit is always 1 because m lies in 128 to 255, so the remainder starts at 2^L - 1 - q
  always_ff @(posedge clk) begin
    if (stats_first) begin
      divisor <= area;
      remainder <= area_smear - area;
      scale <= 8'd1;
    end else if (divide_count != 3'd0) begin
      remainder <= step_out;
      scale <= {scale[6:0], step_bit};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= 3'd0;
    end else if (stats_first) begin
      divide_count <= 3'd7;
    end else if (divide_count != 3'd0) begin
      divide_count <= divide_count - 3'd1;
    end
  end

  // Region and frame sums fit 23 bits: a region's comb sum is at most 195,120 and its SAD sum 8,262,000

  assign region_add = ((stats_word <= 3'd2) ? sum_next : sum_prev) + word_value;
  assign frame_add = (stats_word == 3'd3) ? frame_next + sum_next : frame_prev + sum_prev;

  always_ff @(posedge clk) begin
    if (stats_valid) begin
      case (stats_word)
        3'd0: begin
          sum_next <= word_value;
        end
        3'd1, 3'd2: begin
          sum_next <= region_add;
        end
        3'd3: begin
          sum_prev <= word_value;
          if (stats_region == 5'd0) begin
            frame_next <= sum_next;
          end else begin
            frame_next <= frame_add;
          end
        end
        3'd4, 3'd5: begin
          sum_prev <= region_add;
        end
        3'd6: begin
          if (stats_region == 5'd0) begin
            frame_prev <= sum_prev;
          end else begin
            frame_prev <= frame_add;
          end
        end
        default: ;
      endcase
    end
  end

  // Shared multiplier

  // Hold word 7 until its product is issued after cn and cp
  always_ff @(posedge clk) begin
    if (stats_valid && stats_word == 3'd7) begin
      zs_operand <= word_value;
    end
  end

  // Hold ms from word 6 for one more cycle until m is complete, then load cn, cp and zs, then the two frame sums after region 31
  always_ff @(posedge clk) begin
    if (stats_valid && stats_word == 3'd6) begin
      operand <= word_value;
      operand_tag <= TAG_MS;
      operand_shift <= 5'(length) + 5'd9;
      write_region <= stats_region;
    end else if (issue[1]) begin
      operand <= sum_next;
      operand_tag <= TAG_CN;
      operand_shift <= 5'(length) + 5'd6;
    end else if (issue[2]) begin
      operand <= sum_prev;
      operand_tag <= TAG_CP;
      operand_shift <= 5'(length) + 5'd6;
    end else if (issue[3]) begin
      operand <= zs_operand;
      operand_tag <= TAG_ZS;
      operand_shift <= 5'(length) + 5'd9;
    end else if (issue[4]) begin
      operand <= frame_next;
      operand_tag <= TAG_FRAME_CN;
      operand_shift <= 5'(length) + 5'd11;
    end else if (operand_valid && operand_tag == TAG_FRAME_CN) begin
      operand <= frame_prev;
      operand_tag <= TAG_FRAME_CP;
    end

    // Split the product by scale nibble to keep each stage short
    partial_low <= operand * scale[3:0];
    partial_high <= operand * scale[7:4];
    partial_tag <= operand_tag;
    partial_shift <= operand_shift;

    product <= {4'd0, partial_low} + {partial_high, 4'd0};
    product_tag <= partial_tag;
    product_shift <= partial_shift;
  end

  assign last_region = write_region == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 5'd0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      issue[0] <= stats_valid & (stats_word == 3'd6);
      issue[1] <= issue[0];
      issue[2] <= issue[1];
      issue[3] <= issue[2];
      issue[4] <= issue[3] & last_region;
      operand_valid <= (|issue) | (operand_valid && operand_tag == TAG_FRAME_CN);
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  // Shift by L + 6, L + 9 for ms, and 5 more for the frame, then saturate
  assign shifted = product >> product_shift;
  assign metric = (shifted[30:8] != 23'd0) ? 8'd255 : shifted[7:0];

  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_tag)
        TAG_MS:       ms_byte <= metric;
        TAG_ZS:       zs_byte <= metric;
        TAG_CN:       cn_byte <= metric;
        TAG_FRAME_CN: cn_byte <= metric;
        default:      cp_byte <= metric;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_history <= 1'b0;
      write_frame <= 1'b0;
    end else begin
      write_history <= product_valid & (product_tag == TAG_ZS);
      write_frame <= product_valid & (product_tag == TAG_FRAME_CP);
    end
  end

  // Frame ms and zs are the means of the region values
  always_ff @(posedge clk) begin
    if (write_history) begin
      if (write_region == 5'd0) begin
        frame_ms_sum <= {5'd0, ms_byte};
        frame_zs_sum <= {5'd0, zs_byte};
      end else begin
        frame_ms_sum <= frame_ms_sum + {5'd0, ms_byte};
        frame_zs_sum <= frame_zs_sum + {5'd0, zs_byte};
      end
    end
  end

  // Field count and history slot

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_seen <= 1'b0;
      field_number <= 8'd0;
      slot <= 4'd0;
      history_full <= 1'b0;
    end else begin
      if (stats_first) begin
        field_seen <= 1'b1;
        if (field_seen) begin
          field_number <= field_number + 8'd1;
          slot <= (slot == 4'd9) ? 4'd0 : slot + 4'd1;
        end
      end
      if (write_frame && slot == 4'd9) begin
        history_full <= 1'b1;
      end
    end
  end

  // History and run count memory

  assign read_entry = (state == S_OFFER) ? entry + 6'd1 : entry;

  always_comb begin
    mem_enable = 1'b0;
    mem_write = 1'b0;
    mem_address = {slot[3:0], read_entry[4:0]};
    mem_write_data = write_frame ? {frame_zs_sum[12:5], frame_ms_sum[12:5], cp_byte, cn_byte} : {zs_byte, ms_byte, cp_byte, cn_byte};
    if (write_history) begin
      mem_enable = 1'b1;
      mem_write = 1'b1;
      mem_address = {slot[3:0], write_region};
    end else if (write_frame) begin
      mem_enable = 1'b1;
      mem_write = 1'b1;
      mem_address = {FRAME_BASE, slot};
    end else begin
      case (state)
        S_LOCK: begin
          mem_enable = issue_age != 4'd10;
          mem_address = {FRAME_BASE, lock_slot};
        end
        S_RUNS_READ: begin
          mem_enable = 1'b1;
          mem_address = {RUNS_BASE, entry[4:3]};
        end
        S_RUNS_WRITE: begin
          mem_enable = 1'b1;
          mem_write = 1'b1;
          mem_address = {RUNS_BASE, entry[4:3]};
          mem_write_data = run_word;
        end
        S_RUNS_WAIT, S_READ: begin
          mem_enable = 1'b1;
        end
        S_OFFER: begin
          mem_enable = entry_take & (entry[2:0] != 3'd7) & ~entry_last;
        end
        default: ;
      endcase
    end
    if (read_entry == 6'd32 && !mem_write && state != S_LOCK) begin
      mem_address = {FRAME_BASE, slot};
    end
  end

  sram_512x32 u_sram (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (mem_write_data),
    .read_data  (mem_read_data)
  );

  // Capture read data at the edge right after every read, before the macro drives it unknown
  always_ff @(posedge clk) begin
    if (read_pending) begin
      captured <= mem_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      captured_fresh <= 1'b0;
    end else begin
      read_pending <= mem_enable & ~mem_write;
      captured_fresh <= read_pending;
    end
  end

  assign word_cn = captured[7:0];
  assign word_cp = captured[15:8];
  assign word_ms = captured[23:16];
  assign near_clean = word_cn <= clean_t;
  assign prev_clean = word_cp <= clean_t;
  assign near_motion = word_cn > motion_t;
  assign prev_motion = word_cp > motion_t;

  // Frame lock

  // Score every candidate at one age: types (1,0), (0,1) and (1,1), then 3:2 phases 0 to 4 and 2:2 phases 0 and 1
  assign type_consistent = {near_clean & prev_clean, prev_clean, near_clean};
  assign type_evidence = {1'b0, near_motion, prev_motion};

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      logic [2:0] position;
      position = (3'(p) >= eval_mod5) ? 3'(p) - eval_mod5 : 3'(p) + 3'd5 - eval_mod5;
      consistent_now[p] = type_consistent[cadence_type(position)];
      evidence_now[p] = type_evidence[cadence_type(position)];
    end
    for (int p = 0; p < 2; p++) begin
      consistent_now[5 + p] = type_consistent[{1'b0, p[0] ^ eval_age[0]}];
      evidence_now[5 + p] = type_evidence[{1'b0, p[0] ^ eval_age[0]}];
    end
  end

  assign lock_eval = captured_fresh & (state == S_LOCK);

  assign phase_step = (mode == 2'd1) ? ((phase == 3'd4) ? 3'd0 : phase + 3'd1) : {2'b00, ~phase[0]};
  assign {step_weave_next, step_weave_prev} = pattern(mode, phase_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_age <= 4'd0;
      lock_slot <= 4'd0;
      eval_age <= 4'd0;
      eval_mod5 <= 3'd0;
      all_consistent <= 7'd0;
      any_evidence <= 7'd0;
      frame_consistent <= 1'b0;
    end else if (state == S_LOCK) begin
      if (issue_age != 4'd10) begin
        issue_age <= issue_age + 4'd1;
        lock_slot <= (lock_slot == 4'd0) ? 4'd9 : lock_slot - 4'd1;
      end
      if (lock_eval) begin
        eval_age <= eval_age + 4'd1;
        eval_mod5 <= (eval_mod5 == 3'd4) ? 3'd0 : eval_mod5 + 3'd1;
        if (eval_age == 4'd0) begin
          all_consistent <= consistent_now;
          any_evidence <= evidence_now;
          frame_consistent <= (~step_weave_next | near_clean) & (~step_weave_prev | prev_clean);
        end else begin
          all_consistent <= all_consistent & consistent_now;
          any_evidence <= any_evidence | evidence_now;
        end
      end
    end else begin
      issue_age <= 4'd0;
      lock_slot <= slot;
      eval_age <= 4'd0;
      eval_mod5 <= 3'd0;
    end
  end

  assign candidate = all_consistent & any_evidence;

  always_comb begin
    mode_new = 2'd0;
    phase_new = 3'd0;
    count_new = 4'd0;
    if (mode != 2'd0) begin
      if (frame_consistent) begin
        mode_new = mode;
        phase_new = phase_step;
        count_new = (count == 4'd15) ? 4'd15 : count + 4'd1;
      end else if (count > unlock_step) begin
        mode_new = mode;
        phase_new = phase_step;
        count_new = count - unlock_step;
      end
    end else if (history_full) begin
      if (single(candidate[4:0])) begin
        mode_new = 2'd1;
        phase_new = index_of(candidate[4:0]);
        count_new = lock_start;
      end else if (single({3'd0, candidate[6:5]})) begin
        mode_new = 2'd2;
        phase_new = {2'b00, candidate[6]};
        count_new = lock_start;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 2'd0;
      phase <= 3'd0;
      count <= 4'd0;
    end else if (state == S_APPLY) begin
      mode <= mode_new;
      phase <= phase_new;
      count <= count_new;
    end
  end

  assign status_word = {count, phase, mode, field_number};

  // Region entries

  assign run = run_word[3:0];
  assign {weave_next, weave_prev} = pattern(mode, phase);
  assign region_consistent = (~weave_next | near_clean) & (~weave_prev | prev_clean);

  always_comb begin
    run_new = 4'd0;
    if (mode != 2'd0 && region_consistent) begin
      run_new = (run == 4'd15) ? 4'd15 : run + 4'd1;
    end
  end

  assign film = (mode != 2'd0) && (run_new >= film_run);

  always_comb begin
    if (film) begin
      decision = weave_next ? 2'd1 : 2'd2;
    end else if (near_clean && word_cn <= word_cp) begin
      decision = 2'd1;
    end else if (prev_clean) begin
      decision = 2'd2;
    end else begin
      decision = 2'd0;
    end
  end

  assign region_entry = {word_ms, word_cp, word_cn, run_new, 1'b0, film, decision};
  assign frame_entry = {captured[31:24], word_ms, field_number[3:0], 1'b0, field_parity, parity_error, count, phase, mode};

  assign entry_valid = state == S_OFFER;
  assign entry_last = entry == 6'd32;
  assign entry_data = entry_last ? frame_entry : region_entry;
  assign entry_take = entry_valid & entry_ready;

  // Run counts travel through run_word, eight regions to a memory word
  // They need no valid bit after reset: the frame cannot lock before ten fields have completed, and every field rewrites all 32 counts
  always_ff @(posedge clk) begin
    if (state == S_RUNS_LOAD) begin
      run_word <= captured;
    end else if (entry_take && !entry_last) begin
      run_word <= {run_new, run_word[31:4]};
    end
  end

  // Sequence

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      entry <= 6'd0;
    end else begin
      case (state)
        S_IDLE: begin
          if (stats_valid) begin
            state <= S_STATS;
          end
        end
        S_STATS: begin
          if (write_frame) begin
            state <= S_LOCK;
          end
        end
        S_LOCK: begin
          if (lock_eval && eval_age == 4'd9) begin
            state <= S_APPLY;
          end
        end
        S_APPLY: begin
          entry <= 6'd0;
          state <= S_RUNS_READ;
        end
        S_RUNS_READ: begin
          state <= S_RUNS_WAIT;
        end
        S_RUNS_WAIT: begin
          state <= S_RUNS_LOAD;
        end
        S_RUNS_LOAD: begin
          state <= S_OFFER;
        end
        S_READ: begin
          state <= S_WAIT;
        end
        S_WAIT: begin
          state <= S_OFFER;
        end
        S_OFFER: begin
          if (entry_take) begin
            if (entry_last) begin
              state <= S_IDLE;
            end else if (entry[2:0] == 3'd7) begin
              state <= S_RUNS_WRITE;
            end else begin
              entry <= entry + 6'd1;
              state <= S_WAIT;
            end
          end
        end
        S_RUNS_WRITE: begin
          entry <= entry + 6'd1;
          state <= (entry == 6'd31) ? S_READ : S_RUNS_READ;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
