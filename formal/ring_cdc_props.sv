// ----------------------------------------------------------------------------
// ring_cdc_props.sv - ring handshake properties and clock model
// ----------------------------------------------------------------------------
module ring_cdc_props #(
  parameter int WIDTH = 7
) (
  input logic             send_clk,
  input logic             send_rst_n,
  input logic [WIDTH-1:0] send_data,
  input logic             send_launch,
  input logic             receive_clk,
  input logic             receive_rst_n,
  input logic [WIDTH-1:0] receive_data,
  input logic             receive_event,

  input logic             request,
  input logic             request_meta,
  input logic             request_sync,
  input logic             acknowledge,
  input logic             acknowledge_meta,
  input logic             acknowledge_sync,
  input logic [WIDTH-1:0] held,
  input logic             held_request,
  input logic             capture,
  input logic             received_request,
  input logic             loaded,
  input logic             first,
  input logic             synced
);

  // ==========================================================================
  // Power-up reset
  // ==========================================================================

  // Both resets are held from power-up until each side's reset has passed
  // the other side's two synchronizer stages. Each is then released on its
  // own clock and stays released. The clocks are otherwise free.
  logic [1:0] receive_edges_after_send_reset = '0;
  logic [1:0] send_edges_after_receive_reset = '0;
  logic       send_reset_seen                = 1'b0;
  logic       receive_reset_seen             = 1'b0;
  logic       send_released                  = 1'b0;
  logic       receive_released               = 1'b0;
  logic       ready;

  always_ff @(posedge send_clk) begin
    if (!send_rst_n) begin
      send_reset_seen <= 1'b1;
    end
    if (receive_reset_seen && send_edges_after_receive_reset != 2'd3) begin
      send_edges_after_receive_reset <= send_edges_after_receive_reset + 2'd1;
    end
    if (send_rst_n) begin
      send_released <= 1'b1;
    end
  end

  always_ff @(posedge receive_clk) begin
    if (!receive_rst_n) begin
      receive_reset_seen <= 1'b1;
    end
    if (send_reset_seen && receive_edges_after_send_reset != 2'd3) begin
      receive_edges_after_send_reset <= receive_edges_after_send_reset + 2'd1;
    end
    if (receive_rst_n) begin
      receive_released <= 1'b1;
    end
  end

  assign ready = receive_edges_after_send_reset >= 2'd2 &&
                 send_edges_after_receive_reset >= 2'd2;

  always_comb begin
    if (!ready) begin
      assume (!send_rst_n);
      assume (!receive_rst_n);
    end
    if (send_released) begin
      assume (send_rst_n);
    end
    if (receive_released) begin
      assume (receive_rst_n);
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // The first launch after reset is the initialization transfer, which is
  // delivered as data but never flagged. Every later launch is pushed here
  // and must come out as exactly one event, in order.
  logic             init_sent = 1'b0;
  logic [WIDTH-1:0] init_data;
  logic [WIDTH-1:0] slot [4];
  logic [1:0]       write_pointer = '0;
  logic [1:0]       read_pointer  = '0;
  logic [1:0]       pending;
  logic             flagged_any   = 1'b0;

  always_ff @(posedge send_clk) begin
    if (send_launch) begin
      init_sent <= 1'b1;
      if (!init_sent) begin
        init_data <= send_data;
      end else begin
        slot[write_pointer] <= send_data;
        write_pointer       <= write_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge receive_clk) begin
    if (receive_rst_n && receive_event) begin
      read_pointer <= read_pointer + 2'd1;
      flagged_any  <= 1'b1;
    end
  end

  assign pending = write_pointer - read_pointer;

  // Receive edges that the oldest pending launch has waited. When the head
  // leaves with a second launch behind it, this edge counts for the second.
  logic [2:0] age = '0;

  always_ff @(posedge receive_clk) begin
    if (pending == 2'd0) begin
      age <= '0;
    end else if (receive_rst_n && receive_event) begin
      age <= pending == 2'd2 ? 3'd1 : 3'd0;
    end else if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  // ==========================================================================
  // Capture window
  // ==========================================================================

  // The receiving side samples held on each of its edges, so held_quiet says
  // that held kept its value between the last two receive edges.
  logic [WIDTH-1:0] held_seen;
  logic             held_quiet;

  always_ff @(posedge receive_clk) begin
    held_seen  <= held;
    held_quiet <= held == held_seen;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic [2:0] toggles;

  assign toggles = 3'(request          != request_meta)     +
                   3'(request_meta     != request_sync)     +
                   3'(request_sync     != acknowledge)      +
                   3'(acknowledge      != acknowledge_meta) +
                   3'(acknowledge_meta != acknowledge_sync);

  always_comb begin
    if (ready) begin
      // No repeat
      if (receive_event) begin
        assert (pending != 2'd0);
      end

      // Data integrity
      if (receive_event) begin
        assert (receive_data == slot[read_pointer]);
      end

      // No loss
      assert (pending != 2'd3);
      if (pending == 2'd2) begin
        assert (receive_event);
      end
      assert (age <= 3'd3);

      // Initialization transfer
      if (synced && !flagged_any && !receive_event) begin
        assert (receive_data == init_data);
      end

      // Launch only into an idle handshake
      if (send_launch) begin
        assert (request_meta == request);
        assert (request_sync == request);
        assert (acknowledge == request);
      end

      // Held is stable for a receive cycle before it is taken
      if (receive_rst_n && capture) begin
        assert (!send_launch);
        assert (held_quiet);
        assert (held == held_seen);
      end

      // One level change in flight around the loop
      assert (toggles <= 3'd1);
    end
  end

  // ==========================================================================
  // Strengthening invariants
  // ==========================================================================

  // These tie the scoreboard and the ghost flags to the handshake state, so
  // that induction closes. Each one is proved like the properties above.
  logic in_flight;
  logic stage_meta;
  logic stage_sync;

  assign in_flight  = request != acknowledge;
  assign stage_meta = request != request_meta;
  assign stage_sync = request_meta != request_sync;

  // Power-up reset
  always_comb begin
    if (receive_edges_after_send_reset != 2'd0) begin
      assert (send_reset_seen);
    end
    if (send_edges_after_receive_reset != 2'd0) begin
      assert (receive_reset_seen);
    end
    if (!ready) begin
      assert (!send_released);
      assert (!receive_released);
      assert (!init_sent);
      if (send_reset_seen) begin
        assert (!request);
      end
      if (receive_edges_after_send_reset >= 2'd1) begin
        assert (!request_meta);
        assert (held == held_seen);
      end
      if (receive_edges_after_send_reset >= 2'd2) begin
        assert (!request_sync);
        assert (held_quiet);
      end
      if (receive_reset_seen) begin
        assert (!acknowledge);
        assert (!received_request);
        assert (!loaded);
        assert (first);
        assert (!synced);
      end
      if (send_edges_after_receive_reset >= 2'd1) begin
        assert (!acknowledge_meta);
      end
      if (send_edges_after_receive_reset >= 2'd2) begin
        assert (!acknowledge_sync);
      end
    end
    if (!init_sent) begin
      assert (write_pointer == 2'd0);
      assert (read_pointer == 2'd0);
      assert (!flagged_any);
      assert (age == 3'd0);
    end
  end

  // Running handshake
  always_comb begin
    if (ready) begin
      assert (received_request == acknowledge);
      if (held != held_seen) begin
        assert (stage_meta);
      end
      if (!held_quiet) begin
        assert (stage_sync);
      end
      if (init_sent) begin
        assert (send_released);
      end
      if (synced) begin
        assert (receive_released);
      end
      if (!init_sent) begin
        assert (!request);
        assert (!request_meta);
        assert (!request_sync);
        assert (!acknowledge);
        assert (!acknowledge_meta);
        assert (!acknowledge_sync);
      end else begin
        assert (held_request == request);
      end
      if (!synced) begin
        assert (first);
        assert (!loaded);
        assert (!acknowledge);
        assert (request == init_sent);
      end else begin
        assert (init_sent);
      end
      if (init_sent && !synced) begin
        assert (held == init_data);
      end
      if (synced && first) begin
        assert (receive_data == init_data);
      end
      if (loaded) begin
        assert (!in_flight || stage_meta);
      end
      if (init_sent && !in_flight) begin
        assert (receive_data == held);
      end
      if (synced && in_flight) begin
        assert (held == slot[write_pointer - 2'd1]);
      end
      assert (pending == 2'(receive_event) + 2'(synced && in_flight));
      if (pending == 2'd0) begin
        assert (age == 3'd0);
      end else if (receive_event) begin
        assert (age == 3'd3);
      end else if (stage_meta) begin
        assert (age == 3'd0);
      end else if (stage_sync) begin
        assert (age == 3'd1);
      end else begin
        assert (age == 3'd2);
      end
    end
  end

  // ==========================================================================
  // Reachability
  // ==========================================================================

  always_comb begin
    cover (ready && pending == 2'd2);
    cover (ready && read_pointer == 2'd2);
  end

endmodule
