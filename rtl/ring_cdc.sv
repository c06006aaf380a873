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
  output logic             receive_load,
  output logic             receive_first
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held;
  logic             capture;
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

  // No reset: a sender reset must not move the data under a capture
  always_ff @(posedge send_clk) begin
    if (send_launch) begin
      held <= send_data;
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

  always_ff @(posedge receive_clk) begin
    if (!receive_rst_n) begin
      acknowledge   <= 1'b0;
      receive_data  <= RESET;
      receive_load  <= 1'b0;
      receive_first <= 1'b0;
      synced        <= 1'b0;
    end else begin
      receive_load <= capture;
      if (capture) begin
        acknowledge   <= request_sync;
        receive_data  <= held;
        receive_first <= ~synced;
        synced        <= 1'b1;
      end
    end
  end

endmodule
