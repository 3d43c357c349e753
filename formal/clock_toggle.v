// Proof clock toggle

module formal_clock_toggle (
  input clk
);

  // Let the core clock change at every step of the solver. All logic is
  // synchronous to it, so held clocks add no behaviour, only longer paths.
  (* gclk *) wire global_clock;
  reg previous;

  always @(posedge global_clock) previous <= clk;

  always @* assume (clk != previous);

endmodule
