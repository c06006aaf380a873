// ----------------------------------------------------------------------------
// smp_stage.sv - sample staging, subcarrier count and slot sequencer
// ----------------------------------------------------------------------------
module smp_stage
  import chives_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Sample stream
  input  logic                                  smp_valid,
  input  logic                                  smp_first,
  input  logic [ELEMENTS*2*SAMPLE_W-1:0]        smp_data,
  output logic                                  smp_ready,

  // Control
  input  logic                                  cfg_enable,
  input  logic                                  bist_req,
  input  logic                                  bist_clear,
  input  logic                                  clr_overflow,
  output logic                                  overflow,
  output logic                                  empty,

  // Sets
  input  logic                                  active_set,
  input  logic                                  active_valid,
  input  logic                                  swap_ready,
  output logic                                  beat_swap,

  // Output buffer credit
  input  logic                                  bm_pop,

  // Step write arbitration
  output logic                                  step_free,
  input  logic                                  step_want,
  output logic                                  step_claim,

  // Slot sequencer, address stage
  output logic                                  seq_active,
  output logic [SLOT_BITS-1:0]                  seq_slot,
  output logic                                  seq_set,
  output logic                                  seq_reload,
  output logic                                  seq_last,
  output logic                                  seq_first,
  output logic [POINT_W-1:0]                    seq_point,

  // Lane copies, loaded on the edge that starts slot 0
  output logic [LANES*ELEMENTS*2*SAMPLE_W-1:0]  lane_sample
);

  localparam int BEAT_W    = ELEMENTS * 2 * SAMPLE_W;
  localparam int CREDITS   = 4;
  localparam int LAST_SLOT = SLOTS - 1;

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================

  logic                 ready_q;
  logic                 resync;
  logic                 move;
  logic                 move_real;
  logic [K_W-1:0]       count_k;
  logic [SLOT_BITS-1:0] since;
  logic [2:0]           credit;

  assign move      = smp_valid & smp_ready;
  assign move_real = move & (smp_first | ~resync);
  assign beat_swap = move_real & smp_first & swap_ready;

  // Subcarrier count and resynchronisation
  logic [K_W-1:0] count_inc;

  assign count_inc = count_k + K_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      count_k <= '0;
      resync  <= 1'b1;
    end else if (move_real) begin
      count_k <= smp_first ? '0 : count_inc;
      resync  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (move_real && !smp_first && count_k == '1) begin
      overflow <= 1'b1;
    end else if (clr_overflow) begin
      overflow <= 1'b0;
    end
  end

  // Cycles since the last beat, saturating at the last slot
  logic [SLOT_BITS-1:0] since_next;

  always_comb begin
    if (move_real) begin
      since_next = '0;
    end else if (since == SLOT_BITS'(LAST_SLOT)) begin
      since_next = since;
    end else begin
      since_next = since + SLOT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since <= SLOT_BITS'(LAST_SLOT);
    end else begin
      since <= since_next;
    end
  end

  // Subcarriers between the sample port and the beam port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit + 3'(move_real) - 3'(bm_pop);
    end
  end

  assign empty = (credit == '0);

  // ==========================================================================
  // Ready, with step writes taking cycles that no sample wants
  // ==========================================================================

  logic room;
  logic can_take;

  // bm_pop passes two gates before the ready register
  assign room       = (credit != 3'(CREDITS)) | bm_pop;
  assign can_take   = cfg_enable & ~bist_req & active_valid & (since_next == SLOT_BITS'(LAST_SLOT)) & room;
  assign step_claim = step_want & ~(can_take & smp_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= can_take & ~step_claim;
    end
  end

  // The ready register answers a BIST request one edge late, so the request gates it too
  assign smp_ready = ready_q & rst_n & ~bist_req;

  // ==========================================================================
  // Slot sequencer
  // ==========================================================================

  logic                 seq_active_next;
  logic                 seq_set_next;
  logic [SLOT_BITS-1:0] slot_next;

  always_comb begin
    seq_active_next = seq_active;
    seq_set_next    = seq_set;
    slot_next       = seq_slot;
    if (move_real) begin
      seq_active_next = 1'b1;
      seq_set_next    = beat_swap ? ~active_set : active_set;
      slot_next       = '0;
    end else if (seq_active) begin
      seq_active_next = (seq_slot != SLOT_BITS'(LAST_SLOT));
      slot_next       = seq_slot + SLOT_BITS'(1);
    end
  end

  // Steps are read in every busy address cycle but those of a subcarrier before a reload
  logic last_next;

  always_comb begin
    last_next = seq_last;
    if (move_real) begin
      last_next = ~smp_first & (count_k[5:0] == 6'd62);
    end
  end

  assign step_free = ~(seq_active_next & ~last_next & (slot_next != SLOT_BITS'(LAST_SLOT)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
    end else begin
      seq_active <= seq_active_next;
    end
  end

  always_ff @(posedge clk) begin
    seq_slot <= slot_next;
    seq_set  <= seq_set_next;
    seq_last <= last_next;
    if (move_real) begin
      seq_reload <= smp_first | (count_k[5:0] == 6'd63);
      seq_first  <= smp_first;
      seq_point  <= smp_first ? '0 : count_inc[K_W-1:6];
    end
  end

  // ==========================================================================
  // Staging register and lane copies
  // ==========================================================================

  logic [BEAT_W-1:0] stage_data;
  logic              stage_clk;
  logic              copy_wait;
  logic              copy_load;

  // Loads whenever a beat may move, so its enable comes from a register
  clk_gate u_stage_gate (
    .clk     (clk),
    .en      (ready_q),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_wait <= 1'b0;
      copy_load <= 1'b0;
    end else begin
      copy_wait <= move_real;
      copy_load <= copy_wait;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_copy
    logic              copy_clk;
    logic [BEAT_W-1:0] copy_data;

    clk_gate u_copy_gate (
      .clk     (clk),
      .en      (copy_load),
      .test_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_data <= stage_data;
    end

    assign lane_sample[BEAT_W*l +: BEAT_W] = copy_data;
  end

endmodule
