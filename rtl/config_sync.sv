// Configuration crossing from ring to core

module config_sync
  import galago_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic [CFG_BITS-1:0] regfile,
  input  logic                commit,
  output logic                commit_busy,
  output logic                commit_waiting,
  output logic                core_ready,
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                between_fields,
  output logic [CFG_BITS-1:0] cfg,
  output logic                cfg_hold
);

  logic [CFG_BITS-1:0] snapshot;
  logic [CFG_BITS-1:0] holding;
  logic                pending;
  logic                request;
  logic                acknowledge_seen;
  logic                configured_seen;
  logic                transfer_free;
  logic                send;
  logic                request_seen;
  logic                acknowledge;
  logic                configured;
  logic                capture;

  // Ring side

  sync_bit u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_bit u_configured_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (configured),
    .data_out (configured_seen)
  );

  // Send the newest snapshot once the core has dropped its acknowledge, and resend it on its own while the core reports no configuration
  assign transfer_free = ~request & ~acknowledge_seen;
  assign send = transfer_free & (pending | ~configured_seen);

  // Leave reset with a commit waiting, so that the defaults reach the core
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot <= CFG_RESET;
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      if (commit) begin
        snapshot <= regfile;
      end
      pending <= commit | (pending & ~send);
      request <= send | (request & ~acknowledge_seen);
    end
  end

  // Keep the holding register free of reset so that a ring reset never changes it under a capture
  always_ff @(posedge ring_clk) begin
    if (send) begin
      holding <= snapshot;
    end
  end

  assign commit_busy = request | acknowledge_seen;
  assign commit_waiting = pending;
  assign core_ready = configured_seen;

  // Core side

  sync_bit u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Capture once per request, and only between fields
  assign capture = request_seen & ~acknowledge & between_fields;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg <= CFG_RESET;
      acknowledge <= 1'b0;
      configured <= 1'b0;
    end else begin
      if (capture) begin
        cfg <= holding;
      end
      acknowledge <= capture | (acknowledge & request_seen);
      configured <= configured | capture;
    end
  end

  // Hold off the stream while a request waits, and until the first capture after reset
  assign cfg_hold = ~configured | (request_seen & ~acknowledge);

endmodule
