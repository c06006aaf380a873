// ----------------------------------------------------------------------------
// ring_cdc_reset_props.sv - ring handshake properties across resets
// ----------------------------------------------------------------------------
module ring_cdc_reset_props #(
  parameter int WIDTH        = 7,
  parameter bit SEND_IS_CORE = 1'b0,
  parameter int RATIO        = 2,
  parameter int RING_RESET   = 4,
  parameter int CORE_RESET   = 4
) (
  input logic             send_clk,
  input logic             send_rst_n,
  input logic [WIDTH-1:0] send_data,
  input logic             send_launch,
  input logic             receive_clk,
  input logic             receive_rst_n,
  input logic [WIDTH-1:0] receive_data,
  input logic             receive_event,

  input logic [WIDTH-1:0] held,
  input logic             capture,
  input logic             synced
);

  localparam logic [1:0] TAG_NONE    = 2'd0;
  localparam logic [1:0] TAG_BEFORE  = 2'd1;
  localparam logic [1:0] TAG_WATCHED = 2'd2;
  localparam logic [1:0] TAG_AFTER   = 2'd3;

  logic ring_clk;
  logic ring_rst_n;
  logic core_clk;
  logic core_rst_n;

  assign ring_clk   = SEND_IS_CORE ? receive_clk   : send_clk;
  assign ring_rst_n = SEND_IS_CORE ? receive_rst_n : send_rst_n;
  assign core_clk   = SEND_IS_CORE ? send_clk      : receive_clk;
  assign core_rst_n = SEND_IS_CORE ? send_rst_n    : receive_rst_n;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // ring_clk rises only after RATIO core_clk edges since its last rise. A
  // core edge at the same step as a ring edge counts as before it.
  logic       ring_phase      = 1'b0;
  logic       ring_phase_seen = 1'b0;
  logic [3:0] core_edges      = '0;
  logic [3:0] core_edges_since_ring;

  always_ff @(posedge ring_clk) begin
    ring_phase <= ~ring_phase;
  end

  always_ff @(posedge core_clk) begin
    ring_phase_seen <= ring_phase;
    if (ring_phase != ring_phase_seen) begin
      core_edges <= 4'd1;
    end else if (core_edges != 4'd15) begin
      core_edges <= core_edges + 4'd1;
    end
  end

  assign core_edges_since_ring = ring_phase != ring_phase_seen ? 4'd0 : core_edges;

  always_comb begin
    if (core_edges_since_ring < 4'(RATIO)) begin
      assume (ring_clk);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets are low at power-up. The ring reset, once a ring edge has
  // seen it, stays low for RING_RESET ring edges. The core reset, once a core
  // edge has seen it, stays low until CORE_RESET ring edges have followed.
  logic       ring_powered       = 1'b0;
  logic       core_powered       = 1'b0;
  logic [2:0] ring_reset_edges   = '0;
  logic       core_in_reset      = 1'b0;
  logic       core_reset_start   = 1'b0;
  logic       core_reset_seen    = 1'b0;
  logic [2:0] core_reset_count   = '0;
  logic [2:0] core_reset_edges;

  always_ff @(posedge ring_clk) begin
    ring_powered <= 1'b1;
    if (ring_rst_n) begin
      ring_reset_edges <= '0;
    end else if (ring_reset_edges != 3'd7) begin
      ring_reset_edges <= ring_reset_edges + 3'd1;
    end
  end

  // core_reset_start toggles on every new assertion that a core edge sees
  always_ff @(posedge core_clk) begin
    core_powered  <= 1'b1;
    core_in_reset <= !core_rst_n;
    if (!core_rst_n && !core_in_reset) begin
      core_reset_start <= ~core_reset_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    core_reset_seen <= core_reset_start;
    if (core_reset_seen != core_reset_start) begin
      core_reset_count <= 3'd1;
    end else if (core_reset_count != 3'd7) begin
      core_reset_count <= core_reset_count + 3'd1;
    end
  end

  assign core_reset_edges = core_reset_seen != core_reset_start ? 3'd0 : core_reset_count;

  always_comb begin
    if (!ring_powered) begin
      assume (!ring_rst_n);
    end
    if (!core_powered) begin
      assume (!core_rst_n);
    end
    if (ring_reset_edges != 3'd0 && ring_reset_edges < 3'(RING_RESET)) begin
      assume (!ring_rst_n);
    end
    if (core_in_reset && core_reset_edges < 3'(CORE_RESET)) begin
      assume (!core_rst_n);
    end
  end

  // The receiving side's outputs are known from its first reset edge on
  logic receive_known = 1'b0;

  always_ff @(posedge receive_clk) begin
    if (!receive_rst_n) begin
      receive_known <= 1'b1;
    end
  end

  // Resets after each side first left reset, for the reachability checks
  logic send_released    = 1'b0;
  logic receive_released = 1'b0;
  logic send_again       = 1'b0;
  logic receive_again    = 1'b0;

  always_ff @(posedge send_clk) begin
    if (send_rst_n) begin
      send_released <= 1'b1;
    end else if (send_released) begin
      send_again <= 1'b1;
    end
  end

  always_ff @(posedge receive_clk) begin
    if (receive_rst_n) begin
      receive_released <= 1'b1;
    end else if (receive_released) begin
      receive_again <= 1'b1;
    end
  end

  // ==========================================================================
  // Watched launch
  // ==========================================================================

  // watch_choice is left undriven and made free by the job's script. It picks
  // one launch, and every launch is tagged as before, at or after it. The tag
  // travels with held to the receiving side.
  logic             watch_choice;
  logic             watch_launched    = 1'b0;
  logic             watch_clean_start = 1'b0;
  logic [WIDTH-1:0] watch_data;
  logic [1:0]       held_tag          = TAG_NONE;
  logic             send_reset_after  = 1'b0;

  always_ff @(posedge send_clk) begin
    if (send_launch) begin
      if (!watch_launched && watch_choice) begin
        watch_launched    <= 1'b1;
        watch_data        <= send_data;
        held_tag          <= TAG_WATCHED;
        watch_clean_start <= synced && receive_rst_n;
      end else begin
        held_tag <= watch_launched ? TAG_AFTER : TAG_BEFORE;
      end
    end
    if (watch_launched && !send_rst_n) begin
      send_reset_after <= 1'b1;
    end
  end

  logic [1:0] receive_tag         = TAG_NONE;
  logic       watch_flagged       = 1'b0;
  logic       after_flagged       = 1'b0;
  logic       receive_reset_after = 1'b0;
  logic [2:0] watch_age           = '0;
  logic       clean;

  always_ff @(posedge receive_clk) begin
    if (!receive_rst_n) begin
      receive_tag <= TAG_NONE;
    end else if (capture) begin
      receive_tag <= held_tag;
    end
    if (receive_rst_n && receive_event) begin
      if (receive_tag == TAG_WATCHED) begin
        watch_flagged <= 1'b1;
      end
      if (receive_tag == TAG_AFTER) begin
        after_flagged <= 1'b1;
      end
    end
    if (watch_launched && !receive_rst_n) begin
      receive_reset_after <= 1'b1;
    end
    if (watch_launched && !watch_flagged && watch_age != 3'd7) begin
      watch_age <= watch_age + 3'd1;
    end
  end

  // The watched launch started after the receiver's first capture since its
  // reset, and neither side has been reset since
  assign clean = watch_launched && watch_clean_start && !send_reset_after && !receive_reset_after;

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

  always_comb begin
    if (receive_known && receive_event) begin
      // No event without a launch
      assert (receive_tag != TAG_NONE);

      // No repeat, order and data integrity
      if (receive_tag == TAG_WATCHED) begin
        assert (!watch_flagged);
        assert (!after_flagged);
        assert (receive_data == watch_data);
      end
      if (receive_tag == TAG_BEFORE) begin
        assert (!watch_flagged);
        assert (!after_flagged);
      end

      // No loss without a reset
      if (receive_tag == TAG_AFTER && clean) begin
        assert (watch_flagged);
      end
    end

    // Bounded delivery without a reset
    if (clean && !watch_flagged) begin
      assert (watch_age <= 3'd3);
    end

    // Held is stable for a receive cycle before it is taken
    if (receive_known && receive_rst_n && capture) begin
      assert (!send_launch);
      assert (held_quiet);
      assert (held == held_seen);
    end
  end

  // ==========================================================================
  // Reachability
  // ==========================================================================

  always_comb begin
    cover (clean && watch_flagged && send_again);
    cover (clean && watch_flagged && receive_again);
  end

endmodule
