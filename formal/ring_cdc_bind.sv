// ----------------------------------------------------------------------------
// ring_cdc_bind.sv - attach the handshake properties to ring_cdc
// ----------------------------------------------------------------------------

`ifndef RING_CDC_RESETS

bind ring_cdc ring_cdc_props #(
  .WIDTH (WIDTH)
) u_props (
  .send_clk         (send_clk),
  .send_rst_n       (send_rst_n),
  .send_data        (send_data),
  .send_launch      (send_launch),
  .receive_clk      (receive_clk),
  .receive_rst_n    (receive_rst_n),
  .receive_data     (receive_data),
  .receive_event    (receive_event),
  .request          (request),
  .request_meta     (u_request_sync.meta),
  .request_sync     (request_sync),
  .acknowledge      (acknowledge),
  .acknowledge_meta (u_acknowledge_sync.meta),
  .acknowledge_sync (acknowledge_sync),
  .held             (held),
  .held_request     (held_request),
  .capture          (capture),
  .received_request (received_request),
  .loaded           (loaded),
  .first            (first),
  .synced           (synced)
);

`else

bind ring_cdc ring_cdc_reset_props #(
  .WIDTH        (WIDTH),
  .SEND_IS_CORE (`RING_CDC_SEND_IS_CORE),
  .RATIO        (`RING_CDC_RATIO),
  .RING_RESET   (`RING_CDC_RING_RESET),
  .CORE_RESET   (`RING_CDC_CORE_RESET)
) u_props (
  .send_clk      (send_clk),
  .send_rst_n    (send_rst_n),
  .send_data     (send_data),
  .send_launch   (send_launch),
  .receive_clk   (receive_clk),
  .receive_rst_n (receive_rst_n),
  .receive_data  (receive_data),
  .receive_event (receive_event),
  .held          (held),
  .capture       (capture),
  .synced        (synced)
);

`endif
