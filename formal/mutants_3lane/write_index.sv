// ----------------------------------------------------------------------------
// write_index.sv - step word write index bounds in coef_mem
// ----------------------------------------------------------------------------
module write_index
  import chives_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  ld_valid,
  input  logic                  ld_last,
  input  logic [63:0]           ld_data,
  input  logic                  seq_active,
  input  logic [SLOT_BITS-1:0]  seq_slot,
  input  logic                  seq_set,
  input  logic                  seq_reload,
  input  logic [POINT_W-1:0]    seq_point,
  input  logic                  step_free,
  input  logic                  step_claim,
  input  logic                  beat_swap,
  input  logic                  clr_load_error,
  input  logic                  bist_req,
  input  logic                  bist_clear,
  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_bg,
  input  logic                  bist_cmp,
  input  logic                  bist_exp
);

  coef_mem u_coef_mem (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid),
    .ld_last         (ld_last),
    .ld_data         (ld_data),
    .ld_ready        (),
    .seq_active      (seq_active),
    .seq_slot        (seq_slot),
    .seq_set         (seq_set),
    .seq_reload      (seq_reload),
    .seq_point       (seq_point),
    .step_free       (step_free),
    .step_want       (),
    .step_claim      (step_claim),
    .beat_swap       (beat_swap),
    .active_set      (),
    .active_valid    (),
    .swap_ready      (),
    .set_valid       (),
    .load_error      (),
    .load_idle       (),
    .clr_load_error  (clr_load_error),
    .ckpt_word       (),
    .ckpt_held       (),
    .step_we         (),
    .step_waddr      (),
    .step_wdata      (),
    .bist_req        (bist_req),
    .bist_clear      (bist_clear),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_bg         (bist_bg),
    .bist_cmp        (bist_cmp),
    .bist_exp        (bist_exp),
    .bist_mismatch   ()
  );

  // ==========================================================================
  // Power-up reset
  // ==========================================================================

  // The reset is held until the first clock edge and is free after it. The
  // clock is free as well, so the inputs may change between edges.
  logic reset_seen;

  power_up_reset u_power_up_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic        write_valid;
  logic [10:0] write_index;
  logic        write_set;
  logic [10:0] load_count;
  logic        bank_we_beam2_set0;

  assign write_valid        = u_coef_mem.write_valid;
  assign write_index        = u_coef_mem.write_index;
  assign write_set          = u_coef_mem.write_set;
  assign load_count         = u_coef_mem.load_count;
  assign bank_we_beam2_set0 = u_coef_mem.bank_we[4];

  always_comb begin
    if (reset_seen) begin
      // Reachable load counts, which the induction needs
      assert (load_count <= 11'(LOAD_WORDS - 1));

      // Step words are written at indexes 1024 to 1055 only
      if (write_valid && write_index[10]) begin
        assert (write_index[9:8] == 2'd0);
      end

      // Bank 4's write enable without the ~write_index[10] term is the same
      assert (bank_we_beam2_set0 == (write_valid && write_index[9:8] == 2'd2 && !write_set));
    end
  end

endmodule
