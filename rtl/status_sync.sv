// Status crossing from core to ring

module status_sync (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [16:0] status_word,
  input  logic        status_send,
  input  logic        err_parity,
  input  logic        err_line_length,
  input  logic        err_early_sof,
  input  logic        err_no_sof,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [20:0] ring_status,
  output logic        ring_status_valid
);

  logic [3:0]  error_pulses;
  logic [3:0]  errors_kept;
  logic [16:0] status_latest;
  logic        status_waiting;
  logic        request;
  logic        acknowledge_seen;
  logic        transfer_free;
  logic        send;
  logic        load;
  logic [20:0] holding;
  logic        request_seen;
  logic        acknowledge;

  // Core side

  assign error_pulses = {err_no_sof, err_early_sof, err_line_length, err_parity};
  assign transfer_free = ~request & ~acknowledge_seen;

  // Send a new status, one that met a transfer in flight, or errors alone
  assign send = status_send | status_waiting | (|errors_kept) | (|error_pulses);
  assign load = send & transfer_free;

  sync_bit u_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Keep the holding register free of reset so that a core reset never changes it under a capture
  always_ff @(posedge core_clk) begin
    if (load) begin
      holding <= {errors_kept | error_pulses, status_send ? status_word : status_latest};
    end
  end

  // Keep the newest status and the errors until a transfer carries them
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_latest <= 17'd0;
      status_waiting <= 1'b0;
      errors_kept <= 4'd0;
      request <= 1'b0;
    end else begin
      if (status_send) begin
        status_latest <= status_word;
      end
      status_waiting <= (status_send | status_waiting) & ~transfer_free;
      errors_kept <= load ? 4'd0 : errors_kept | error_pulses;
      request <= load | (request & ~acknowledge_seen);
    end
  end

  // Ring side

  sync_bit u_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Follow the request one cycle late, which makes the valid a single-cycle pulse
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign ring_status = holding;
  assign ring_status_valid = request_seen & ~acknowledge;

endmodule
