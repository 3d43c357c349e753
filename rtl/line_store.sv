// Line store

module line_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cfg_width,
  input  logic        beat_valid,
  input  logic [10:0] pixel_x,
  input  logic [7:0]  luma_n,
  input  logic [7:0]  luma_f1,
  input  logic [7:0]  luma_f2,
  output logic [7:0]  cur,
  output logic [7:0]  mid_a,
  output logic [7:0]  mid_b,
  output logic [7:0]  old_a,
  output logic [7:0]  old_b
);

  // Schedule one read and one write per buffer in each word of four pixels.
  // The read at sample 0 fetches the next word, and the one at the last word
  // of the line fetches word 0 for the next line. The write at sample 3
  // stores the word just completed, after its old content was read.
  logic [1:0] sample;
  logic [8:0] word;
  logic       last_word;
  logic       read_now;
  logic       write_now;
  logic [8:0] address;

  assign sample = pixel_x[1:0];
  assign word = pixel_x[10:2];
  assign last_word = word == {cfg_width - 4'd1, 5'h1f};
  assign read_now = beat_valid && sample == 2'd0;
  assign write_now = beat_valid && sample == 2'd3;
  assign address = write_now ? word : last_word ? 9'd0 : word + 9'd1;

  // Flag the cycle whose rising edge captures the read data
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;
    end
  end

  // Collect the first three samples of each live word
  logic [23:0] gather_n;
  logic [23:0] gather_f1;
  logic [23:0] gather_f2;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      gather_n <= {luma_n, gather_n[23:8]};
      gather_f1 <= {luma_f1, gather_f1[23:8]};
      gather_f2 <= {luma_f2, gather_f2[23:8]};
    end
  end

  // Line buffers
  logic [31:0] cur_read;
  logic [31:0] mid_a_read;
  logic [31:0] mid_b_read;
  logic [31:0] old_a_read;
  logic [31:0] old_b_read;
  logic [31:0] cur_word;
  logic [31:0] mid_a_word;
  logic [31:0] mid_b_word;
  logic [31:0] old_a_word;
  logic [31:0] old_b_word;
  logic [23:0] cur_hold;
  logic [31:0] mid_a_hold;
  logic [23:0] mid_b_hold;
  logic [31:0] old_a_hold;
  logic [23:0] old_b_hold;

  sram_512x32 u_cur (
    .clk        (clk),
    .enable     (read_now || write_now),
    .write      (write_now),
    .address    (address),
    .write_data ({luma_n, gather_n}),
    .read_data  (cur_read)
  );

  sram_512x32 u_mid_a (
    .clk        (clk),
    .enable     (read_now || write_now),
    .write      (write_now),
    .address    (address),
    .write_data ({luma_f1, gather_f1}),
    .read_data  (mid_a_read)
  );

  sram_512x32 u_mid_b (
    .clk        (clk),
    .enable     (read_now || write_now),
    .write      (write_now),
    .address    (address),
    .write_data (mid_a_hold),
    .read_data  (mid_b_read)
  );

  sram_512x32 u_old_a (
    .clk        (clk),
    .enable     (read_now || write_now),
    .write      (write_now),
    .address    (address),
    .write_data ({luma_f2, gather_f2}),
    .read_data  (old_a_read)
  );

  sram_512x32 u_old_b (
    .clk        (clk),
    .enable     (read_now || write_now),
    .write      (write_now),
    .address    (address),
    .write_data (old_a_hold),
    .read_data  (old_b_read)
  );

  // Capture the read data at the edge after each read
  always_ff @(posedge clk) begin
    if (read_pending) begin
      cur_word <= cur_read;
      mid_a_word <= mid_a_read;
      mid_b_word <= mid_b_read;
      old_a_word <= old_a_read;
      old_b_word <= old_b_read;
    end
  end

  // Hold the current word while the next one is read. Sample 0 comes
  // straight from the capture register, so the single-line buffers keep
  // samples 1 to 3 only, and the two that refill a second buffer keep all four.

  always_ff @(posedge clk) begin
    if (read_now) begin
      cur_hold <= cur_word[31:8];
      mid_a_hold <= mid_a_word;
      mid_b_hold <= mid_b_word[31:8];
      old_a_hold <= old_a_word;
      old_b_hold <= old_b_word[31:8];
    end
  end

  // Select the stored sample of the live pixel
  always_comb begin
    case (sample)
      2'd0: begin
        cur = cur_word[7:0];
        mid_a = mid_a_word[7:0];
        mid_b = mid_b_word[7:0];
        old_a = old_a_word[7:0];
        old_b = old_b_word[7:0];
      end
      2'd1: begin
        cur = cur_hold[7:0];
        mid_a = mid_a_hold[15:8];
        mid_b = mid_b_hold[7:0];
        old_a = old_a_hold[15:8];
        old_b = old_b_hold[7:0];
      end
      2'd2: begin
        cur = cur_hold[15:8];
        mid_a = mid_a_hold[23:16];
        mid_b = mid_b_hold[15:8];
        old_a = old_a_hold[23:16];
        old_b = old_b_hold[15:8];
      end
      default: begin
        cur = cur_hold[23:16];
        mid_a = mid_a_hold[31:24];
        mid_b = mid_b_hold[23:16];
        old_a = old_a_hold[31:24];
        old_b = old_b_hold[23:16];
      end
    endcase
  end

endmodule
