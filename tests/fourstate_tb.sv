// Four-state reset check of galago_ivtc

`timescale 1ns / 1ps

module fourstate_tb;

  // Clocks of the functional mode
  localparam real CORE_HALF_NS = 6.175;
  localparam real RING_HALF_NS = 20.0;

  // Ring registers and the short field that they set up
  localparam logic [7:0] REG_COMMIT = 8'h01;
  localparam logic [7:0] REG_WIDTH = 8'h02;
  localparam logic [7:0] REG_HEIGHT = 8'h03;
  localparam int FIELD_WIDTH = 128;
  localparam int FIELD_LINES = 8;
  localparam int MAP_BEATS = 33;

  // Run settings, changed by plusargs
  int reset_cycles = 4;
  int settle_cycles = 20;
  int idle_cycles = 300;
  int report_limit = 10;

  // Design ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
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
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_start = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_start;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b0;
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

  // Control outputs: 0 to 9 on core_clk, 10 to 13 on ring_clk
  localparam int OUTPUTS = 14;
  localparam int CORE_OUTPUTS = 10;

  logic [OUTPUTS-1:0] controls;

  assign controls = {scan_out[7], ring_out_start, ring_out_valid, ring_in_ready,
                     scan_out[6:0], map_last, map_valid, s_axis_tready};

  function automatic string output_name(input int index);
    case (index)
      0: return "s_axis_tready";
      1: return "map_valid";
      2: return "map_last";
      10: return "ring_in_ready";
      11: return "ring_out_valid";
      12: return "ring_out_start";
      13: return "scan_out[7]";
      default: return $sformatf("scan_out[%0d]", index - 3);
    endcase
  endfunction

  // Checker state
  bit      core_armed = 1'b0;
  bit      ring_armed = 1'b0;
  longint  core_edges = 0;
  longint  ring_edges = 0;
  int      unknowns [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  int      failures = 0;

  // Count and print each unknown control output of one domain
  task automatic check_outputs(input int first, input int last, input string edge_name);
    for (int index = first; index <= last; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknowns[index] == 0) first_unknown[index] = $realtime;
        unknowns[index]++;
        last_unknown[index] = $realtime;
        if (unknowns[index] <= report_limit)
          $display("UNKNOWN %s = %b at %0.3f ns, %s", output_name(index), controls[index], $realtime, edge_name);
        else if (unknowns[index] == report_limit + 1)
          $display("UNKNOWN %s: later unknowns counted, not printed", output_name(index));
      end
    end
  endtask

  // Judge the outputs as they stand when an edge arrives
  task automatic check_core(input string edge_name);
    if (!core_armed) return;
    core_edges++;
    check_outputs(0, CORE_OUTPUTS - 1, edge_name);
  endtask

  task automatic check_ring(input string edge_name);
    if (!ring_armed) return;
    ring_edges++;
    check_outputs(CORE_OUTPUTS, OUTPUTS - 1, edge_name);
  endtask

  // Clocks, each edge checked just before it is applied
  initial begin
    forever begin
      #(CORE_HALF_NS);
      check_core(core_clk ? "core_clk fall" : "core_clk rise");
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(RING_HALF_NS);
      check_ring(ring_clk ? "ring_clk fall" : "ring_clk rise");
      ring_clk = ~ring_clk;
    end
  end

  // Progress reaches the log while the run goes on
  initial forever #1000 $fflush();

  // Stop with a verdict
  task automatic finish_run(input string why);
    if (why != "") begin
      $display("FOURSTATE ERROR %s", why);
      failures++;
    end
    $display("FOURSTATE checked %0d core_clk edges and %0d ring_clk edges", core_edges, ring_edges);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] != 0) begin
        $display("FOURSTATE %s unknown at %0d edges, first at %0.3f ns, last at %0.3f ns",
                 output_name(index), unknowns[index], first_unknown[index], last_unknown[index]);
        failures++;
      end
    end
    if ($isunknown(map_data)) $display("FOURSTATE note: map_data (data, not judged) is %h at the end", map_data);
    if ($isunknown(ring_out_data)) $display("FOURSTATE note: ring_out_data (data, not judged) is %h at the end", ring_out_data);
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  endtask

  // Wait for a ring input beat to be taken. Ready is registered, so its value
  // at the falling edge is the one that the next rising edge sees.
  task automatic ring_beat(input logic start, input logic [7:0] data);
    int waited;
    logic taken;
    waited = 0;
    taken = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_start = start;
    ring_in_data = data;
    while (!taken) begin
      taken = ring_in_ready === 1'b1;
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (++waited > 1000) finish_run("ring_in_ready stayed low for 1000 ring_clk cycles");
    end
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
  endtask

  // One write frame to this analyzer (done 0, hop count 0)
  int frames_sent = 0;

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    $display("FOURSTATE %0.1f ns: ring write 0x%02h = 0x%04h", $realtime, address, data);
    ring_beat(1'b1, {1'b1, 1'b0, 4'(frames_sent), 2'd0});
    ring_beat(1'b0, address);
    ring_beat(1'b0, data[15:8]);
    ring_beat(1'b0, data[7:0]);
    frames_sent++;
  endtask

  // Frames coming back on ring_out
  int frames_back = 0;

  always @(negedge ring_clk) begin
    if (ring_out_ready === 1'b1 && ring_out_valid === 1'b1 && ring_out_start === 1'b1) begin
      frames_back++;
      $display("FOURSTATE %0.1f ns: frame %0d back on ring_out, beat 0 = 0x%02h", $realtime, frames_back, ring_out_data);
    end
  end

  // Map monitor
  int map_beats = 0;
  bit map_complete = 1'b0;

  always @(negedge core_clk) begin
    if (map_ready === 1'b1 && map_valid === 1'b1 && !map_complete) begin
      map_beats++;
      if (map_last === 1'b1) begin
        map_complete = 1'b1;
        $display("FOURSTATE %0.1f ns: map_last on map beat %0d", $realtime, map_beats);
        if (map_beats != MAP_BEATS)
          $display("FOURSTATE note: the map had %0d beats, %0d expected", map_beats, MAP_BEATS);
      end
    end
  end

  // One stream beat, held until taken
  task automatic stream_beat(input int x, input int y);
    int waited;
    logic taken;
    waited = 0;
    taken = 1'b0;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = {1'b0, x == 0 && y == 0};
    s_axis_tlast = x == FIELD_WIDTH - 1;
    s_axis_tdata = {10'(4 * (x + 2 * y + 16)), 10'(4 * (x + y + 8)), 10'(4 * (x + 3 * y))};
    while (!taken) begin
      taken = s_axis_tready === 1'b1;
      @(posedge core_clk);
      @(negedge core_clk);
      if (++waited > 20000) finish_run($sformatf("s_axis_tready stayed low for 20000 core_clk cycles at line %0d pixel %0d", y, x));
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
  endtask

  // Scenario
  initial begin
    int waited;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("report_limit=%d", report_limit));
    $display("FOURSTATE resets low from 0 ns for %0d cycles of each clock, check from %0d cycles after each release",
             reset_cycles, settle_cycles);

    fork
      begin
        repeat (reset_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("FOURSTATE %0.1f ns: core_rst_n released", $realtime);
        repeat (settle_cycles) @(posedge core_clk);
        core_armed = 1'b1;
        $display("FOURSTATE %0.1f ns: core outputs checked from here", $realtime);
      end
      begin
        repeat (reset_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("FOURSTATE %0.1f ns: ring_rst_n released", $realtime);
        repeat (settle_cycles) @(posedge ring_clk);
        ring_armed = 1'b1;
        $display("FOURSTATE %0.1f ns: ring outputs checked from here", $realtime);
      end
    join

    // Idle with every input still at its reset value
    repeat (idle_cycles) @(posedge core_clk);
    $display("FOURSTATE %0.1f ns: %0d idle core_clk cycles done, s_axis_tready %b", $realtime, idle_cycles, s_axis_tready);

    // Short field geometry through the ring, W = 128 and H = 8
    @(negedge ring_clk);
    ring_out_ready = 1'b1;
    ring_write(REG_WIDTH, 16'd1);
    ring_write(REG_HEIGHT, 16'd2);
    ring_write(REG_COMMIT, 16'd1);
    waited = 0;
    while (frames_back < 3) begin
      @(negedge ring_clk);
      if (++waited > 200) finish_run("the ring frames did not come back within 200 ring_clk cycles");
    end
    // Let the commit reach the core
    repeat (200) @(posedge core_clk);

    // One field of W beats per line
    @(negedge core_clk);
    $display("FOURSTATE %0.1f ns: offering a field of %0d lines of %0d beats", $realtime, FIELD_LINES, FIELD_WIDTH);
    for (int y = 0; y < FIELD_LINES; y++) begin
      for (int x = 0; x < FIELD_WIDTH; x++) stream_beat(x, y);
      $display("FOURSTATE %0.1f ns: line %0d taken", $realtime, y);
    end

    // The map, with map_ready held high
    waited = 0;
    while (!map_complete) begin
      @(posedge core_clk);
      if (++waited > 8000) finish_run($sformatf("no map_last within 8000 core_clk cycles of the field (%0d map beats)", map_beats));
    end
    repeat (200) @(posedge core_clk);
    finish_run("");
  end

endmodule
