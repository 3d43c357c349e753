// Field witness stimulus

module line_zero_field_drive
  import galago_pkg::*;
();

  localparam int WIDTH_CODE = 1;
  localparam int HEIGHT_CODE = 2;
  localparam int PIXELS = WIDTH_CODE * 128;
  localparam int LINES = HEIGHT_CODE * 4;

  logic core_clk;

  formal_clock_source u_clock (
    .clk (core_clk)
  );

  // Miter inputs
  logic                drive_rst_n;
  logic [29:0]         drive_tdata;
  logic [1:0]          drive_tuser;
  logic                drive_tlast;
  logic                drive_tvalid;
  logic [CFG_BITS-1:0] drive_cfg_next;
  logic                drive_cfg_hold;
  logic                drive_map_done;
  logic                drive_stats_busy;
  logic [7:0]          drive_stored_cur;
  logic [7:0]          drive_stored_old_a;
  logic [7:0]          drive_stored_old_b;
  logic [4:0]          drive_tracked_region;

  line_zero_search u_miter (
    .core_clk       (core_clk),
    .rst_n          (drive_rst_n),
    .s_axis_tdata   (drive_tdata),
    .s_axis_tuser   (drive_tuser),
    .s_axis_tlast   (drive_tlast),
    .s_axis_tvalid  (drive_tvalid),
    .cfg_next       (drive_cfg_next),
    .cfg_hold       (drive_cfg_hold),
    .map_done       (drive_map_done),
    .stats_busy     (drive_stats_busy),
    .stored_cur     (drive_stored_cur),
    .stored_old_a   (drive_stored_old_a),
    .stored_old_b   (drive_stored_old_b),
    .tracked_region (drive_tracked_region)
  );

  // Count core clock cycles
  logic [15:0] cycle;

  always_ff @(posedge core_clk) begin
    cycle <= cycle + 16'd1;
  end

  // Hold the core reset for four cycles, then load the smallest geometry
  // while the stream unit is between fields
  always_ff @(posedge core_clk) begin
    if (cycle == 16'd3) begin
      drive_rst_n <= 1'b1;
    end
    drive_cfg_hold <= cycle >= 16'd8 && cycle < 16'd10;
  end

  assign drive_cfg_next = {CFG_RESET[CFG_BITS-1:CFG_COMB_T0_LSB], 8'(HEIGHT_CODE), 4'(WIDTH_CODE)};
  assign drive_map_done = 1'b0;
  assign drive_stats_busy = 1'b0;
  assign drive_tracked_region = 5'd0;

  // Scramble the beat data and the line store outputs
  logic [31:0] noise;

  always_ff @(posedge core_clk) begin
    if (noise == 32'd0) begin
      noise <= 32'h2545f491;
    end else begin
      noise <= noise ^ (noise << 13) ^ (noise >> 17) ^ (noise << 5);
    end
  end

  assign drive_stored_cur = noise[7:0];
  assign drive_stored_old_a = noise[15:8];
  assign drive_stored_old_b = noise[23:16];

  // Send one field of beats, each held until the stream unit takes it
  logic [10:0] pixel;
  logic [9:0]  line;
  logic        sent;
  logic        take;

  assign take = drive_tvalid && u_miter.u_front.s_axis_tready;

  always_ff @(posedge core_clk) begin
    if (!sent && !drive_tvalid && cycle == 16'd16) begin
      drive_tvalid <= 1'b1;
      drive_tdata <= noise[29:0];
    end else if (take) begin
      drive_tdata <= noise[29:0];
      if (pixel == 11'(PIXELS - 1)) begin
        pixel <= 11'd0;
        line <= line + 10'd1;
        if (line == 10'(LINES - 1)) begin
          drive_tvalid <= 1'b0;
          sent <= 1'b1;
        end
      end else begin
        pixel <= pixel + 11'd1;
      end
    end
  end

  assign drive_tuser = {1'b0, pixel == 11'd0 && line == 10'd0};
  assign drive_tlast = pixel == 11'(PIXELS - 1);

endmodule
