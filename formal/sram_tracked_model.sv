// Statistics SRAM model with one tracked word

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  // Left undriven on purpose: the proof script makes both free, and the
  // miter holds the tracked address constant and equal in both copies
  logic [7:0]  tracked_address;
  logic [31:0] unknown;

  logic [31:0] tracked;
  logic        hit;

  assign hit = !csb0 && addr0 == tracked_address;

  // Keep only the tracked word. A read of any other word, or an edge
  // without a read, gives a free value.
  always_ff @(posedge clk0) begin
    if (hit && !web0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0[lane]) begin
          tracked[8 * lane +: 8] <= din0[8 * lane +: 8];
        end
      end
    end
    dout0 <= (hit && web0) ? tracked : unknown;
  end

  assign dout1 = unknown;

endmodule
