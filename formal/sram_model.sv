// Statistics SRAM model for proofs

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

  logic [31:0] memory [256];

  // Left undriven on purpose: the proof script turns it into a free value in every step
  logic [31:0] unknown;

  // Read or write at the edge. The macro's output is unknown after any edge without a
  // read, so it is given a free value there.
  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0[lane]) begin
          memory[addr0][8 * lane +: 8] <= din0[8 * lane +: 8];
        end
      end
    end
    dout0 <= (!csb0 && web0) ? memory[addr0] : unknown;
  end

  assign dout1 = unknown;

endmodule
