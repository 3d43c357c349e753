// Galago-IVTC top level

module galago_ivtc
  import galago_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [29:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] map_data,
  output logic        map_valid,
  input  logic        map_ready,
  output logic        map_last,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
