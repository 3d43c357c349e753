// 512x32 SRAM wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Use port 0 only, with port 1 tied inactive
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
