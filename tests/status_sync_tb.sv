// Status transfer latency bench

`timescale 1ns/1ps

module status_sync_tb;

  localparam real CORE_PERIOD_NS = 12.35;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int EVENTS = 20000;
  localparam int RING_HOLDS = 200;

  // Bounds of the interface, in ring_clk cycles
  localparam int BOUND_RING_CYCLES = 15;
  localparam int RELEASE_BOUND_RING_CYCLES = 17;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_in_n = 1'b0;
  logic        ring_rst_n;
  logic [16:0] status_word = '0;
  logic        status_send = 1'b0;
  logic [3:0]  errors = '0;
  logic [20:0] ring_status;
  logic        ring_status_valid;

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_in_n),
    .scan_mode (1'b0),
    .rst_out_n (ring_rst_n)
  );

  status_sync dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .status_word       (status_word),
    .status_send       (status_send),
    .err_parity        (errors[0]),
    .err_line_length   (errors[1]),
    .err_early_sof     (errors[2]),
    .err_no_sof        (errors[3]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_status       (ring_status),
    .ring_status_valid (ring_status_valid)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(7.3);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Events waiting for the ring: the word or error bit sent and the time it is due from
  realtime     due_ns [$];
  logic [16:0] due_word [$];
  logic [3:0]  due_errors [$];
  logic [16:0] ring_word = '0;
  logic [3:0]  ring_errors = '0;
  realtime     worst_ns = 0.0;
  realtime     worst_release_ns = 0.0;
  realtime     released_ns = 0.0;
  bit          ring_held = 1'b0;
  bit          from_release [$];
  int          failures = 0;
  int          delivered = 0;

  // Ring registers, as the ring node keeps them
  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_status_valid) begin
      ring_word = ring_status[16:0];
      ring_errors = ring_errors | ring_status[20:17];
    end
  end

  // Retire every event that the ring registers now show
  always @(negedge ring_clk) begin
    while (due_ns.size() != 0 && ring_word >= due_word[0] && (ring_errors & due_errors[0]) == due_errors[0]) begin
      realtime latency;
      latency = $realtime - due_ns[0];
      if (from_release[0]) begin
        if (latency > worst_release_ns) worst_release_ns = latency;
      end else if (latency > worst_ns) begin
        worst_ns = latency;
      end
      void'(due_ns.pop_front());
      void'(due_word.pop_front());
      void'(due_errors.pop_front());
      void'(from_release.pop_front());
      delivered++;
    end
    if (due_ns.size() != 0 && !ring_held) begin
      realtime limit;
      limit = (from_release[0] ? RELEASE_BOUND_RING_CYCLES : BOUND_RING_CYCLES) * RING_PERIOD_NS;
      if ($realtime - due_ns[0] > limit + RING_PERIOD_NS) begin
        $display("FAIL at %0.1f ns: word %05h errors %b not on the ring after %0.1f ns", $realtime, due_word[0],
                 due_errors[0], $realtime - due_ns[0]);
        failures++;
        void'(due_ns.pop_front());
        void'(due_word.pop_front());
        void'(due_errors.pop_front());
        void'(from_release.pop_front());
        ring_word = 'x;
      end
    end
  end

  // Error bits that an event still on its way carries
  function automatic logic [3:0] pending_errors();
    logic [3:0] bits = '0;
    foreach (due_errors[slot]) bits |= due_errors[slot];
    return bits;
  endfunction

  // Send a new status word, an error bit or both, and note when it is due
  task automatic send_event(input bit with_status, input logic [3:0] error_bits);
    @(negedge core_clk);
    if (with_status) status_word = status_word + 17'd1;
    status_send = with_status;
    errors = error_bits;
    @(negedge core_clk);
    status_send = 1'b0;
    errors = '0;
    ring_errors = ring_held ? ring_errors : ring_errors & ~error_bits;
    due_ns.push_back(ring_held ? -1.0 : $realtime - CORE_PERIOD_NS / 2.0);
    due_word.push_back(status_word);
    due_errors.push_back(error_bits);
    from_release.push_back(ring_held);
  endtask

  initial begin
    int seed;
    seed = 1;
    repeat (6) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_in_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    $display("status latency: %0d events, %0d ring resets held across events", EVENTS, RING_HOLDS);

    for (int index = 0; index < EVENTS; index++) begin
      int gap;
      bit with_status;
      logic [3:0] error_bits;

      // Hold the ring in reset across a few events now and then
      if (index % (EVENTS / RING_HOLDS) == 0 && index != 0) begin
        @(negedge ring_clk);
        ring_rst_in_n = 1'b0;
        ring_held = 1'b1;
        foreach (from_release[slot]) from_release[slot] = 1'b1;
      end
      gap = {$random(seed)} % 40;
      repeat (gap) @(negedge core_clk);

      // Send an error bit only when no earlier event still carries it
      with_status = ({$random(seed)} % 3) != 0;
      error_bits = 4'(1 << ({$random(seed)} % 4));
      if (with_status && {$random(seed)} % 4 != 0) error_bits = '0;
      if ((error_bits & pending_errors()) != 0) begin
        error_bits = '0;
        with_status = 1'b1;
      end
      send_event(with_status, error_bits);
      if (ring_held && index % (EVENTS / RING_HOLDS) == 4) begin
        #({$random(seed)} % 40);
        ring_rst_in_n = 1'b1;
        ring_held = 1'b0;
        released_ns = $realtime;
        ring_word = '0;
        ring_errors = '0;
        foreach (due_ns[slot]) begin
          if (from_release[slot]) due_ns[slot] = released_ns;
        end
      end
    end

    repeat (60) @(negedge ring_clk);
    if (due_ns.size() != 0) begin
      $display("FAIL: %0d events never reached the ring", due_ns.size());
      failures++;
    end
    $display("status latency: %0d events delivered, worst %0.1f ring cycles after the event, %0.1f after a ring reset release",
             delivered, worst_ns / RING_PERIOD_NS, worst_release_ns / RING_PERIOD_NS);
    $display("status latency: bounds %0d and %0d ring cycles", BOUND_RING_CYCLES, RELEASE_BOUND_RING_CYCLES);
    if (worst_ns > BOUND_RING_CYCLES * RING_PERIOD_NS || worst_release_ns > RELEASE_BOUND_RING_CYCLES * RING_PERIOD_NS)
      failures++;
    if (failures == 0)
      $display("STATUS LATENCY PASS");
    else
      $display("STATUS LATENCY FAIL: %0d failures", failures);
    $finish;
  end

endmodule
