// ----------------------------------------------------------------------------
// chives_dbf.sv - Chives-DBF receive beam combiner slice
// ----------------------------------------------------------------------------
module chives_dbf
  import chives_pkg::*;
(
  // Core clock and reset
  input  logic          core_clk,
  input  logic          core_rst_n,

  // Samples
  input  logic          smp_valid,
  input  logic          smp_first,
  input  logic [159:0]  smp_data,
  output logic          smp_ready,

  // Set load
  input  logic          ld_valid,
  input  logic          ld_last,
  input  logic [63:0]   ld_data,
  output logic          ld_ready,

  // Beams
  output logic          bm_valid,
  output logic          bm_first,
  output logic [127:0]  bm_data,
  input  logic          bm_ready,

  // Pass-through bus
  input  logic          dlb_in_valid,
  input  logic [255:0]  dlb_in_data,
  output logic          dlb_out_valid,
  output logic [255:0]  dlb_out_data,

  // Register ring
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,

  // TAP
  input  logic          tap_tck,
  input  logic          tap_trst_n,
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,
  output logic          tap_tdo_en,

  // Test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  localparam int BEAT_W = ELEMENTS * 2 * SAMPLE_W;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  rst_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_sync_n)
  );

  rst_sync u_ring_rst_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_sync_n)
  );

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  logic [256:0] dlb_mid;

  dlb_stage #(.WIDTH(257)) u_dlb_stage1 (
    .clk (core_clk),
    .d   ({dlb_in_valid, dlb_in_data}),
    .q   (dlb_mid)
  );

  dlb_stage #(.WIDTH(257)) u_dlb_stage2 (
    .clk (core_clk),
    .d   (dlb_mid),
    .q   ({dlb_out_valid, dlb_out_data})
  );

  // ==========================================================================
  // Register ring, TAP and memory BIST
  // ==========================================================================

  logic               cfg_enable;
  logic [SHIFT_W-1:0] cfg_shift;
  logic               clr_load_error;
  logic               clr_overflow;
  logic [6:0]         status;

  logic               mbist_start;
  logic               bist_req;
  logic               dp_idle;
  logic               bist_sel;
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic               bist_bg;
  logic               bist_cmp;
  logic               bist_exp;
  logic [NMEM-1:0]    bist_mismatch;
  logic               bist_done;
  logic               bist_running;
  logic [NMEM-1:0]    bist_fail;
  logic               bist_clear;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .cfg_enable     (cfg_enable),
    .cfg_shift      (cfg_shift),
    .clr_load_error (clr_load_error),
    .clr_overflow   (clr_overflow),
    .status         (status)
  );

  tap_ctrl #(.NMEM(NMEM)) u_tap_ctrl (
    .tap_tck      (tap_tck),
    .tap_trst_n   (tap_trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .tap_tdo_en   (tap_tdo_en),
    .mbist_start  (mbist_start),
    .bist_done    (bist_done),
    .bist_running (bist_running),
    .bist_fail    (bist_fail)
  );

  mbist_ctrl #(.NMEM(NMEM)) u_mbist_ctrl (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .start_async   (mbist_start),
    .bist_req      (bist_req),
    .dp_idle       (dp_idle),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_mismatch (bist_mismatch),
    .bist_done     (bist_done),
    .bist_running  (bist_running),
    .bist_fail     (bist_fail),
    .bist_clear    (bist_clear)
  );

  // ==========================================================================
  // Sample staging
  // ==========================================================================

  logic                       overflow;
  logic                       smp_empty;
  logic                       active_set;
  logic                       active_valid;
  logic                       swap_ready;
  logic                       beat_swap;
  logic                       bm_pop;
  logic                       step_free;
  logic                       step_want;
  logic                       step_claim;
  logic                       seq_active;
  logic [SLOT_BITS-1:0]       seq_slot;
  logic                       seq_set;
  logic                       seq_reload;
  logic                       seq_last;
  logic                       seq_first;
  logic [POINT_W-1:0]         seq_point;
  logic [LANES*BEAT_W-1:0]    lane_sample;

  smp_stage u_smp_stage (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .smp_data        (smp_data),
    .smp_ready       (smp_ready),
    .cfg_enable      (cfg_enable),
    .bist_req        (bist_req),
    .bist_clear      (bist_clear),
    .clr_overflow    (clr_overflow),
    .overflow        (overflow),
    .empty           (smp_empty),
    .active_set      (active_set),
    .active_valid    (active_valid),
    .swap_ready      (swap_ready),
    .beat_swap       (beat_swap),
    .bm_pop          (bm_pop),
    .step_free       (step_free),
    .step_want       (step_want),
    .step_claim      (step_claim),
    .seq_active      (seq_active),
    .seq_slot        (seq_slot),
    .seq_set         (seq_set),
    .seq_reload      (seq_reload),
    .seq_last        (seq_last),
    .seq_first       (seq_first),
    .seq_point       (seq_point),
    .lane_sample     (lane_sample)
  );

  // ==========================================================================
  // Checkpoint banks and set load
  // ==========================================================================

  logic [1:0]           set_valid;
  logic                 load_error;
  logic                 load_idle;
  logic [BEAMS*64-1:0]  ckpt_word;
  logic [BEAMS*28-1:0]  ckpt_held;
  logic                 step_we;
  logic [5:0]           step_waddr;
  logic [27:0]          step_wdata;

  coef_mem u_coef_mem (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid),
    .ld_last         (ld_last),
    .ld_data         (ld_data),
    .ld_ready        (ld_ready),
    .seq_active      (seq_active),
    .seq_slot        (seq_slot),
    .seq_set         (seq_set),
    .seq_reload      (seq_reload),
    .seq_point       (seq_point),
    .step_free       (step_free),
    .step_want       (step_want),
    .step_claim      (step_claim),
    .beat_swap       (beat_swap),
    .active_set      (active_set),
    .active_valid    (active_valid),
    .swap_ready      (swap_ready),
    .set_valid       (set_valid),
    .load_error      (load_error),
    .load_idle       (load_idle),
    .clr_load_error  (clr_load_error),
    .ckpt_word       (ckpt_word),
    .ckpt_held       (ckpt_held),
    .step_we         (step_we),
    .step_waddr      (step_waddr),
    .step_wdata      (step_wdata),
    .bist_req        (bist_req),
    .bist_clear      (bist_clear),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_bg         (bist_bg),
    .bist_cmp        (bist_cmp),
    .bist_exp        (bist_exp),
    .bist_mismatch   (bist_mismatch[2*BEAMS-1:0])
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0]                lane_first;
  logic [LANES*BEAMS*2*ACC_W-1:0]  lane_sum;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                   fetch_valid;
    logic [SLOT_BITS-1:0]   fetch_slot;
    logic                   fetch_first;
    logic [2*OPERAND_W-1:0] weight_op;

    rot_lane #(.LANE(l)) u_rot_lane (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .seq_active    (seq_active),
      .seq_slot      (seq_slot),
      .seq_set       (seq_set),
      .seq_reload    (seq_reload),
      .seq_last      (seq_last),
      .seq_first     (seq_first),
      .ckpt_word     (ckpt_word),
      .ckpt_held     (ckpt_held),
      .step_we       (step_we),
      .step_waddr    (step_waddr),
      .step_wdata    (step_wdata),
      .bist_sel      (bist_sel),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_bg       (bist_bg),
      .bist_cmp      (bist_cmp),
      .bist_exp      (bist_exp),
      .bist_mismatch (bist_mismatch[2*BEAMS + l]),
      .fetch_valid   (fetch_valid),
      .fetch_slot    (fetch_slot),
      .fetch_first   (fetch_first),
      .weight_op     (weight_op)
    );

    mac_lane #(.LANE(l)) u_mac_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .sample      (lane_sample[BEAT_W*l +: BEAT_W]),
      .fetch_valid (fetch_valid),
      .fetch_slot  (fetch_slot),
      .fetch_first (fetch_first),
      .weight_op   (weight_op),
      .sum_valid   (lane_valid[l]),
      .sum_first   (lane_first[l]),
      .sum_data    (lane_sum[BEAMS*2*ACC_W*l +: BEAMS*2*ACC_W])
    );
  end

  // ==========================================================================
  // Beam adder tree and output rounding
  // ==========================================================================

  logic                       tree_valid;
  logic                       tree_first;
  logic [BEAMS*2*ACC_W-1:0]   tree_sum;

  // The lanes run in lockstep, so lane 0 carries the valid and first flags
  beam_tree u_beam_tree (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid[0]),
    .lane_first (lane_first[0]),
    .lane_sum   (lane_sum),
    .tree_valid (tree_valid),
    .tree_first (tree_first),
    .tree_sum   (tree_sum)
  );

  out_round u_out_round (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .tree_valid (tree_valid),
    .tree_first (tree_first),
    .tree_sum   (tree_sum),
    .cfg_shift  (cfg_shift),
    .bm_valid   (bm_valid),
    .bm_first   (bm_first),
    .bm_data    (bm_data),
    .bm_ready   (bm_ready),
    .bm_pop     (bm_pop)
  );

  // ==========================================================================
  // Drain for BIST and status
  // ==========================================================================

  assign dp_idle = bist_req & ~smp_ready & ~ld_ready & smp_empty & load_idle;

  assign status = {|bist_fail, bist_done, active_set, set_valid[1], set_valid[0], overflow, load_error};

endmodule
