// ----------------------------------------------------------------------------
// bank_enable.sv - bank 2 chip enable held on, miter of coef_mem
// ----------------------------------------------------------------------------
module bank_enable
  import chives_pkg::*;
(
  input  logic                  clk,
  input  logic                  power_up,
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

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  logic                 ld_ready;
  logic                 step_want;
  logic                 active_set;
  logic                 active_valid;
  logic                 swap_ready;
  logic [1:0]           set_valid;
  logic                 load_error;
  logic                 load_idle;
  logic [BEAMS*64-1:0]  ckpt_word;
  logic [BEAMS*28-1:0]  ckpt_held;
  logic                 step_we;
  logic [5:0]           step_waddr;
  logic [27:0]          step_wdata;
  logic [2*BEAMS-1:0]   bist_mismatch;

  logic                 ld_ready_mutant;
  logic                 step_want_mutant;
  logic                 active_set_mutant;
  logic                 active_valid_mutant;
  logic                 swap_ready_mutant;
  logic [1:0]           set_valid_mutant;
  logic                 load_error_mutant;
  logic                 load_idle_mutant;
  logic [BEAMS*64-1:0]  ckpt_word_mutant;
  logic [BEAMS*28-1:0]  ckpt_held_mutant;
  logic                 step_we_mutant;
  logic [5:0]           step_waddr_mutant;
  logic [27:0]          step_wdata_mutant;
  logic [2*BEAMS-1:0]   bist_mismatch_mutant;

  coef_mem u_coef_mem (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .bist_mismatch   (bist_mismatch)
  );

  coef_mem_mutant u_coef_mem_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid),
    .ld_last         (ld_last),
    .ld_data         (ld_data),
    .ld_ready        (ld_ready_mutant),
    .seq_active      (seq_active),
    .seq_slot        (seq_slot),
    .seq_set         (seq_set),
    .seq_reload      (seq_reload),
    .seq_point       (seq_point),
    .step_free       (step_free),
    .step_want       (step_want_mutant),
    .step_claim      (step_claim),
    .beat_swap       (beat_swap),
    .active_set      (active_set_mutant),
    .active_valid    (active_valid_mutant),
    .swap_ready      (swap_ready_mutant),
    .set_valid       (set_valid_mutant),
    .load_error      (load_error_mutant),
    .load_idle       (load_idle_mutant),
    .clr_load_error  (clr_load_error),
    .ckpt_word       (ckpt_word_mutant),
    .ckpt_held       (ckpt_held_mutant),
    .step_we         (step_we_mutant),
    .step_waddr      (step_waddr_mutant),
    .step_wdata      (step_wdata_mutant),
    .bist_req        (bist_req),
    .bist_clear      (bist_clear),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_bg         (bist_bg),
    .bist_cmp        (bist_cmp),
    .bist_exp        (bist_exp),
    .bist_mismatch   (bist_mismatch_mutant)
  );

  // ==========================================================================
  // Operating mode and power-up reset
  // ==========================================================================

  // Functional and BIST modes. Test mode turns every macro off, so a BIST
  // compare would read a stale word.
  always_comb begin
    assume (!test_mode);
  end

  // The BIST controller selects the banks only once the datapath has drained,
  // and the sample stage starts no subcarrier while BIST is requested. A
  // fetch in that time would take a stale word from the original as well.
  always_comb begin
    assume (!(bist_sel && seq_active));
  end

  power_up_reset u_power_up_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen ()
  );

  // ==========================================================================
  // Tracked address
  // ==========================================================================

  // One address, any value from power-up on, is tracked in every macro
  logic [7:0] tracked_address;

  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;
  end

  // ==========================================================================
  // Same state
  // ==========================================================================

  `define SAME(name) (u_coef_mem.name == u_coef_mem_mutant.name)
  `define BANK_STATE_SAME(bank) \
    (`SAME(bank.u_mem.tracked_word) && `SAME(bank.cmp_q) && `SAME(bank.exp_q))
  `define READ_SAME(bank) \
    (`SAME(bank.u_mem.rd_tracked) && (!u_coef_mem.bank.u_mem.rd_tracked || `SAME(bank.u_mem.rd_out)))

  logic             unit_same;
  logic [7:0]       bank_state_same;
  logic [7:0]       read_same;
  logic [7:0]       read_tracked;
  logic [3:0]       held_same;
  logic [7:0]       mismatch_same;

  always_comb begin
    unit_same = `SAME(set_valid) && `SAME(active_set) && `SAME(load_error) && `SAME(load_count) &&
                `SAME(ready_q) && `SAME(write_valid) && `SAME(write_index) && `SAME(write_set) &&
                `SAME(write_word) && `SAME(fetch_read) && `SAME(u_word_gate.enable_latch) &&
                `SAME(g_held[0].u_held_gate.enable_latch) && `SAME(g_held[1].u_held_gate.enable_latch) &&
                `SAME(g_held[2].u_held_gate.enable_latch) && `SAME(g_held[3].u_held_gate.enable_latch);

    bank_state_same = {`BANK_STATE_SAME(u_ckpt_b3_s1), `BANK_STATE_SAME(u_ckpt_b3_s0),
                       `BANK_STATE_SAME(u_ckpt_b2_s1), `BANK_STATE_SAME(u_ckpt_b2_s0),
                       `BANK_STATE_SAME(u_ckpt_b1_s1), `BANK_STATE_SAME(u_ckpt_b1_s0),
                       `BANK_STATE_SAME(u_ckpt_b0_s1), `BANK_STATE_SAME(u_ckpt_b0_s0)};

    read_same = {`READ_SAME(u_ckpt_b3_s1), `READ_SAME(u_ckpt_b3_s0),
                 `READ_SAME(u_ckpt_b2_s1), `READ_SAME(u_ckpt_b2_s0),
                 `READ_SAME(u_ckpt_b1_s1), `READ_SAME(u_ckpt_b1_s0),
                 `READ_SAME(u_ckpt_b0_s1), `READ_SAME(u_ckpt_b0_s0)};

    read_tracked = {u_coef_mem.u_ckpt_b3_s1.u_mem.rd_tracked, u_coef_mem.u_ckpt_b3_s0.u_mem.rd_tracked,
                    u_coef_mem.u_ckpt_b2_s1.u_mem.rd_tracked, u_coef_mem.u_ckpt_b2_s0.u_mem.rd_tracked,
                    u_coef_mem.u_ckpt_b1_s1.u_mem.rd_tracked, u_coef_mem.u_ckpt_b1_s0.u_mem.rd_tracked,
                    u_coef_mem.u_ckpt_b0_s1.u_mem.rd_tracked, u_coef_mem.u_ckpt_b0_s0.u_mem.rd_tracked};

    held_same = {`SAME(g_held[3].held_word), `SAME(g_held[2].held_word),
                 `SAME(g_held[1].held_word), `SAME(g_held[0].held_word)};

    mismatch_same = {`SAME(u_ckpt_b3_s1.bist_mismatch), `SAME(u_ckpt_b3_s0.bist_mismatch),
                     `SAME(u_ckpt_b2_s1.bist_mismatch), `SAME(u_ckpt_b2_s0.bist_mismatch),
                     `SAME(u_ckpt_b1_s1.bist_mismatch), `SAME(u_ckpt_b1_s0.bist_mismatch),
                     `SAME(u_ckpt_b0_s1.bist_mismatch), `SAME(u_ckpt_b0_s0.bist_mismatch)};
  end

  always_comb begin
    if (power_up) begin
      assume (unit_same && bank_state_same == '1 && read_same == '1 && held_same == '1 && mismatch_same == '1);
      assume (u_coef_mem.u_ckpt_b1_s0.u_mem.rd_out == u_coef_mem_mutant.u_ckpt_b1_s0.u_mem.rd_out);
    end
  end

  // ==========================================================================
  // Source of the held words and compare flags
  // ==========================================================================

  // Set when a held word or a compare flag was taken from a tracked read, or
  // from no read, in the original. Only these are compared.
  logic [3:0] held_known     = '1;
  logic [7:0] mismatch_known = '1;

  for (genvar b = 0; b < BEAMS; b++) begin : g_known
    always_ff @(posedge u_coef_mem.g_held[b].held_clk) begin
      held_known[b] <= (!u_coef_mem.fetch_read[2*b] || read_tracked[2*b]) &&
                       (!u_coef_mem.fetch_read[2*b + 1] || read_tracked[2*b + 1]);
    end
  end

  logic [7:0] compare;

  assign compare = {u_coef_mem.u_ckpt_b3_s1.cmp_q, u_coef_mem.u_ckpt_b3_s0.cmp_q,
                    u_coef_mem.u_ckpt_b2_s1.cmp_q, u_coef_mem.u_ckpt_b2_s0.cmp_q,
                    u_coef_mem.u_ckpt_b1_s1.cmp_q, u_coef_mem.u_ckpt_b1_s0.cmp_q,
                    u_coef_mem.u_ckpt_b0_s1.cmp_q, u_coef_mem.u_ckpt_b0_s0.cmp_q};

  always_ff @(posedge clk) begin
    mismatch_known <= ~compare | read_tracked;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  always_comb begin
    // Everything but bank 2's read word stays the same
    assert (unit_same);
    assert (bank_state_same == '1);
    for (int k = 0; k < 2 * BEAMS; k++) begin
      if (k != 2) begin
        assert (read_same[k]);
      end
    end

    // Bank 2's read word is the same whenever the fetch stage or a BIST
    // compare takes it
    if (u_coef_mem.fetch_read[2] || compare[2]) begin
      assert (read_same[2]);
    end

    for (int b = 0; b < BEAMS; b++) begin
      if (held_known[b]) begin
        assert (held_same[b]);
      end
    end
    for (int k = 0; k < 2 * BEAMS; k++) begin
      if (mismatch_known[k]) begin
        assert (mismatch_same[k]);
      end
    end

    // Outputs
    for (int b = 0; b < BEAMS; b++) begin
      if ((!u_coef_mem.fetch_read[2*b] || read_tracked[2*b]) &&
          (!u_coef_mem.fetch_read[2*b + 1] || read_tracked[2*b + 1])) begin
        assert (ckpt_word[64*b +: 64] == ckpt_word_mutant[64*b +: 64]);
      end
      if (held_known[b]) begin
        assert (ckpt_held[28*b +: 28] == ckpt_held_mutant[28*b +: 28]);
      end
    end
    for (int k = 0; k < 2 * BEAMS; k++) begin
      if (mismatch_known[k]) begin
        assert (bist_mismatch[k] == bist_mismatch_mutant[k]);
      end
    end
    assert (ld_ready == ld_ready_mutant);
    assert (step_want == step_want_mutant);
    assert (active_set == active_set_mutant);
    assert (active_valid == active_valid_mutant);
    assert (swap_ready == swap_ready_mutant);
    assert (set_valid == set_valid_mutant);
    assert (load_error == load_error_mutant);
    assert (load_idle == load_idle_mutant);
    assert (step_we == step_we_mutant);
    assert (step_waddr == step_waddr_mutant);
    assert (step_wdata == step_wdata_mutant);
  end

endmodule
