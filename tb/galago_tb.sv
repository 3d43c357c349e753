// Galago-IVTC top-level bench

`timescale 1ns/1ps

module galago_tb;

  // Register addresses and reset values
  localparam logic [7:0] REG_COMMIT = 8'h01;
  localparam logic [7:0] REG_WIDTH = 8'h02;
  localparam logic [7:0] REG_HEIGHT = 8'h03;
  localparam int WIDTH_RESET = 15;
  localparam int HEIGHT_RESET = 135;

  // Limits from the interface and the scenario format
  localparam int MAP_ENTRIES = 33;
  localparam int MAP_LATENCY_LIMIT = 4000;
  localparam int LINE_FLUSH_LIMIT = 32;
  localparam int SHORT_LINE_BEATS = 64;
  localparam int FULL_LINE_PIXELS = 1920;
  localparam int DRAIN_LIMIT = 20000;
  localparam int END_QUIET_CYCLES = 5000;
  localparam int POLL_LIMIT = 200;
  localparam int READY_EDGE = 6;
  localparam int TRANSFER_RING_CYCLES = 4;

  // Bench limits
  localparam int SCENARIO_WORDS = 1 << 20;
  localparam int FRAME_RETURN_LIMIT = 2000;
  localparam int ERROR_LIMIT = 8;
  localparam int CORE_RESET_START = 8;
  localparam int RING_RESET_START = 5;
  localparam int CLOCKS_BEFORE_RESET = 4;
  localparam int unsigned MOVED_BASE = 768;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 3.7;

  // Field error codes
  localparam int ERROR_NONE = 0;
  localparam int ERROR_SHORT = 1;
  localparam int ERROR_LONG = 2;
  localparam int ERROR_EARLY = 3;
  localparam int ERROR_NO_SOF = 4;
  localparam int ERROR_ONE_BEAT = 5;
  localparam int ERROR_TWO_BEATS = 6;

  // Ring reset modes
  localparam int RING_RESET_PULSE = 0;
  localparam int RING_RESET_HOLD = 1;
  localparam int RING_RESET_RELEASE = 2;

  typedef struct packed {
    int unsigned seq;
    logic        write;
    logic        done;
    logic [1:0]  hop;
    logic [7:0]  address;
    logic [15:0] data;
  } ring_frame_t;

  typedef struct packed {
    int unsigned line;
    logic [7:0]  address;
    logic [15:0] data;
  } line_write_t;

  // Design ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [29:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] map_data;
  logic        map_valid;
  logic        map_ready = 1'b1;
  logic        map_last;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_start = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_start;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  galago_ivtc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .map_data       (map_data),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .map_last       (map_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string       test_name = "workload";
  real         core_period_ns = 12.35;
  real         watchdog_ns = 0.0;
  string       activity = "starting";
  int          errors = 0;
  bit          resets_applied = 1'b0;
  bit          outputs_checked = 1'b0;
  bit          finished = 1'b0;

  // Scenario
  logic [31:0] scenario [SCENARIO_WORDS];
  int unsigned pc = 0;

  // Stream side
  longint      core_cycle = 0;
  bit          stream_taken = 1'b0;
  longint      stream_taken_cycle = 0;
  bit          beat_closes_field = 1'b0;
  line_write_t line_writes[$];
  int          reset_line = -1;
  int          reset_length = 0;

  // Release timing
  realtime     core_reset_fall_ns = 0.0;
  bit          ring_out_of_reset = 1'b0;
  bit          release_exact = 1'b0;
  int          release_edges = -1;

  // Register file as the scenario left it, and the last commit
  int          reg_width = WIDTH_RESET;
  int          reg_height = HEIGHT_RESET;
  int          commit_width = WIDTH_RESET;
  int          commit_height = HEIGHT_RESET;

  // Map side
  logic [31:0] expected_words[$];
  int          map_period = 0;
  int          ring_stall = 0;
  int          map_phase = 0;
  int          map_beat = 0;
  int          map_beat_errors = 0;
  bit          latency_armed = 1'b0;
  bit          latency_held = 1'b0;
  longint      field_end_cycle = 0;
  int          field_end_number = 0;

  // Ring side
  ring_frame_t tx_queue[$];
  ring_frame_t outstanding[$];
  ring_frame_t tx_frame;
  bit          tx_active = 1'b0;
  bit          tx_bubble = 1'b0;
  int          tx_beat = 0;
  bit          ring_in_taken = 1'b0;
  logic [7:0]  rx_bytes [4];
  int          rx_beat = 0;
  int unsigned ring_seq = 0;
  longint      ring_negedges = 0;
  logic [15:0] frame_value [int unsigned];
  bit          aligned_core = 1'b0;

  // Protocol checker state
  bit          map_stalled = 1'b0;
  logic [31:0] held_map_data = '0;
  logic        held_map_last = 1'b0;
  bit          ring_stalled = 1'b0;
  logic [7:0]  held_ring_data = '0;
  logic        held_ring_start = 1'b0;

  // Counts for the summary
  int          fields_driven = 0;
  int          fields_clean = 0;
  int          fields_injected = 0;
  longint      lines_driven = 0;
  longint      beats_offered = 0;
  int          maps_received = 0;
  int          maps_cut = 0;
  int          map_beats = 0;
  int          map_mismatches = 0;
  int          maps_held_back = 0;
  longint      line_cycles_max = 0;
  longint      map_latency_max = 0;
  int          ring_writes = 0;
  int          ring_reads = 0;
  int          polls = 0;
  int          poll_reads = 0;
  int          frames_returned = 0;
  int          frames_passed = 0;
  int          frames_forgotten = 0;
  int          core_resets = 0;
  int          ring_resets = 0;
  int          releases_timed = 0;
  int          releases_exact = 0;
  int          marks = 0;
  int          protocol_errors = 0;
  longint      core_cycles_checked = 0;
  longint      ring_cycles_checked = 0;

  // Clocks. Every input is driven at the falling edge of its clock and every output is sampled
  // at the rising edge, so that no bench assignment races the design's gated clocks.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 12.35;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE_NS) ring_clk = 1'b1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Reporting

  task automatic print_summary();
    $display("SUMMARY test %s at %0.3f ns", test_name, $realtime);
    $display("  fields    %0d driven (%0d complete, %0d with an injected error), %0d lines, %0d beats",
             fields_driven, fields_clean, fields_injected, lines_driven, beats_offered);
    $display("  maps      %0d received, %0d beats, %0d beat mismatches, %0d cut by a core reset, %0d still expected",
             maps_received, map_beats, map_mismatches, maps_cut, expected_words.size() / MAP_ENTRIES);
    $display("  ring      %0d writes, %0d reads, %0d polls (%0d reads), %0d frames back, %0d passed on, %0d forgotten",
             ring_writes, ring_reads, polls, poll_reads, frames_returned, frames_passed, frames_forgotten);
    $display("  resets    %0d core, %0d ring, %0d marks, %0d core releases timed (%0d to the edge)", core_resets,
             ring_resets, marks, releases_timed, releases_exact);
    $display("  timing    longest %0d-pixel line %0d cycles, longest map latency %0d cycles (%0d maps under backpressure)",
             FULL_LINE_PIXELS, line_cycles_max, map_latency_max, maps_held_back);
    $display("  protocol  %0d core and %0d ring cycles checked, %0d violations",
             core_cycles_checked, ring_cycles_checked, protocol_errors);
    $display("  errors    %0d", errors);
  endtask

  task automatic finish_fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR %0.3f ns: %s", $realtime, reason);
      print_summary();
      $display("BENCH FAIL: %s", reason);
      // Stop at once, so that no process runs on in this time step
      $fatal(1, "bench failed");
    end
  endtask

  task automatic bench_error(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) finish_fail($sformatf("stopped after %0d errors", errors));
  endtask

  task automatic protocol_error(input string message);
    protocol_errors++;
    bench_error({"protocol: ", message});
  endtask

  function automatic string describe_entry(input int beat, input logic [31:0] entry);
    if (beat == MAP_ENTRIES - 1)
      return $sformatf("frame mode %0d phase %0d count %0d parity_error %0d parity %0d f %0d cn %0d cp %0d",
                       entry[1:0], entry[4:2], entry[8:5], entry[9], entry[10], entry[15:12], entry[23:16],
                       entry[31:24]);
    return $sformatf("region %0d decision %0d film %0d run %0d cn %0d cp %0d ms %0d",
                     beat, entry[1:0], entry[2], entry[7:4], entry[15:8], entry[23:16], entry[31:24]);
  endfunction

  // Test picture

  function automatic int unsigned picture_sample(input int unsigned picture, input int unsigned column,
                                                 input int unsigned row);
    int unsigned phase;
    int unsigned ramp;
    int unsigned hash;
    // Pictures from MOVED_BASE on are picture 0 moved left and up
    if (picture >= MOVED_BASE) begin
      column += (picture - MOVED_BASE) % 64;
      row += 2 * ((picture - MOVED_BASE) / 64);
      picture = 0;
    end
    phase = (column + 5 * picture) % 64;
    ramp = (phase >= 32) ? 6 * (31 - phase % 32) : 6 * (phase % 32);
    hash = (column * 32'd2654435761) ^ (row * 32'd40503) ^ (picture * 32'd97);
    return ramp + (row % 64) / 2 + (hash >> 13) % 8 + 8;
  endfunction

  function automatic logic [9:0] stream_luma(input int unsigned picture, input int unsigned column,
                                             input int unsigned line, input bit parity);
    return 10'(4 * picture_sample(picture, column, 2 * line + parity) + (column + line) % 4);
  endfunction

  // Register file rules

  function automatic int stored_width(input logic [15:0] data);
    return (data[3:0] == 4'd0) ? 1 : int'(data[3:0]);
  endfunction

  function automatic int stored_height(input logic [15:0] data);
    if (data[7:0] < 8'd2) return 2;
    if (data[7:0] > 8'd135) return 135;
    return int'(data[7:0]);
  endfunction

  // Core-side monitor

  task automatic drop_map_remainder(input int taken);
    for (int beat = taken; beat < MAP_ENTRIES && expected_words.size() != 0; beat++)
      void'(expected_words.pop_front());
  endtask

  task automatic end_of_map();
    longint latency;
    maps_received++;
    if (!latency_armed) begin
      $display("map %0d: %0d beat mismatches, no complete field waiting for it", maps_received, map_beat_errors);
    end else begin
      latency = core_cycle - field_end_cycle;
      if (latency_held) begin
        if (latency > map_latency_max) map_latency_max = latency;
        if (latency > MAP_LATENCY_LIMIT)
          bench_error($sformatf("map %0d: map_last taken %0d cycles after the last beat of its field, limit %0d",
                                maps_received, latency, MAP_LATENCY_LIMIT));
      end else begin
        maps_held_back++;
      end
      $display("map %0d: %0d beat mismatches, map_last %0d cycles after field %0d%s", maps_received,
               map_beat_errors, latency, field_end_number, latency_held ? string'("") : string'(", map_ready not held high"));
    end
    latency_armed = 1'b0;
    map_beat = 0;
    map_beat_errors = 0;
  endtask

  task automatic take_map_beat();
    logic [31:0] expected;
    bit          expected_last;
    map_beats++;
    expected_last = (map_beat == MAP_ENTRIES - 1);
    if (expected_words.size() == 0) begin
      bench_error($sformatf("map beat %0d with no map queued: 0x%08h last %0d", map_beat, map_data, map_last));
    end else begin
      expected = expected_words.pop_front();
      if (map_data !== expected || map_last !== expected_last) begin
        map_mismatches++;
        map_beat_errors++;
        bench_error($sformatf("map %0d beat %0d: expected 0x%08h last %0d, seen 0x%08h last %0d",
                              maps_received + 1, map_beat, expected, expected_last, map_data, map_last));
        $display("  expected %s", describe_entry(map_beat, expected));
        $display("  seen     %s", describe_entry(map_beat, map_data));
      end
    end
    // Close the map at map_last or at its 33rd beat, whichever comes first, to stay in step.
    if (map_last || expected_last) begin
      drop_map_remainder(map_beat + 1);
      end_of_map();
    end else begin
      map_beat++;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;

    // Record the stream handshake for the field driver
    stream_taken <= s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) begin
      stream_taken_cycle <= core_cycle;
      if (beat_closes_field) begin
        field_end_cycle = core_cycle;
        field_end_number = fields_driven;
        latency_armed = 1'b1;
        latency_held = 1'b1;
      end
    end

    // Check map beats as they arrive, from the first reset on
    if (!resets_applied) begin
      latency_armed = 1'b0;
    end else if (!core_rst_n) begin
      if (map_beat != 0) begin
        $display("map %0d cut by a core reset after %0d beats", maps_received + 1, map_beat);
        drop_map_remainder(map_beat);
        maps_cut++;
        map_beat = 0;
        map_beat_errors = 0;
      end
      latency_armed = 1'b0;
    end else begin
      if (latency_armed && !map_ready) latency_held = 1'b0;
      if (map_valid && map_ready) take_map_beat();
      if (latency_armed && latency_held && core_cycle - field_end_cycle > MAP_LATENCY_LIMIT) begin
        bench_error($sformatf("no map_last within %0d cycles of the last beat of field %0d", MAP_LATENCY_LIMIT,
                              field_end_number));
        latency_armed = 1'b0;
      end
    end
  end

  // Map backpressure, map_ready high one cycle in every map_period
  always @(negedge core_clk) begin
    if (map_period <= 1) begin
      map_ready = 1'b1;
    end else begin
      map_phase = (map_phase + 1) % map_period;
      map_ready = (map_phase == 0);
    end
  end

  // Ring host, transmit side
  always @(negedge ring_clk) begin
    ring_negedges++;

    // Stall the returning ring one cycle in eight, and for ring_stall cycles in every 32
    ring_out_ready = (ring_negedges % 8 != 6) && (ring_negedges % 32 >= ring_stall);

    if (!ring_rst_n) begin
      ring_in_valid = 1'b0;
      ring_in_start = 1'b0;
      tx_active = 1'b0;
      frames_forgotten += tx_queue.size();
      tx_queue.delete();
    end else begin
      if (ring_in_taken) begin
        ring_in_valid = 1'b0;
        tx_beat++;
        if (tx_beat == 4) tx_active = 1'b0;
      end
      if (!ring_in_valid) begin
        if (!tx_active && tx_queue.size() != 0) begin
          tx_frame = tx_queue.pop_front();
          tx_active = 1'b1;
          tx_beat = 0;
          tx_bubble = tx_frame.seq[0];
          outstanding.push_back(tx_frame);
        end
        // Leave one idle cycle before beat 2 of odd frames, which AXI allows
        if (tx_active && tx_beat == 2 && tx_bubble) begin
          tx_bubble = 1'b0;
        end else if (tx_active) begin
          ring_in_valid = 1'b1;
          ring_in_start = (tx_beat == 0);
          case (tx_beat)
            0: ring_in_data = {tx_frame.write, tx_frame.done, tx_frame.seq[3:0], tx_frame.hop};
            1: ring_in_data = tx_frame.address;
            2: ring_in_data = tx_frame.data[15:8];
            default: ring_in_data = tx_frame.data[7:0];
          endcase
        end
      end
    end
  end

  // Ring host, receive side, where frames must come back in order
  task automatic check_frame();
    ring_frame_t frame;
    logic [7:0]  expected_head;
    logic [15:0] returned;
    logic [1:0]  hop_out;
    bit          targeted;
    if (outstanding.size() == 0) begin
      bench_error($sformatf("ring frame %02h %02h %02h %02h came back with none outstanding", rx_bytes[0],
                            rx_bytes[1], rx_bytes[2], rx_bytes[3]));
      return;
    end
    frame = outstanding.pop_front();
    targeted = !frame.done && frame.hop == 2'd0;
    hop_out = (frame.done || targeted) ? frame.hop : frame.hop - 2'd1;
    expected_head = {frame.write, frame.done || targeted, frame.seq[3:0], hop_out};
    returned = {rx_bytes[2], rx_bytes[3]};
    if (rx_bytes[0] !== expected_head || rx_bytes[1] !== frame.address)
      bench_error($sformatf("ring frame %0d (address 0x%02h): beat 0 and 1 expected %02h %02h, seen %02h %02h",
                            frame.seq, frame.address, expected_head, frame.address, rx_bytes[0], rx_bytes[1]));
    if (!(targeted && !frame.write) && returned !== frame.data)
      bench_error($sformatf("ring frame %0d (address 0x%02h): data changed from 0x%04h to 0x%04h", frame.seq,
                            frame.address, frame.data, returned));
    if (!targeted) frames_passed++;
    frames_returned++;
    frame_value[frame.seq] = returned;
  endtask

  always @(posedge ring_clk) begin
    ring_in_taken <= ring_in_valid && ring_in_ready;
    if (!resets_applied) begin
      rx_beat = 0;
    end else if (!ring_rst_n) begin
      frames_forgotten += outstanding.size();
      outstanding.delete();
      rx_beat = 0;
    end else if (ring_out_valid && ring_out_ready) begin
      if (ring_out_start && rx_beat != 0)
        bench_error($sformatf("ring frame cut by a new start after %0d beats", rx_beat));
      if (ring_out_start) rx_beat = 0;
      if (!ring_out_start && rx_beat == 0) begin
        bench_error($sformatf("ring beat 0x%02h without start outside a frame", ring_out_data));
      end else begin
        rx_bytes[rx_beat] = ring_out_data;
        rx_beat++;
        if (rx_beat == 4) begin
          check_frame();
          rx_beat = 0;
        end
      end
    end
  end

  // Protocol checker, core domain
  always @(posedge core_clk) begin
    core_cycles_checked++;
    if (!core_rst_n) begin
      if (s_axis_tready) protocol_error("s_axis_tready high during core reset");
      if (map_valid) protocol_error("map_valid high during core reset");
    end
    if (outputs_checked && $isunknown({s_axis_tready, map_data, map_valid, map_last, scan_out}))
      protocol_error($sformatf("unknown core output: tready %b map_valid %b map_last %b map_data %h scan_out %b",
                               s_axis_tready, map_valid, map_last, map_data, scan_out));
    if (map_stalled && core_rst_n) begin
      if (!map_valid)
        protocol_error("map_valid fell before the beat was taken");
      else if (map_data !== held_map_data || map_last !== held_map_last)
        protocol_error($sformatf("map beat changed while stalled: 0x%08h last %0d to 0x%08h last %0d",
                                 held_map_data, held_map_last, map_data, map_last));
    end
    map_stalled <= resets_applied && core_rst_n && map_valid && !map_ready;
    held_map_data <= map_data;
    held_map_last <= map_last;
  end

  // Core reset release timing. After a core reset of TRANSFER_RING_CYCLES ring cycles or more with the
  // ring out of reset, the ring's transfer already waits, so s_axis_tready must rise at READY_EDGE
  // exactly. After any other release it waits for the transfer and must not rise earlier.
  task automatic check_release(input int ready_edge);
    releases_timed++;
    if (release_exact) releases_exact++;
    if (ready_edge < READY_EDGE || (release_exact && ready_edge != READY_EDGE))
      bench_error($sformatf("s_axis_tready rose at core_clk edge %0d after the core reset release, %s %0d",
                            ready_edge, release_exact ? string'("expected") : string'("not before"), READY_EDGE));
    else
      $display("core reset release: s_axis_tready rose at core_clk edge %0d%s", ready_edge,
               release_exact ? string'(", with the transfer waiting") : string'(""));
  endtask

  // Note when each core reset starts, and whether the ring stays out of reset through it
  always @(negedge core_rst_n) begin
    core_reset_fall_ns = $realtime;
    ring_out_of_reset = ring_rst_n;
  end

  always @(negedge ring_rst_n) ring_out_of_reset = 1'b0;

  // Start counting at the release
  always @(posedge core_rst_n) begin
    if (resets_applied) begin
      release_exact = ring_out_of_reset && $realtime - core_reset_fall_ns >= TRANSFER_RING_CYCLES * RING_PERIOD_NS;
      release_edges = 0;
    end
  end

  // Count the edges from the release, where the value sampled at an edge was set by the edge before
  always @(posedge core_clk) begin
    if (core_rst_n && release_edges >= 0) begin
      release_edges++;
      if (s_axis_tready) begin
        check_release(release_edges - 1);
        release_edges = -1;
      end
    end
  end

  // Protocol checker, ring domain
  always @(posedge ring_clk) begin
    ring_cycles_checked++;
    if (!ring_rst_n) begin
      if (ring_in_ready) protocol_error("ring_in_ready high during ring reset");
      if (ring_out_valid) protocol_error("ring_out_valid high during ring reset");
    end
    if (outputs_checked && $isunknown({ring_in_ready, ring_out_data, ring_out_start, ring_out_valid}))
      protocol_error($sformatf("unknown ring output: in_ready %b out_valid %b out_start %b out_data %h",
                               ring_in_ready, ring_out_valid, ring_out_start, ring_out_data));
    if (ring_stalled && ring_rst_n) begin
      if (!ring_out_valid)
        protocol_error("ring_out_valid fell before the beat was taken");
      else if (ring_out_data !== held_ring_data || ring_out_start !== held_ring_start)
        protocol_error($sformatf("ring beat changed while stalled: 0x%02h start %0d to 0x%02h start %0d",
                                 held_ring_data, held_ring_start, ring_out_data, ring_out_start));
    end
    ring_stalled <= resets_applied && ring_rst_n && ring_out_valid && !ring_out_ready;
    held_ring_data <= ring_out_data;
    held_ring_start <= ring_out_start;
  end

  // Scenario interpreter helpers

  task automatic sync_core();
    if (!aligned_core) @(negedge core_clk);
    aligned_core = 1'b1;
  endtask

  task automatic wait_ring();
    @(negedge ring_clk);
    aligned_core = 1'b0;
  endtask

  // Queue one frame for the ring and follow the register file
  task automatic issue_frame(input logic write, input logic [2:0] route, input logic [7:0] address,
                             input logic [15:0] data, output int unsigned seq);
    ring_frame_t frame;
    seq = ring_seq++;
    frame.seq = seq;
    frame.write = write;
    frame.done = route[2];
    frame.hop = route[1:0];
    frame.address = address;
    frame.data = data;
    tx_queue.push_back(frame);
    if (write && route == 3'd0) begin
      if (address == REG_WIDTH) reg_width = stored_width(data);
      if (address == REG_HEIGHT) reg_height = stored_height(data);
      if (address == REG_COMMIT && data[0]) begin
        commit_width = reg_width;
        commit_height = reg_height;
      end
    end
  endtask

  task automatic wait_frame(input int unsigned seq, output logic [15:0] value);
    int waited = 0;
    while (!frame_value.exists(seq)) begin
      wait_ring();
      waited++;
      if (waited > FRAME_RETURN_LIMIT)
        finish_fail($sformatf("ring frame %0d did not come back within %0d ring cycles", seq, FRAME_RETURN_LIMIT));
    end
    value = frame_value[seq];
    frame_value.delete(seq);
  endtask

  function automatic string route_name(input logic [2:0] route);
    if (route == 3'd0) return "";
    return $sformatf(" (done %0d, hop %0d)", route[2], route[1:0]);
  endfunction

  task automatic ring_write(input logic [31:0] command);
    int unsigned seq;
    logic [15:0] value;
    ring_writes++;
    activity = $sformatf("ring write to 0x%02h", command[23:16]);
    issue_frame(1'b1, command[26:24], command[23:16], command[15:0], seq);
    $display("ring write 0x%02h <- 0x%04h%s%s", command[23:16], command[15:0], route_name(command[26:24]),
             command[27] ? string'(", no wait") : string'(""));
    if (!command[27]) wait_frame(seq, value);
  endtask

  task automatic ring_read(input logic [31:0] command);
    int unsigned seq;
    logic [15:0] value;
    logic [15:0] filler;
    ring_reads++;
    activity = $sformatf("ring read of 0x%02h", command[23:16]);
    // Send the complement in a targeted read, so that data the node forgot to replace shows
    filler = (command[26:24] == 3'd0) ? ~command[15:0] : command[15:0];
    issue_frame(1'b0, command[26:24], command[23:16], filler, seq);
    wait_frame(seq, value);
    if (value !== command[15:0])
      bench_error($sformatf("ring read of 0x%02h%s: expected 0x%04h, seen 0x%04h", command[23:16],
                            route_name(command[26:24]), command[15:0], value));
    else
      $display("ring read 0x%02h = 0x%04h%s", command[23:16], value, route_name(command[26:24]));
  endtask

  task automatic ring_poll(input logic [31:0] command);
    int unsigned seq;
    logic [15:0] value;
    polls++;
    activity = $sformatf("poll of 0x%02h for 0x%04h", command[23:16], command[15:0]);
    for (int reads = 1; reads <= POLL_LIMIT; reads++) begin
      poll_reads++;
      issue_frame(1'b0, command[26:24], command[23:16], ~command[15:0], seq);
      wait_frame(seq, value);
      if (value === command[15:0]) begin
        $display("poll 0x%02h = 0x%04h after %0d reads", command[23:16], value, reads);
        return;
      end
    end
    finish_fail($sformatf("poll of 0x%02h: 0x%04h not seen in %0d reads, last 0x%04h", command[23:16],
                          command[15:0], POLL_LIMIT, value));
  endtask

  task automatic issue_line_writes(input int line);
    int unsigned seq;
    for (int index = 0; index < line_writes.size(); ) begin
      if (line_writes[index].line <= line) begin
        ring_writes++;
        issue_frame(1'b1, 3'd0, line_writes[index].address, line_writes[index].data, seq);
        $display("ring write 0x%02h <- 0x%04h at line %0d of field %0d", line_writes[index].address,
                 line_writes[index].data, line, fields_driven);
        line_writes.delete(index);
      end else begin
        index++;
      end
    end
  endtask

  // Field driver. The geometry is the one of the last commit that the scenario issued to this
  // analyzer: WIDTH and HEIGHT follow the register writes, with their storage rules, a commit
  // copies them, and a ring reset returns both to the defaults. A core reset keeps them, because
  // the ring commits the last snapshot again.
  task automatic drive_field(input logic [31:0] command, input logic [31:0] pictures, input logic [31:0] tickers);
    int          width;
    int          height;
    int          period;
    int          error_code;
    int          error_line;
    int          normal_through;
    int          lines_sent;
    bit          injected;
    bit          parity;
    bit          ticker;
    int          cut_line;
    int          gap;
    int          gap_cycles;
    int unsigned picture [3];
    int unsigned ticker_picture [3];
    int unsigned row_picture [3];
    longint      first_offer;
    longint      last_taken;
    longint      previous_last;
    longint      longest;
    string       outcome;

    width = 128 * commit_width;
    height = 4 * commit_height;
    period = command[15:0];
    error_code = command[19:16];
    error_line = command[27:20];
    picture = '{pictures[31:22], pictures[21:12], pictures[11:2]};
    parity = pictures[1];
    ticker = pictures[0];
    ticker_picture = '{tickers[31:22], tickers[21:12], tickers[11:2]};
    gap = tickers[1:0];
    cut_line = reset_line;
    reset_line = -1;
    fields_driven++;

    // Decide which lines run as normal lines
    case (error_code)
      ERROR_NONE: normal_through = height - 1;
      ERROR_SHORT, ERROR_LONG, ERROR_ONE_BEAT, ERROR_TWO_BEATS:
        normal_through = (error_line < height) ? error_line - 1 : height - 1;
      ERROR_EARLY: normal_through = (error_line < height) ? error_line : height - 1;
      default: normal_through = -1;
    endcase
    injected = (error_code == ERROR_NO_SOF) || (error_code == ERROR_EARLY && error_line < height - 1) ||
               ((error_code == ERROR_SHORT || error_code == ERROR_LONG || error_code == ERROR_ONE_BEAT ||
                 error_code == ERROR_TWO_BEATS) && error_line < height);
    if (error_code != ERROR_NONE && !injected)
      $display("field %0d: error line %0d is not inside the field, no error injected", fields_driven, error_line);
    if (cut_line >= height) begin
      $display("field %0d: reset line %0d is not inside the field, no reset applied", fields_driven, cut_line);
      cut_line = -1;
    end
    if (cut_line >= 0) begin
      if (error_code != ERROR_NONE) finish_fail($sformatf("field %0d: core reset and error %0d in one field",
                                                          fields_driven, error_code));
      if (cut_line - 1 < normal_through) normal_through = cut_line - 1;
      injected = 1'b1;
    end
    if (injected) fields_injected++;
    else fields_clean++;

    sync_core();
    longest = 0;
    previous_last = 0;
    lines_sent = 0;
    for (int line = 0; line < height; line++) begin
      int  beats;
      bit  long_line;
      bit  row_parity [3];
      activity = $sformatf("field %0d line %0d", fields_driven, line);

      // A core reset at the start of the line ends the field
      if (line == cut_line) begin
        apply_core_reset(reset_length);
        $display("field %0d: core reset at the start of line %0d", fields_driven, line);
        break;
      end
      long_line = (error_code == ERROR_LONG && line == error_line);
      beats = width;
      if (error_code == ERROR_SHORT && line == error_line) beats = width - SHORT_LINE_BEATS;
      if (error_code == ERROR_ONE_BEAT && line == error_line) beats = 1;
      if (error_code == ERROR_TWO_BEATS && line == error_line) beats = 2;
      if (long_line) beats = width + 1;
      row_picture = (ticker && line >= 3 * commit_height) ? ticker_picture : picture;
      row_parity = '{parity, !parity, parity};

      // Offer the line as one burst, each beat held until taken, with gaps if the command asks
      first_offer = core_cycle;
      gap_cycles = 0;
      issue_line_writes(line);
      for (int x = 0; x < beats; x++) begin
        s_axis_tdata = {stream_luma(row_picture[2], x, line, row_parity[2]),
                        stream_luma(row_picture[1], x, line, row_parity[1]),
                        stream_luma(row_picture[0], x, line, row_parity[0])};
        s_axis_tuser = {parity, line == 0 && x == 0 && error_code != ERROR_NO_SOF};
        s_axis_tlast = (x == beats - 1) && !long_line;
        beat_closes_field = !injected && line == height - 1 && x == beats - 1;
        s_axis_tvalid = 1'b1;
        do @(negedge core_clk); while (!stream_taken && !finished);
        if (gap != 0 && x != beats - 1 && (x + line) % 7 == 3) begin
          s_axis_tvalid = 1'b0;
          repeat (gap) @(negedge core_clk);
          gap_cycles += gap;
        end
      end
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      beat_closes_field = 1'b0;
      last_taken = stream_taken_cycle;
      lines_driven++;
      beats_offered += beats;
      lines_sent++;

      // Check the line flush and measure full lines
      if (line <= normal_through) begin
        if (last_taken - first_offer + 1 > longest) longest = last_taken - first_offer + 1;
        if (width == FULL_LINE_PIXELS && last_taken - first_offer + 1 > line_cycles_max)
          line_cycles_max = last_taken - first_offer + 1;
        if (line >= 1) begin
          longint free_from;
          free_from = (first_offer > previous_last + LINE_FLUSH_LIMIT + 1) ? first_offer
                                                                            : previous_last + LINE_FLUSH_LIMIT + 1;
          if (last_taken > free_from + beats - 1 + gap_cycles)
            bench_error($sformatf("field %0d line %0d stalled: last beat taken in cycle %0d, %0d cycles after %0d",
                                  fields_driven, line, last_taken, last_taken - free_from - beats - gap_cycles + 1,
                                  free_from + beats - 1 + gap_cycles));
        end
      end
      previous_last = last_taken;

      // Stop after the error line, or idle to the end of the line period
      if ((error_code == ERROR_EARLY || error_code == ERROR_ONE_BEAT || error_code == ERROR_TWO_BEATS) &&
          line == error_line) break;
      while (core_cycle < first_offer + period) @(negedge core_clk);
      if (long_line) break;
    end

    // Writes for lines that the field did not reach go out at its end
    issue_line_writes(SCENARIO_WORDS);

    case (error_code)
      ERROR_NONE: outcome = "none";
      ERROR_SHORT: outcome = $sformatf("short line %0d", error_line);
      ERROR_LONG: outcome = $sformatf("long line %0d", error_line);
      ERROR_EARLY: outcome = $sformatf("early start after line %0d", error_line);
      ERROR_ONE_BEAT: outcome = $sformatf("line %0d of one beat", error_line);
      ERROR_TWO_BEATS: outcome = $sformatf("line %0d of two beats", error_line);
      default: outcome = "no start of field";
    endcase
    if (cut_line >= 0) outcome = $sformatf("core reset at line %0d", cut_line);
    $display("field %0d: %0dx%0d, pictures %0d/%0d/%0d, parity %0d, ticker %0d, gap %0d, error %s, %0d lines, longest line %0d cycles",
             fields_driven, width, height, picture[0], picture[1], picture[2], parity, ticker, gap, outcome, lines_sent,
             longest);
  endtask

  task automatic apply_core_reset(input int length);
    sync_core();
    activity = "core reset";
    core_resets++;
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("core reset for %0d cycles", length);
  endtask

  // A held ring reset lets fields run on the core's configuration until the release
  task automatic apply_ring_reset(input int mode, input int length);
    activity = "ring reset";
    wait_ring();
    if (mode != RING_RESET_RELEASE) begin
      ring_resets++;
      ring_rst_n = 1'b0;
    end
    if (mode == RING_RESET_HOLD) begin
      $display("ring reset asserted and held");
      return;
    end
    repeat (length) wait_ring();
    ring_rst_n = 1'b1;
    reg_width = WIDTH_RESET;
    reg_height = HEIGHT_RESET;
    commit_width = WIDTH_RESET;
    commit_height = HEIGHT_RESET;
    if (mode == RING_RESET_PULSE)
      $display("ring reset for %0d cycles", length);
    else
      $display("ring reset released");
  endtask

  // Assert both resets together, as a power-on reset does
  task automatic apply_both_resets(input int length);
    activity = "both resets";
    core_resets++;
    ring_resets++;
    wait_ring();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (length) wait_ring();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    reg_width = WIDTH_RESET;
    reg_height = HEIGHT_RESET;
    commit_width = WIDTH_RESET;
    commit_height = HEIGHT_RESET;
    $display("both resets for %0d ring cycles", length);
  endtask

  task automatic drain_maps();
    int waited = 0;
    int maps = expected_words.size() / MAP_ENTRIES;
    sync_core();
    activity = "drain";
    while (expected_words.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > DRAIN_LIMIT)
        finish_fail($sformatf("drain: %0d map beats still expected after %0d cycles", expected_words.size(),
                              DRAIN_LIMIT));
    end
    $display("drain: %0d maps in after %0d cycles", maps, waited);
  endtask

  task automatic end_scenario();
    drain_maps();
    activity = "quiet time at the end";
    repeat (END_QUIET_CYCLES) @(negedge core_clk);
    if (tx_queue.size() != 0 || outstanding.size() != 0 || tx_active || rx_beat != 0)
      bench_error($sformatf("ring not idle at the end: %0d frames queued, %0d outstanding", tx_queue.size(),
                            outstanding.size()));
    if (errors != 0) finish_fail($sformatf("%0d errors", errors));
    if (test_name == "workload") begin
      $display("FIGURE line_cycles %0d", line_cycles_max);
      $display("FIGURE map_latency_cycles %0d", map_latency_max);
    end
    finished = 1'b1;
    print_summary();
    $display("BENCH PASS");
    $finish;
  endtask

  // Check the scenario and add up the longest time that each command may take
  task automatic plan_scenario(output real budget_ns);
    int unsigned at = 0;
    int          width = WIDTH_RESET;
    int          height = HEIGHT_RESET;
    int          committed_width = WIDTH_RESET;
    int          committed_height = HEIGHT_RESET;
    int          slowest_map = 1;
    longint      core_cycles = 0;
    longint      ring_cycles = 0;
    logic [31:0] word;
    line_write_t pending[$];
    line_write_t write;
    bit          reset_pending = 1'b0;

    forever begin
      if (at >= SCENARIO_WORDS) finish_fail("scenario has no end command");
      word = scenario[at];
      case (word[31:28])
        4'h1: begin
          longint line_cycles;
          line_cycles = 128 * committed_width + 2 + LINE_FLUSH_LIMIT + scenario[at + 2][1:0] * (128 * committed_width / 7 + 1);
          if (word[15:0] > line_cycles) line_cycles = word[15:0];
          if (word[19:16] > ERROR_TWO_BEATS)
            finish_fail($sformatf("scenario word %0d: unknown field error code %0d", at, word[19:16]));
          core_cycles += 4 * committed_height * line_cycles + 2 * MAP_LATENCY_LIMIT + MAP_ENTRIES * slowest_map;
          ring_cycles += 100 * pending.size();
          reset_pending = 1'b0;
          while (pending.size() != 0) begin
            write = pending.pop_front();
            if (write.address == REG_WIDTH) width = stored_width(write.data);
            if (write.address == REG_HEIGHT) height = stored_height(write.data);
            if (write.address == REG_COMMIT && write.data[0]) begin
              committed_width = width;
              committed_height = height;
            end
          end
          at += 3;
        end
        4'h2: begin
          core_cycles += word[27:0];
          at += 1;
        end
        4'h3, 4'h4: begin
          ring_cycles += 100;
          if (word[31:28] == 4'h3 && word[26:24] == 3'd0) begin
            if (word[23:16] == REG_WIDTH) width = stored_width(word[15:0]);
            if (word[23:16] == REG_HEIGHT) height = stored_height(word[15:0]);
            if (word[23:16] == REG_COMMIT && word[0]) begin
              committed_width = width;
              committed_height = height;
            end
          end
          at += 1;
        end
        4'h5: begin
          core_cycles += word[15:0] + 2;
          at += 1;
        end
        4'h6, 4'hC: begin
          if (word[31:28] == 4'h6 && word[27:24] > RING_RESET_RELEASE)
            finish_fail($sformatf("scenario word %0d: unknown ring reset mode %0d", at, word[27:24]));
          ring_cycles += word[15:0] + 2;
          if (word[31:28] == 4'hC || word[27:24] != RING_RESET_HOLD) begin
            width = WIDTH_RESET;
            height = HEIGHT_RESET;
            committed_width = WIDTH_RESET;
            committed_height = HEIGHT_RESET;
          end
          at += 1;
        end
        4'h7: at += 1 + MAP_ENTRIES;
        4'h8: begin
          core_cycles += DRAIN_LIMIT;
          at += 1;
        end
        4'h9: begin
          if (word[15:0] > slowest_map) slowest_map = word[15:0];
          at += 1;
        end
        4'hA: begin
          if (word[3:0] > 4'd3) finish_fail($sformatf("scenario word %0d: unknown mark %0d", at, word[3:0]));
          at += 1;
        end
        4'hB: begin
          ring_cycles += 100 * POLL_LIMIT;
          at += 1;
        end
        4'hD: begin
          write.line = word[15:0];
          write.address = scenario[at + 1][23:16];
          write.data = scenario[at + 1][15:0];
          pending.push_back(write);
          at += 2;
        end
        4'hE: begin
          if (word[27:16] < 4)
            finish_fail($sformatf("scenario word %0d: core reset of %0d cycles, below 4", at, word[27:16]));
          core_cycles += word[27:16] + 2;
          reset_pending = 1'b1;
          at += 1;
        end
        4'hF: begin
          if (reset_pending) finish_fail($sformatf("scenario word %0d: core reset at a line with no field after it", at));
          core_cycles += DRAIN_LIMIT + END_QUIET_CYCLES;
          break;
        end
        default: finish_fail($sformatf("scenario word %0d: unknown opcode 0x%08h", at, word));
      endcase
    end
    budget_ns = 1.25 * (core_cycles * core_period_ns + ring_cycles * RING_PERIOD_NS) + 100000.0;
  endtask

  // Scenario interpreter
  initial begin : interpreter
    string       scenario_path;
    int          file;
    logic [31:0] word;
    string       mark_names [4];
    mark_names = '{"load_start", "load_end", "idle_start", "idle_end"};

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 12.35;
    if (!$value$plusargs("scenario=%s", scenario_path)) scenario_path = {"tests/cases/", test_name, ".hex"};

    // Load and check the scenario
    file = $fopen(scenario_path, "r");
    if (file == 0) finish_fail({"cannot open scenario ", scenario_path});
    $fclose(file);
    for (int index = 0; index < SCENARIO_WORDS; index++) scenario[index] = '0;
    $readmemh(scenario_path, scenario);
    plan_scenario(watchdog_ns);
    $display("test %s: scenario %s, core_clk %0.3f ns, ring_clk %0.1f ns, watchdog %0.1f us", test_name,
             scenario_path, core_period_ns, RING_PERIOD_NS, watchdog_ns / 1000.0);

    fork
      begin
        #(watchdog_ns);
        finish_fail($sformatf("watchdog: %0.1f us passed during %s (s_axis_tready %b, map_valid %b, ring_in_ready %b)",
                              watchdog_ns / 1000.0, activity, s_axis_tready, map_valid, ring_in_ready));
      end
    join_none

    // Run both clocks for a few cycles before asserting both resets, so that the reset
    // synchronizers hold 1 and their falling outputs reach every register even from a random
    // start. Outputs before the first reset are not judged.
    repeat (CLOCKS_BEFORE_RESET) @(negedge ring_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    resets_applied = 1'b1;
    fork
      begin
        repeat (CORE_RESET_START) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_START) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    outputs_checked = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    while (!finished) begin
      word = scenario[pc];
      case (word[31:28])
        4'h1: begin
          drive_field(word, scenario[pc + 1], scenario[pc + 2]);
          pc += 3;
        end
        4'h2: begin
          sync_core();
          activity = "idle";
          repeat (word[27:0]) @(negedge core_clk);
          pc += 1;
        end
        4'h3: begin
          ring_write(word);
          pc += 1;
        end
        4'h4: begin
          ring_read(word);
          pc += 1;
        end
        4'h5: begin
          apply_core_reset(word[15:0]);
          pc += 1;
        end
        4'h6: begin
          apply_ring_reset(word[27:24], word[15:0]);
          pc += 1;
        end
        4'h7: begin
          for (int beat = 1; beat <= MAP_ENTRIES; beat++) expected_words.push_back(scenario[pc + beat]);
          pc += 1 + MAP_ENTRIES;
        end
        4'h8: begin
          drain_maps();
          pc += 1;
        end
        4'h9: begin
          map_period = word[15:0];
          ring_stall = word[23:16];
          map_phase = 0;
          $display("map backpressure: %0d cycles per beat, ring stall: %0d cycles in 32", word[15:0], word[23:16]);
          pc += 1;
        end
        4'hA: begin
          marks++;
          $display("FIGURE %s_ns %0.3f", mark_names[word[1:0]], $realtime);
          pc += 1;
        end
        4'hB: begin
          ring_poll(word);
          pc += 1;
        end
        4'hC: begin
          apply_both_resets(word[15:0]);
          pc += 1;
        end
        4'hD: begin
          line_writes.push_back('{line: word[15:0], address: scenario[pc + 1][23:16], data: scenario[pc + 1][15:0]});
          pc += 2;
        end
        4'hE: begin
          reset_line = word[15:0];
          reset_length = word[27:16];
          pc += 1;
        end
        4'hF: end_scenario();
        default: finish_fail($sformatf("scenario word %0d: unknown opcode 0x%08h", pc, word));
      endcase
    end
  end

endmodule
