// Line-zero event rules

module line_zero_events (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       field_start,
  input  logic       field_abort,
  input  logic       front_done,
  input  logic       stream_idle,
  input  logic       beat_valid,
  input  logic [4:0] comb_region,
  input  logic       region_end,
  input  logic       row_first,
  input  logic       design_segment,
  input  logic       design_end,
  input  logic       design_first,
  input  logic [4:0] design_region,
  input  logic       mutant_segment,
  input  logic       mutant_end,
  input  logic [4:0] mutant_region,
  input  logic [4:0] tracked_region,
  output logic [13:0] rules
);

  // Name the events
  logic comb_event;
  logic late_comb;
  logic extra;
  logic design_handoff;
  logic mutant_handoff;

  assign comb_event = beat_valid && region_end;
  assign late_comb = comb_event && !row_first;
  assign extra = mutant_segment && !design_segment;
  assign design_handoff = design_segment && design_end;
  assign mutant_handoff = mutant_segment && mutant_end;

  // Count down the cycles in which each kind of event is still recent, so
  // that the zero state, like the reset, has none
  logic [3:0] comb_recent;
  logic [3:0] design_recent;
  logic [3:0] mutant_recent;
  logic [3:0] extra_recent;
  logic [3:0] abort_recent;
  logic [3:0] activity_recent;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_recent <= 4'd0;
      design_recent <= 4'd0;
      mutant_recent <= 4'd0;
      extra_recent <= 4'd0;
      abort_recent <= 4'd0;
      activity_recent <= 4'd0;
    end else begin
      comb_recent <= comb_event ? 4'd15 : comb_recent - 4'(comb_recent != 4'd0);
      design_recent <= design_handoff ? 4'd15 : design_recent - 4'(design_recent != 4'd0);
      mutant_recent <= mutant_handoff ? 4'd15 : mutant_recent - 4'(mutant_recent != 4'd0);
      extra_recent <= extra ? 4'd12 : extra_recent - 4'(extra_recent != 4'd0);
      abort_recent <= field_abort ? 4'd10 : abort_recent - 4'(abort_recent != 4'd0);
      activity_recent <= (beat_valid || design_segment || mutant_segment) ? 4'd4 :
                         activity_recent - 4'(activity_recent != 4'd0);
    end
  end

  // Mark the states that the rules refer to
  //   line_zero_part   line 0 of a field, up to the first comb count of a
  //                    later line or the first segment of the design
  //   extra_open       a region of the mutant's own segments not yet ended
  //   tracked_stale    a mutant result for the tracked region that no
  //                    first-line result of the design has yet replaced
  //   field_done       the front end of a field is done, until the next start
  //   tracked_counted  a first-line comb count of the tracked region in the field
  //   tracked_searched a first-line design handoff of the tracked region in
  //                    the field
  //   idle_before      the stream unit was to stay idle in the cycle before
  //   field_open       a field has started and neither ended nor been abandoned
  logic line_zero_part;
  logic field_open;
  logic [1:0] beats_before;
  logic extra_open;
  logic tracked_stale;
  logic field_done;
  logic tracked_counted;
  logic idle_before;
  logic tracked_searched;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_zero_part <= 1'b0;
      extra_open <= 1'b0;
      tracked_stale <= 1'b0;
      field_done <= 1'b0;
      tracked_counted <= 1'b0;
      tracked_searched <= 1'b0;
      idle_before <= 1'b0;
      field_open <= 1'b0;
      beats_before <= 2'b00;
    end else begin
      idle_before <= stream_idle;
      beats_before <= {beats_before[0], beat_valid};
      if (field_start) begin
        field_open <= 1'b1;
      end else if (field_abort || front_done) begin
        field_open <= 1'b0;
      end
      if (field_start) begin
        tracked_counted <= 1'b0;
      end else if (comb_event && row_first && comb_region == tracked_region) begin
        tracked_counted <= 1'b1;
      end
      if (field_start) begin
        tracked_searched <= 1'b0;
      end else if (design_handoff && design_first && design_region == tracked_region) begin
        tracked_searched <= 1'b1;
      end
      if (field_start) begin
        field_done <= 1'b0;
      end else if (front_done) begin
        field_done <= 1'b1;
      end
      if (field_start) begin
        line_zero_part <= 1'b1;
      end else if (late_comb || design_segment) begin
        line_zero_part <= 1'b0;
      end
      if (field_start) begin
        extra_open <= 1'b0;
      end else if (extra) begin
        extra_open <= !mutant_end;
      end
      if (extra && mutant_end && mutant_region == tracked_region) begin
        tracked_stale <= 1'b1;
      end else if (design_handoff && design_first && design_region == tracked_region) begin
        tracked_stale <= 1'b0;
      end
    end
  end

  // Check the rules
  //   0 to 2  handoffs of each stream come at least 16 cycles apart
  //   3 to 5  the mutant's own segments fall in line 0, end with a region end,
  //           and stop at least 9 cycles before the first later comb count or
  //           design segment, and never come with one
  //   6       the stream unit turns idle no sooner than 11 cycles after an
  //           abandoned field and 5 cycles after the last beat or segment
  //   7       a field's front end is done after line 0, at least 5 cycles
  //           after its last beat or segment, with the tracked region's comb
  //           counts written afresh and no stale result
  //   8, 9    no beat or segment follows that until the next start, and
  //           nothing follows a cycle in which the stream unit was to stay idle
  //   10      the start of a field comes with its first beat alone, which
  //           starts a first line and ends no region
  //   11      beats come only in an open field, and a start only once the
  //           field before is closed, with no beat in the two cycles before
  //           it and no abandoned field in the 10 cycles before it
  //   12      nothing comes in a cycle in which the stream unit is to stay idle
  //   13      a field's front end is done with no beat or segment in its
  //           cycle, after a first-line design handoff of the tracked region
  // The first beat of a field comes with its start, while field_done still
  // holds, so rule 8 lets a beat through in that cycle.
  assign rules[0] = !comb_event || comb_recent == 4'd0;
  assign rules[1] = !design_handoff || design_recent == 4'd0;
  assign rules[2] = !mutant_handoff || mutant_recent == 4'd0;
  assign rules[3] = !extra || line_zero_part;
  assign rules[4] = !(late_comb || design_segment) || (extra_recent <= 4'd4 && !extra);
  assign rules[5] = !design_segment || !extra_open;
  assign rules[6] = !stream_idle || (abort_recent == 4'd0 && activity_recent == 4'd0);
  assign rules[7] = !front_done || (!line_zero_part && extra_recent == 4'd0 && activity_recent == 4'd0 &&
                                    tracked_counted && !tracked_stale);
  assign rules[8] = !field_done || !((beat_valid && !field_start) || design_segment || mutant_segment);
  assign rules[9] = !idle_before || !(beat_valid || design_segment || mutant_segment || field_start || field_abort);
  assign rules[10] = !field_start || (row_first && !region_end && !design_segment && !mutant_segment);
  assign rules[11] = (!beat_valid || field_open || field_start) &&
                     (!field_start || (!field_open && !field_abort && beats_before == 2'b00 && abort_recent == 4'd0));
  assign rules[12] = !stream_idle || !(beat_valid || design_segment || mutant_segment || field_start);
  assign rules[13] = !front_done || (tracked_searched && !(beat_valid || design_segment || mutant_segment));

endmodule
