// Power window bench

`timescale 1ns/1ps

module idle_power_tb;

  import "DPI-C" function void power_window(input int window, input int active);

  localparam int LOAD = 0;
  localparam int IDLE = 1;

  real load_start_ns;
  real load_end_ns;
  real idle_start_ns;
  real idle_end_ns;

  galago_tb bench ();

  initial begin
    // Read the windows
    if (!$value$plusargs("load_start_ns=%f", load_start_ns) || !$value$plusargs("load_end_ns=%f", load_end_ns)
        || !$value$plusargs("idle_start_ns=%f", idle_start_ns) || !$value$plusargs("idle_end_ns=%f", idle_end_ns))
      $fatal(1, "power windows: +load_start_ns, +load_end_ns, +idle_start_ns and +idle_end_ns are all needed");
    if (load_start_ns <= 0.0 || load_end_ns <= load_start_ns || idle_start_ns <= 0.0 || idle_end_ns <= idle_start_ns)
      $fatal(1, "power windows: each window must start after time 0 and end after it starts");
    $display("power windows: load %0.3f to %0.3f ns, idle %0.3f to %0.3f ns", load_start_ns, load_end_ns,
             idle_start_ns, idle_end_ns);

    // Open and close each window at its own times
    fork
      begin
        #(load_start_ns) power_window(LOAD, 1);
        #(load_end_ns - $realtime) power_window(LOAD, 0);
      end
      begin
        #(idle_start_ns) power_window(IDLE, 1);
        #(idle_end_ns - $realtime) power_window(IDLE, 0);
      end
    join_none
  end

endmodule
