// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 64;
  parameter int SEED = 1;

  // Shift at 25 MHz on both clocks, ring_clk 10 ns behind core_clk
  localparam real PERIOD_NS = 40.0;
  localparam real START_NS = 100.0;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              ring_rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;

  // Random start of every cell's state, called from the cell models
  integer seed = SEED;

  function automatic logic random_bit(input logic unused);
    integer value;
    value = $random(seed);
    return value[16];
  endfunction

  // Design under test, with its ports tied as the generator found them
  `include "scan_shift_dut.svh"

  // One sample of every scan_out per cycle, taken before the rising edges
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SCAN ERROR no +pattern file");
      $finish;
    end
    $readmemh(pattern_file, pattern);
    $display("SCAN shifting %0d cycles on %0d chains, scan_en 1, scan_mode 1, seed %0d", CYCLES, CHAINS, SEED);
    #(START_NS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      core_clk = 1'b0;
      scan_in = pattern[cycle];
      #(PERIOD_NS / 4);
      ring_clk = 1'b0;
      #(PERIOD_NS / 8);
      $display("S %0d %b", cycle, scan_out);
      #(PERIOD_NS / 8);
      core_clk = 1'b1;
      #(PERIOD_NS / 4);
      ring_clk = 1'b1;
      #(PERIOD_NS / 4);
      if (cycle % 250 == 249) begin
        $display("SCAN %0d cycles shifted", cycle + 1);
        $fflush();
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
