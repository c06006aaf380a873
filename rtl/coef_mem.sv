// ----------------------------------------------------------------------------
// coef_mem.sv - checkpoint banks, set load and set swap
// ----------------------------------------------------------------------------
module coef_mem
  import chives_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // Load stream
  input  logic                  ld_valid,
  input  logic                  ld_last,
  input  logic [63:0]           ld_data,
  output logic                  ld_ready,

  // Slot sequencer, address stage
  input  logic                  seq_active,
  input  logic [SLOT_BITS-1:0]  seq_slot,
  input  logic                  seq_set,
  input  logic                  seq_reload,
  input  logic [POINT_W-1:0]    seq_point,

  // Step write arbitration with the sample stage
  input  logic                  step_free,
  output logic                  step_want,
  input  logic                  step_claim,

  // Sets
  input  logic                  beat_swap,
  output logic                  active_set,
  output logic                  active_valid,
  output logic                  swap_ready,
  output logic [1:0]            set_valid,
  output logic                  load_error,
  output logic                  load_idle,
  input  logic                  clr_load_error,

  // Checkpoint words for the lanes, fetch stage
  output logic [BEAMS*64-1:0]   ckpt_word,
  output logic [BEAMS*28-1:0]   ckpt_held,

  // Step write to every lane
  output logic                  step_we,
  output logic [5:0]            step_waddr,
  output logic [27:0]           step_wdata,

  // Memory BIST
  input  logic                  bist_req,
  input  logic                  bist_clear,
  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_bg,
  input  logic                  bist_cmp,
  input  logic                  bist_exp,
  output logic [2*BEAMS-1:0]    bist_mismatch
);

  localparam int BANKS = 2 * BEAMS;

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // Slot in which beam b's streamer reads the word of elements 2q and 2q+1
  function automatic int read_slot(int beam, int q);
    int pair;
    pair = 8 * q + (((beam - 2 * q) % 4) + 4) % 4;
    return pair / LANES;
  endfunction

  // ==========================================================================
  // Set state
  // ==========================================================================

  logic load_set;
  logic load_move;
  logic load_at_end;
  logic load_done;
  logic load_fault;
  logic load_abort;

  logic [10:0] load_count;
  logic        ready_q;

  assign load_set     = set_valid[active_set] ? ~active_set : active_set;
  assign active_valid = set_valid[active_set];
  assign swap_ready   = set_valid[0] & set_valid[1];

  assign load_move   = ld_valid & ld_ready;
  assign load_at_end = (load_count == 11'(LOAD_WORDS - 1));
  assign load_done   = load_move & ld_last & load_at_end;
  assign load_fault  = load_move & (ld_last ^ load_at_end);
  assign load_abort  = bist_req & (load_count != '0);

  logic [1:0] set_valid_next;
  logic       active_set_next;

  always_comb begin
    set_valid_next  = set_valid;
    active_set_next = active_set;
    if (bist_clear) begin
      set_valid_next = 2'b00;
    end else if (beat_swap) begin
      set_valid_next[active_set] = 1'b0;
      active_set_next            = ~active_set;
    end else if (load_done) begin
      set_valid_next[load_set] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid  <= 2'b00;
      active_set <= 1'b0;
    end else begin
      set_valid  <= set_valid_next;
      active_set <= active_set_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_error <= 1'b0;
    end else if (load_fault || load_abort) begin
      load_error <= 1'b1;
    end else if (clr_load_error) begin
      load_error <= 1'b0;
    end
  end

  // ==========================================================================
  // Load sequencer
  // ==========================================================================

  logic [10:0] count_next;

  always_comb begin
    count_next = load_count;
    if (load_move) begin
      count_next = (ld_last || load_at_end) ? '0 : load_count + 11'd1;
    end else if (load_abort) begin
      count_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count <= '0;
    end else begin
      load_count <= count_next;
    end
  end

  // Ready for the next word, from registered set state. The edge that takes the
  // last word, or any word with ld_last, closes the port for one cycle, which
  // keeps ld_last off the ready paths. After a swap the old set is free: the
  // swap beat replaces the old set's last subcarrier in the sequencer on the
  // swap edge, after that subcarrier's last read, and the port opens one edge later.
  logic load_closing;
  logic load_open;
  logic step_next;

  assign load_closing = load_move & (ld_last | load_at_end);
  assign load_open    = ~bist_req & ~set_valid[load_set];
  assign step_next    = load_move ? (load_count[10] | (load_count[9:0] == '1)) : load_count[10];
  assign step_want    = ld_valid & load_open & step_next & step_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= load_open & ~load_closing & (~step_next | step_claim);
    end
  end

  // The ready register answers a BIST request one edge late, so the request gates it too
  assign ld_ready = ready_q & rst_n & ~bist_req;

  // Write stage, the cycle after the word moves
  logic        write_valid;
  logic [10:0] write_index;
  logic        write_set;
  logic [63:0] write_word;
  logic        word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load_move;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= load_count;
    write_set   <= load_set;
  end

  clk_gate u_word_gate (
    .clk     (clk),
    .en      (ready_q),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word <= ld_data;
  end

  assign step_we    = write_valid & write_index[10];
  assign step_waddr = {write_set, write_index[4:0]};
  assign step_wdata = write_word[27:0];

  assign load_idle = (load_count == '0) & ~write_valid;

  // ==========================================================================
  // Read streamers
  // ==========================================================================

  logic [BEAMS-1:0] beam_read;
  logic [1:0]       beam_word [BEAMS];

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      beam_read[b] = 1'b0;
      beam_word[b] = '0;
      for (int t = 0; t < SLOTS; t++) begin
        for (int q = 0; q < ELEMENTS / 2; q++) begin
          if (seq_slot == SLOT_BITS'(t) && read_slot(b, q) == t) begin
            beam_read[b] = seq_active & seq_reload;
            beam_word[b] = 2'(q);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Bank ports, index 2*beam+set
  // ==========================================================================

  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_addr  [BANKS];
  logic [63:0]      bank_rdata [BANKS];
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] fetch_read;

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      for (int s = 0; s < 2; s++) begin
        bank_read[2*b + s] = beam_read[b] & (seq_set == 1'(s));
        bank_we[2*b + s]   = write_valid & ~write_index[10] & (write_index[9:8] == 2'(b)) & (write_set == 1'(s));
        bank_ce[2*b + s]   = bank_read[2*b + s] | bank_we[2*b + s];
        bank_addr[2*b + s] = bank_we[2*b + s] ? write_index[7:0] : {seq_point, beam_word[b]};
      end
    end
  end

  // Reads go to the set of the subcarrier and writes to the other one
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((bank_read & bank_we) == '0);
    end
  end

  sram_ckpt u_ckpt_b0_s0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .ce            (bank_ce[0]),
    .we            (bank_we[0]),
    .addr          (bank_addr[0]),
    .wdata         (write_word),
    .rdata         (bank_rdata[0]),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_mismatch (bist_mismatch[0])
  );

  sram_ckpt u_ckpt_b0_s1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .ce            (bank_ce[1]),
    .we            (bank_we[1]),
    .addr          (bank_addr[1]),
    .wdata         (write_word),
    .rdata         (bank_rdata[1]),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_mismatch (bist_mismatch[1])
  );

  sram_ckpt u_ckpt_b1_s0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .ce            (bank_ce[2]),
    .we            (bank_we[2]),
    .addr          (bank_addr[2]),
    .wdata         (write_word),
    .rdata         (bank_rdata[2]),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_mismatch (bist_mismatch[2])
  );

  sram_ckpt u_ckpt_b1_s1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .ce            (bank_ce[3]),
    .we            (bank_we[3]),
    .addr          (bank_addr[3]),
    .wdata         (write_word),
    .rdata         (bank_rdata[3]),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_mismatch (bist_mismatch[3])
  );

  sram_ckpt u_ckpt_b2_s0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .ce            (bank_ce[4]),
    .we            (bank_we[4]),
    .addr          (bank_addr[4]),
    .wdata         (write_word),
    .rdata         (bank_rdata[4]),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_mismatch (bist_mismatch[4])
  );

  sram_ckpt u_ckpt_b2_s1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .ce            (bank_ce[5]),
    .we            (bank_we[5]),
    .addr          (bank_addr[5]),
    .wdata         (write_word),
    .rdata         (bank_rdata[5]),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_mismatch (bist_mismatch[5])
  );

  sram_ckpt u_ckpt_b3_s0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .ce            (bank_ce[6]),
    .we            (bank_we[6]),
    .addr          (bank_addr[6]),
    .wdata         (write_word),
    .rdata         (bank_rdata[6]),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_mismatch (bist_mismatch[6])
  );

  sram_ckpt u_ckpt_b3_s1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .ce            (bank_ce[7]),
    .we            (bank_we[7]),
    .addr          (bank_addr[7]),
    .wdata         (write_word),
    .rdata         (bank_rdata[7]),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_mismatch (bist_mismatch[7])
  );

  // ==========================================================================
  // Fetch stage: read words and the held high halves
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_read <= '0;
    end else begin
      fetch_read <= bank_read;
    end
  end

  // Only the bank that was read contributes, so the idle bank's output is masked
  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      ckpt_word[64*b +: 64] = ({64{fetch_read[2*b]}} & bank_rdata[2*b]) | ({64{fetch_read[2*b + 1]}} & bank_rdata[2*b + 1]);
    end
  end

  for (genvar b = 0; b < BEAMS; b++) begin : g_held
    logic        held_clk;
    logic [27:0] held_word;

    clk_gate u_held_gate (
      .clk     (clk),
      .en      (fetch_read[2*b] | fetch_read[2*b + 1]),
      .test_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_word <= ckpt_word[64*b + 32 +: 28];
    end

    assign ckpt_held[28*b +: 28] = held_word;
  end

endmodule
