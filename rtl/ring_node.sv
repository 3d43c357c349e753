// Register ring node

module ring_node
  import galago_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          ring_in_data,
  input  logic                ring_in_start,
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  output logic [7:0]          ring_out_data,
  output logic                ring_out_start,
  output logic                ring_out_valid,
  input  logic                ring_out_ready,
  output logic [CFG_BITS-1:0] regfile,
  output logic                commit,
  input  logic                commit_busy,
  input  logic                commit_waiting,
  input  logic                core_ready,
  input  logic [20:0]         ring_status,
  input  logic                ring_status_valid
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMIT = 8'h01;
  localparam logic [7:0] ADDR_WIDTH = 8'h02;
  localparam logic [7:0] ADDR_HEIGHT = 8'h03;
  localparam logic [7:0] ADDR_COMB_T0 = 8'h04;
  localparam logic [7:0] ADDR_COMB_T1 = 8'h05;
  localparam logic [7:0] ADDR_COMB_T2 = 8'h06;
  localparam logic [7:0] ADDR_CLEAN_T = 8'h07;
  localparam logic [7:0] ADDR_MOTION_T = 8'h08;
  localparam logic [7:0] ADDR_LOCK = 8'h09;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_ERRORS = 8'h11;
  localparam logic [7:0] ADDR_CADENCE = 8'h12;
  localparam logic [15:0] ID_VALUE = 16'h4956;

  logic [8:0]  head;
  logic        head_valid;
  logic [8:0]  skid;
  logic        skid_valid;
  logic        push;
  logic        pop;
  logic        skid_valid_next;

  logic        head_start;
  logic [7:0]  head_data;
  logic        frame_open;
  logic [1:0]  beat;
  logic        target;
  logic        write;
  logic [7:0]  address;
  logic [7:0]  held_byte;
  logic        in_frame;
  logic        forward;
  logic        output_free;
  logic        take_address;
  logic        take_high;
  logic        take_low;
  logic        read_target;
  logic        write_target;
  logic [7:0]  out_data;
  logic [15:0] read_value;
  logic [11:0] write_value;

  logic [7:0]  field_count;
  logic [8:0]  cadence;
  logic [3:0]  errors;
  logic [3:0]  errors_clear;
  logic [3:0]  width_value;
  logic [7:0]  height_value;

  // Input skid buffer

  assign push = ring_in_valid & ring_in_ready;
  assign head_start = head[8];
  assign head_data = head[7:0];

  // A start beat always opens a frame, and a beat outside a frame is dropped without waiting for the output
  assign in_frame = head_start | frame_open;
  assign output_free = ~ring_out_valid | ring_out_ready;
  assign pop = head_valid & (output_free | ~in_frame);
  assign forward = pop & in_frame;

  assign skid_valid_next = skid_valid ? ~pop : (push & head_valid & ~pop);

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      head <= skid_valid ? skid : {ring_in_start, ring_in_data};
    end
    if (!skid_valid) begin
      skid <= {ring_in_start, ring_in_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      head_valid <= skid_valid | push | (head_valid & ~pop);
      skid_valid <= skid_valid_next;
      ring_in_ready <= ~skid_valid_next;
    end
  end

  // Frame decode

  assign take_address = forward & ~head_start & (beat == 2'd1);
  assign take_high = forward & ~head_start & (beat == 2'd2);
  assign take_low = forward & ~head_start & (beat == 2'd3);
  assign read_target = target & ~write;
  assign write_target = target & write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      beat <= 2'd0;
      target <= 1'b0;
      write <= 1'b0;
    end else if (forward) begin
      frame_open <= ~take_low;
      beat <= head_start ? 2'd1 : beat + 2'd1;
      if (head_start) begin
        target <= ~head_data[6] & (head_data[1:0] == 2'd0);
        write <= head_data[7];
      end
    end
  end

  // Keep the write data high byte, or the low byte of the value read
  always_ff @(posedge clk) begin
    if (take_address) begin
      address <= head_data;
    end
    if (take_high) begin
      held_byte <= read_target ? read_value[7:0] : head_data;
    end
  end

  // Mark the target and count down the hops on beat 0, and substitute read data in beats 2 and 3
  always_comb begin
    out_data = head_data;
    if (head_start) begin
      if (!head_data[6]) begin
        if (head_data[1:0] == 2'd0) begin
          out_data[6] = 1'b1;
        end else begin
          out_data[1:0] = head_data[1:0] - 2'd1;
        end
      end
    end else if (read_target && beat == 2'd2) begin
      out_data = read_value[15:8];
    end else if (read_target && beat == 2'd3) begin
      out_data = held_byte;
    end
  end

  // Output register

  always_ff @(posedge clk) begin
    if (forward) begin
      ring_out_data <= out_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
    end else begin
      ring_out_valid <= forward | (ring_out_valid & ~ring_out_ready);
      if (forward) begin
        ring_out_start <= head_start;
      end
    end
  end

  // Register read

  always_comb begin
    case (address)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_COMMIT:   read_value = {14'd0, commit_waiting, commit_busy};
      ADDR_WIDTH:    read_value = {12'd0, regfile[CFG_WIDTH_LSB +: 4]};
      ADDR_HEIGHT:   read_value = {8'd0, regfile[CFG_HEIGHT_LSB +: 8]};
      ADDR_COMB_T0:  read_value = {8'd0, regfile[CFG_COMB_T0_LSB +: 8]};
      ADDR_COMB_T1:  read_value = {8'd0, regfile[CFG_COMB_T1_LSB +: 8]};
      ADDR_COMB_T2:  read_value = {8'd0, regfile[CFG_COMB_T2_LSB +: 8]};
      ADDR_CLEAN_T:  read_value = {8'd0, regfile[CFG_CLEAN_T_LSB +: 8]};
      ADDR_MOTION_T: read_value = {8'd0, regfile[CFG_MOTION_T_LSB +: 8]};
      ADDR_LOCK:     read_value = {4'd0, regfile[CFG_LOCK_START_LSB +: 12]};
      ADDR_STATUS:   read_value = {field_count, 7'd0, core_ready};
      ADDR_ERRORS:   read_value = {12'd0, errors};
      ADDR_CADENCE:  read_value = {7'd0, cadence};
      default:       read_value = 16'd0;
    endcase
  end

  // Register write, with WIDTH and HEIGHT clamped

  assign write_value = {held_byte[3:0], head_data};
  assign width_value = (write_value[3:0] == 4'd0) ? 4'd1 : write_value[3:0];

  always_comb begin
    height_value = write_value[7:0];
    if (write_value[7:0] < 8'd2) begin
      height_value = 8'd2;
    end else if (write_value[7:0] > 8'd135) begin
      height_value = 8'd135;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regfile <= CFG_RESET;
    end else if (take_low && write_target) begin
      case (address)
        ADDR_WIDTH:    regfile[CFG_WIDTH_LSB +: 4] <= width_value;
        ADDR_HEIGHT:   regfile[CFG_HEIGHT_LSB +: 8] <= height_value;
        ADDR_COMB_T0:  regfile[CFG_COMB_T0_LSB +: 8] <= write_value[7:0];
        ADDR_COMB_T1:  regfile[CFG_COMB_T1_LSB +: 8] <= write_value[7:0];
        ADDR_COMB_T2:  regfile[CFG_COMB_T2_LSB +: 8] <= write_value[7:0];
        ADDR_CLEAN_T:  regfile[CFG_CLEAN_T_LSB +: 8] <= write_value[7:0];
        ADDR_MOTION_T: regfile[CFG_MOTION_T_LSB +: 8] <= write_value[7:0];
        ADDR_LOCK:     regfile[CFG_LOCK_START_LSB +: 12] <= write_value[11:0];
        default:       ;
      endcase
    end
  end

  assign commit = take_low & write_target & (address == ADDR_COMMIT) & head_data[0];

  // Status from the core, with a status bit winning over a clear in the same cycle

  assign errors_clear = (take_low && write_target && address == ADDR_ERRORS) ? head_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count <= 8'd0;
      cadence <= 9'd0;
      errors <= 4'd0;
    end else begin
      if (ring_status_valid) begin
        field_count <= ring_status[7:0];
        cadence <= ring_status[16:8];
      end
      errors <= (errors & ~errors_clear) | (ring_status_valid ? ring_status[20:17] : 4'd0);
    end
  end

endmodule
