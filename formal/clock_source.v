// Witness clock source

module formal_clock_source (
  output clk
);

  // Toggle the core clock at every step, high at the first step as the
  // proof's clock toggle requires of a register that starts at zero
  (* gclk *) wire global_clock;
  reg low;

  always @(posedge global_clock) low <= !low;

  assign clk = !low;

endmodule
