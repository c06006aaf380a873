// ----------------------------------------------------------------------------
// ring_cdc.sv - toggle handshake with held data
// ----------------------------------------------------------------------------
module ring_cdc #(
  parameter int               WIDTH = 7,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  // Sending side
  input  logic             send_clk,
  input  logic             send_rst_n,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_launch,

  // Receiving side
  input  logic             receive_clk,
  input  logic             receive_rst_n,
  output logic [WIDTH-1:0] receive_data,
  output logic             receive_event
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held;
  logic             held_request;
  logic             capture;
  logic             received_request;
  logic             loaded;
  logic             first;
  logic             synced;

  // ==========================================================================
  // Sending side
  // ==========================================================================

  sync_2ff u_acknowledge_sync (
    .clk (send_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // The handshake runs continuously, so every reset of either side is
  // followed by a full transfer of the sender's current value.
  assign send_launch = send_rst_n & (acknowledge_sync == request);

  always_ff @(posedge send_clk) begin
    if (!send_rst_n) begin
      request <= 1'b0;
    end else if (send_launch) begin
      request <= ~request;
    end
  end

  // No reset, so a sender reset never moves the data under a capture.
  // held_request keeps the request level of the launch: a reset that drops
  // the request repeats the old data with a level that does not match.
  always_ff @(posedge send_clk) begin
    if (send_launch) begin
      held         <= send_data;
      held_request <= ~request;
    end
  end

  // ==========================================================================
  // Receiving side
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk (receive_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = request_sync ^ acknowledge;

  // A transfer whose launch level differs from the request level that
  // triggered it is the echo of a sender reset. The first transfer after a
  // receiver reset may repeat one taken before it. Neither is an event.
  always_ff @(posedge receive_clk) begin
    if (!receive_rst_n) begin
      acknowledge      <= 1'b0;
      receive_data     <= RESET;
      received_request <= 1'b0;
      loaded           <= 1'b0;
      first            <= 1'b1;
      synced           <= 1'b0;
    end else begin
      loaded <= capture;
      if (capture) begin
        acknowledge      <= request_sync;
        receive_data     <= held;
        received_request <= held_request;
        first            <= ~synced;
        synced           <= 1'b1;
      end
    end
  end

  assign receive_event = loaded & ~first & (received_request == acknowledge);

endmodule
