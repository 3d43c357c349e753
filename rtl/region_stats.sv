// Region statistics

module region_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        field_start,
  input  logic        field_abort,
  input  logic        front_done,

  input  logic        beat_valid,
  input  logic [2:0]  region_col,
  input  logic [1:0]  region_row,
  input  logic        region_end,
  input  logic        row_first,
  input  logic [1:0]  next_count_0,
  input  logic [1:0]  next_count_1,
  input  logic [1:0]  next_count_2,
  input  logic [1:0]  prev_count_0,
  input  logic [1:0]  prev_count_1,
  input  logic [1:0]  prev_count_2,

  input  logic        segment_valid,
  input  logic [11:0] segment_min,
  input  logic [11:0] segment_zero,
  input  logic [4:0]  segment_region,
  input  logic        segment_region_end,
  input  logic        segment_row_first,

  output logic        stats_valid,
  output logic [7:0]  stats_index,
  output logic [31:0] stats_data,
  output logic        stats_busy
);

  localparam int COMB_WORDS = 6;
  localparam int COMB_LATENCY = 2;

  logic active;
  logic memory_read;
  logic memory_write;
  logic serving;
  logic serve_search;
  logic comb_full;
  logic search_full;
  logic comb_release;
  logic search_release;

  // Delay the pixel tags to meet the comb counts
  logic [COMB_LATENCY-1:0] comb_valid_delay;
  logic [4:0]              comb_region_delay [COMB_LATENCY];
  logic                    comb_end_delay [COMB_LATENCY];
  logic                    comb_first_delay [COMB_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid_delay <= '0;
    end else begin
      comb_valid_delay <= {comb_valid_delay[COMB_LATENCY-2:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    comb_region_delay[0] <= {region_row, region_col};
    comb_end_delay[0] <= region_end;
    comb_first_delay[0] <= row_first;
    for (int stage = 1; stage < COMB_LATENCY; stage++) begin
      comb_region_delay[stage] <= comb_region_delay[stage - 1];
      comb_end_delay[stage] <= comb_end_delay[stage - 1];
      comb_first_delay[stage] <= comb_first_delay[stage - 1];
    end
  end

  logic       comb_valid;
  logic [4:0] comb_region;
  logic       comb_end;
  logic       comb_first;

  assign comb_valid = comb_valid_delay[COMB_LATENCY-1];
  assign comb_region = comb_region_delay[COMB_LATENCY-1];
  assign comb_end = comb_end_delay[COMB_LATENCY-1];
  assign comb_first = comb_first_delay[COMB_LATENCY-1];

  // Sum the comb counts of the region within the line
  logic [1:0] comb_count [COMB_WORDS];
  logic [9:0] comb_partial [COMB_WORDS];
  logic [9:0] comb_total [COMB_WORDS];
  logic [9:0] comb_hold [COMB_WORDS];
  logic       comb_fresh;
  logic       comb_handoff;
  logic [4:0] comb_hold_region;
  logic       comb_hold_first;

  assign comb_count[0] = next_count_0;
  assign comb_count[1] = next_count_1;
  assign comb_count[2] = next_count_2;
  assign comb_count[3] = prev_count_0;
  assign comb_count[4] = prev_count_1;
  assign comb_count[5] = prev_count_2;
  assign comb_handoff = active && comb_valid && comb_end;

  for (genvar word = 0; word < COMB_WORDS; word++) begin : g_comb
    assign comb_total[word] = (comb_fresh ? 10'd0 : comb_partial[word]) + 10'(comb_count[word]);

    always_ff @(posedge clk) begin
      if (comb_valid) begin
        comb_partial[word] <= comb_total[word];
      end
    end
  end

  // Shift the comb hold down by one word at each write, so that the word
  // being written is always in hold 0 and the adder sees no wide multiplexer
  logic comb_shift;

  assign comb_shift = memory_write && !serve_search;

  always_ff @(posedge clk) begin
    if (comb_handoff) begin
      comb_hold <= comb_total;
    end else if (comb_shift) begin
      for (int word = 0; word < COMB_WORDS - 1; word++) begin
        comb_hold[word] <= comb_hold[word + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (comb_handoff) begin
      comb_hold_region <= comb_region;
      comb_hold_first <= comb_first;
    end
  end

  // Sum the segment results of the region within the line
  logic [15:0] min_partial;
  logic [15:0] zero_partial;
  logic [15:0] min_total;
  logic [15:0] zero_total;
  logic [15:0] min_hold;
  logic [15:0] zero_hold;
  logic        search_fresh;
  logic        search_handoff;
  logic [4:0]  search_hold_region;
  logic        search_hold_first;

  // Add each segment result with a carry select on the upper byte to keep
  // the carry chain inside the cycle
  logic [15:0] min_base;
  logic [15:0] zero_base;
  logic [8:0]  min_low;
  logic [8:0]  zero_low;
  logic [7:0]  min_high [2];
  logic [7:0]  zero_high [2];

  assign min_base = search_fresh ? 16'd0 : min_partial;
  assign zero_base = search_fresh ? 16'd0 : zero_partial;
  assign min_low = {1'b0, min_base[7:0]} + {1'b0, segment_min[7:0]};
  assign zero_low = {1'b0, zero_base[7:0]} + {1'b0, segment_zero[7:0]};
  assign min_high[0] = min_base[15:8] + {4'd0, segment_min[11:8]};
  assign min_high[1] = min_base[15:8] + {4'd0, segment_min[11:8]} + 8'd1;
  assign zero_high[0] = zero_base[15:8] + {4'd0, segment_zero[11:8]};
  assign zero_high[1] = zero_base[15:8] + {4'd0, segment_zero[11:8]} + 8'd1;
  assign min_total = {min_high[min_low[8]], min_low[7:0]};
  assign zero_total = {zero_high[zero_low[8]], zero_low[7:0]};
  assign search_handoff = active && segment_valid && segment_region_end;

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      min_partial <= min_total;
      zero_partial <= zero_total;
    end
    if (search_handoff) begin
      search_hold_region <= segment_region;
      search_hold_first <= segment_row_first;
    end
  end

  // Shift the zero-offset sum into place after the minimum is written
  logic search_shift;

  assign search_shift = memory_write && serve_search;

  always_ff @(posedge clk) begin
    if (search_handoff) begin
      min_hold <= min_total;
      zero_hold <= zero_total;
    end else if (search_shift) begin
      min_hold <= zero_hold;
    end
  end

  // Track which partial sums start afresh and which holds wait for the memory

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_fresh <= 1'b1;
      search_fresh <= 1'b1;
      comb_full <= 1'b0;
      search_full <= 1'b0;
    end else if (field_start || field_abort) begin
      comb_fresh <= 1'b1;
      search_fresh <= 1'b1;
      comb_full <= 1'b0;
      search_full <= 1'b0;
    end else begin
      if (comb_valid) begin
        comb_fresh <= comb_end;
      end
      if (segment_valid) begin
        search_fresh <= segment_region_end;
      end
      comb_full <= comb_handoff || (comb_full && !comb_release);
      search_full <= search_handoff || (search_full && !search_release);
    end
  end

  // Write each hold back in pairs of words. A pair is read twice, then
  // written twice, so that each write finds the capture register holding its
  // own word. The first line of a region row only writes. A job starts in
  // the cycle after its handoff, and the search hold goes first when both
  // wait, so that at 16 beats per region every job ends by the next handoff
  // of its own stream.
  logic [1:0] pair;
  logic [1:0] unit_step;
  logic       serve_first;
  logic       unit_done;
  logic       job_done;
  logic       comb_waiting;
  logic       search_waiting;

  assign serve_first = serve_search ? search_hold_first : comb_hold_first;
  assign unit_done = unit_step == (serve_first ? 2'd1 : 2'd3);
  assign job_done = serving && unit_done && pair == (serve_search ? 2'd0 : 2'(COMB_WORDS / 2 - 1));
  assign comb_release = job_done && !serve_search;
  assign search_release = job_done && serve_search;
  assign comb_waiting = comb_handoff || (comb_full && !(serving && !serve_search));
  assign search_waiting = search_handoff || (search_full && !(serving && serve_search));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving <= 1'b0;
      serve_search <= 1'b0;
      pair <= 2'd0;
      unit_step <= 2'd0;
    end else if (field_start || field_abort) begin
      serving <= 1'b0;
      pair <= 2'd0;
      unit_step <= 2'd0;
    end else if (!serving || job_done) begin
      serving <= comb_waiting || search_waiting;
      serve_search <= search_waiting;
      pair <= 2'd0;
      unit_step <= 2'd0;
    end else if (unit_done) begin
      pair <= pair + 2'd1;
      unit_step <= 2'd0;
    end else begin
      unit_step <= unit_step + 2'd1;
    end
  end

  // Read the memory out once the field is complete and written back
  logic       readout_request;
  logic       reading;
  logic [7:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      readout_request <= 1'b0;
      reading <= 1'b0;
      read_index <= 8'd0;
    end else if (field_abort) begin
      active <= 1'b0;
      readout_request <= 1'b0;
      reading <= 1'b0;
    end else if (field_start) begin
      active <= 1'b1;
      readout_request <= 1'b0;
      reading <= 1'b0;
    end else if (reading) begin
      read_index <= read_index + 8'd1;
      if (read_index == 8'd255) begin
        reading <= 1'b0;
        active <= 1'b0;
      end
    end else if (readout_request) begin
      if (!comb_full && !search_full && !serving) begin
        readout_request <= 1'b0;
        reading <= 1'b1;
        read_index <= 8'd0;
      end
    end else if (front_done && active) begin
      readout_request <= 1'b1;
    end
  end

  // Statistics memory
  logic [2:0]  word;
  logic [4:0]  job_region;
  logic [15:0] hold_value;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  assign memory_read = reading || (serving && !serve_first && !unit_step[1]);
  assign memory_write = serving && (serve_first || unit_step[1]);
  assign word = serve_search ? {2'b11, unit_step[0]} : {pair, unit_step[0]};
  assign job_region = serve_search ? search_hold_region : comb_hold_region;
  assign address = reading ? read_index : {job_region, word};

  assign hold_value = serve_search ? min_hold : 16'(comb_hold[0]);

  assign write_data = serve_first ? 32'(hold_value) : stats_data + 32'(hold_value);

  sram_256x32 u_sram (
    .clk        (clk),
    .enable     (memory_read || memory_write),
    .write      (memory_write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Capture the read data at the edge after each read
  logic       read_pending;
  logic       readout_pending;
  logic [7:0] pending_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      readout_pending <= 1'b0;
      stats_valid <= 1'b0;
    end else begin
      read_pending <= memory_read;
      readout_pending <= reading;
      stats_valid <= readout_pending;
    end
  end

  // The capture register loads in every cycle, with no enable, so that
  // synthesis gives it no clock gate of its own: it sits on the macro's
  // gated clock (review item SR-1). Its word is used only in the cycle after
  // a read, by the write of a pair and with stats_valid.
  always_ff @(posedge clk) begin
    pending_index <= read_index;
    stats_index <= pending_index;
    stats_data <= read_data;
  end

  assign stats_busy = active || comb_full || search_full || serving || read_pending || stats_valid;

endmodule
