// ----------------------------------------------------------------------------
// rot_lane.sv - weight rotation lane with its step memory
// ----------------------------------------------------------------------------
module rot_lane
  import chives_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,

  // Slot sequencer, address stage
  input  logic                      seq_active,
  input  logic [SLOT_BITS-1:0]      seq_slot,
  input  logic                      seq_set,
  input  logic                      seq_reload,
  input  logic                      seq_last,
  input  logic                      seq_first,

  // Checkpoint words, fetch stage
  input  logic [BEAMS*64-1:0]       ckpt_word,
  input  logic [BEAMS*28-1:0]       ckpt_held,

  // Step write from the load sequencer
  input  logic                      step_we,
  input  logic [5:0]                step_waddr,
  input  logic [27:0]               step_wdata,

  // Memory BIST
  input  logic                      bist_sel,
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [7:0]                bist_addr,
  input  logic                      bist_bg,
  input  logic                      bist_cmp,
  input  logic                      bist_exp,
  output logic                      bist_mismatch,

  // To the MAC lane
  output logic                      fetch_valid,
  output logic [SLOT_BITS-1:0]      fetch_slot,
  output logic                      fetch_first,
  output logic [2*OPERAND_W-1:0]    weight_op
);

  localparam int SOURCES = 3 * BEAMS;
  localparam int SRC_NONE = SOURCES;

  // ==========================================================================
  // Slot schedule
  // ==========================================================================

  function automatic int pair_of(int slot);
    return slot * LANES + LANE;
  endfunction

  // Slot in which beam b's streamer reads the word of elements 2q and 2q+1
  function automatic int read_slot(int beam, int q);
    int pair;
    pair = 8 * q + (((beam - 2 * q) % 4) + 4) % 4;
    return pair / LANES;
  endfunction

  // Checkpoint source of a slot: 3*beam + 0 low half, 1 high half, 2 held word
  function automatic int source_of(int slot);
    int pair;
    int element;
    int beam;
    pair = pair_of(slot);
    if (pair >= PAIRS) begin
      return SRC_NONE;
    end
    element = pair / 4;
    beam    = (pair % 4 + element) % 4;
    if (element % 2 == 0) begin
      return 3 * beam;
    end
    if (read_slot(beam, element / 2) == slot) begin
      return 3 * beam + 1;
    end
    return 3 * beam + 2;
  endfunction

  // ==========================================================================
  // Address stage
  // ==========================================================================

  logic [4:0]         pair_addr;
  logic               pair_busy;
  logic               step_read;
  logic               mem_ce;
  logic [5:0]         mem_addr;
  logic [27:0]        step_rdata;
  logic [SLOTS-1:0]   slot_onehot;
  logic [SOURCES-1:0] source_onehot;

  always_comb begin
    pair_addr     = '0;
    pair_busy     = 1'b0;
    slot_onehot   = '0;
    source_onehot = '0;
    for (int t = 0; t < SLOTS; t++) begin
      if (seq_slot == SLOT_BITS'(t)) begin
        pair_addr      = 5'(pair_of(t));
        pair_busy      = (pair_of(t) < PAIRS);
        slot_onehot[t] = 1'b1;
        if (source_of(t) != SRC_NONE) begin
          source_onehot[source_of(t)] = seq_reload;
        end
      end
    end
  end

  assign step_read = seq_active & ~seq_last & pair_busy;
  assign mem_ce    = step_read | step_we;
  assign mem_addr  = step_we ? step_waddr : {seq_set, pair_addr};

  sram_step u_step (
    .clk           (clk),
    .test_mode     (test_mode),
    .ce            (mem_ce),
    .we            (step_we),
    .addr          (mem_addr),
    .wdata         (step_wdata),
    .rdata         (step_rdata),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_mismatch (bist_mismatch)
  );

  // A step write is only granted in a cycle with no step read
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(step_read && step_we));
    end
  end

  // ==========================================================================
  // Fetch stage
  // ==========================================================================

  logic                fetch_reload;
  logic                fetch_write;
  logic [SLOTS-1:0]    fetch_select;
  logic [SOURCES-1:0]  fetch_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      fetch_write  <= 1'b0;
      fetch_select <= '0;
      fetch_source <= '0;
    end else begin
      fetch_valid  <= seq_active;
      fetch_write  <= step_read;
      fetch_select <= seq_active ? slot_onehot : '0;
      fetch_source <= seq_active ? source_onehot : '0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot   <= seq_slot;
    fetch_reload <= seq_reload;
    fetch_first  <= seq_first;
  end

  // Register file read
  logic [2*WEIGHT_W-1:0] weight_file [SLOTS];
  logic [2*WEIGHT_W-1:0] file_word;

  always_comb begin
    file_word = '0;
    for (int t = 0; t < SLOTS; t++) begin
      file_word = file_word | ({2*WEIGHT_W{fetch_select[t]}} & weight_file[t]);
    end
  end

  // Checkpoint select
  logic [27:0] source_word [SOURCES];
  logic [27:0] ckpt_value;

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      source_word[3*b]     = ckpt_word[64*b +: 28];
      source_word[3*b + 1] = ckpt_word[64*b + 32 +: 28];
      source_word[3*b + 2] = ckpt_held[28*b +: 28];
    end
  end

  always_comb begin
    ckpt_value = '0;
    for (int s = 0; s < SOURCES; s++) begin
      ckpt_value = ckpt_value | ({28{fetch_source[s]}} & source_word[s]);
    end
  end

  // Q1.17 to Q1.13, round half up; only the positive end can overflow
  function automatic logic [OPERAND_W-1:0] round_weight(logic [WEIGHT_W-1:0] value);
    logic [OPERAND_W-1:0] upper;
    upper = value[WEIGHT_W-1:4];
    if (value[3] && upper == {1'b0, {(OPERAND_W-1){1'b1}}}) begin
      return upper;
    end
    return upper + OPERAND_W'(value[3]);
  endfunction

  logic [2*WEIGHT_W-1:0]  weight_next;
  logic [2*OPERAND_W-1:0] operand_next;

  always_comb begin
    if (fetch_reload) begin
      weight_next  = {ckpt_value[27:14], 4'b0, ckpt_value[13:0], 4'b0};
      operand_next = ckpt_value;
    end else begin
      weight_next  = file_word;
      operand_next = {round_weight(file_word[2*WEIGHT_W-1:WEIGHT_W]), round_weight(file_word[WEIGHT_W-1:0])};
    end
  end

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  logic [2*WEIGHT_W-1:0] op_weight;
  logic [2*WEIGHT_W-1:0] op_weight_copy;
  logic [27:0]           op_step;
  logic [27:0]           op_step_copy;
  logic [SLOTS-1:0]      op_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_write <= '0;
    end else begin
      op_write <= fetch_write ? fetch_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    op_weight      <= weight_next;
    op_weight_copy <= weight_next;
    op_step        <= step_rdata;
    op_step_copy   <= step_rdata;
    weight_op      <= operand_next;
  end

  // ==========================================================================
  // Rotation w + w * d
  // ==========================================================================

  // Split products: d = d_high * 2^7 + d_low, with d_low unsigned. The operand
  // registers are doubled so that no bit drives more than two multipliers: the
  // weight copy feeds the low halves and the step copy the imaginary products.
  logic signed [WEIGHT_W-1:0] low_wi;
  logic signed [WEIGHT_W-1:0] low_wq;
  logic signed [WEIGHT_W-1:0] high_wi;
  logic signed [WEIGHT_W-1:0] high_wq;
  logic signed [7:0]          re_di_low;
  logic signed [7:0]          re_dq_low;
  logic signed [6:0]          re_di_high;
  logic signed [6:0]          re_dq_high;
  logic signed [7:0]          im_di_low;
  logic signed [7:0]          im_dq_low;
  logic signed [6:0]          im_di_high;
  logic signed [6:0]          im_dq_high;

  assign low_wi     = op_weight_copy[WEIGHT_W-1:0];
  assign low_wq     = op_weight_copy[2*WEIGHT_W-1:WEIGHT_W];
  assign high_wi    = op_weight[WEIGHT_W-1:0];
  assign high_wq    = op_weight[2*WEIGHT_W-1:WEIGHT_W];
  assign re_di_low  = {1'b0, op_step[6:0]};
  assign re_di_high = op_step[13:7];
  assign re_dq_low  = {1'b0, op_step[20:14]};
  assign re_dq_high = op_step[27:21];
  assign im_di_low  = {1'b0, op_step_copy[6:0]};
  assign im_di_high = op_step_copy[13:7];
  assign im_dq_low  = {1'b0, op_step_copy[20:14]};
  assign im_dq_high = op_step_copy[27:21];

  logic signed [25:0] term_ii_low;
  logic signed [25:0] term_qq_low;
  logic signed [25:0] term_iq_low;
  logic signed [25:0] term_qi_low;
  logic signed [24:0] term_ii_high;
  logic signed [24:0] term_qq_high;
  logic signed [24:0] term_iq_high;
  logic signed [24:0] term_qi_high;

  assign term_ii_low  = low_wi * re_di_low;
  assign term_qq_low  = low_wq * re_dq_low;
  assign term_iq_low  = low_wi * im_dq_low;
  assign term_qi_low  = low_wq * im_di_low;
  assign term_ii_high = high_wi * re_di_high;
  assign term_qq_high = high_wq * re_dq_high;
  assign term_iq_high = high_wi * im_dq_high;
  assign term_qi_high = high_wq * im_di_high;

  logic signed [25:0]    part_ii_low;
  logic signed [25:0]    part_qq_low;
  logic signed [25:0]    part_iq_low;
  logic signed [25:0]    part_qi_low;
  logic signed [24:0]    part_ii_high;
  logic signed [24:0]    part_qq_high;
  logic signed [24:0]    part_iq_high;
  logic signed [24:0]    part_qi_high;
  logic [2*WEIGHT_W-1:0] part_weight;
  logic [SLOTS-1:0]      part_write;

  always_ff @(posedge clk) begin
    part_ii_low  <= term_ii_low;
    part_qq_low  <= term_qq_low;
    part_iq_low  <= term_iq_low;
    part_qi_low  <= term_qi_low;
    part_ii_high <= term_ii_high;
    part_qq_high <= term_qq_high;
    part_iq_high <= term_iq_high;
    part_qi_high <= term_qi_high;
    part_weight  <= op_weight;
  end

  // Real and imaginary halves of the exact product
  logic signed [26:0]    half_re_low;
  logic signed [26:0]    half_im_low;
  logic signed [25:0]    half_re_high;
  logic signed [25:0]    half_im_high;
  logic [2*WEIGHT_W-1:0] half_weight;
  logic [SLOTS-1:0]      half_write;

  always_ff @(posedge clk) begin
    half_re_low  <= part_ii_low - part_qq_low;
    half_im_low  <= part_iq_low + part_qi_low;
    half_re_high <= part_ii_high - part_qq_high;
    half_im_high <= part_iq_high + part_qi_high;
    half_weight  <= part_weight;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_write <= '0;
      half_write <= '0;
    end else begin
      part_write <= op_write;
      half_write <= part_write;
    end
  end

  // w + rnd(p) is the upper part of w * 2^16 + p + 2^15, so one three-input
  // add forms the exact product, its rounding and the sum.
  logic signed [WEIGHT_W-1:0] base_re;
  logic signed [WEIGHT_W-1:0] base_im;
  logic signed [34:0]         scaled_re;
  logic signed [34:0]         scaled_im;
  logic signed [34:0]         shifted_re;
  logic signed [34:0]         shifted_im;
  logic signed [34:0]         total_re;
  logic signed [34:0]         total_im;
  logic signed [WEIGHT_W:0]   sum_re;
  logic signed [WEIGHT_W:0]   sum_im;
  logic [2*WEIGHT_W-1:0]      weight_rotated;

  assign base_re    = half_weight[WEIGHT_W-1:0];
  assign base_im    = half_weight[2*WEIGHT_W-1:WEIGHT_W];
  assign scaled_re  = $signed({base_re, 16'h8000});
  assign scaled_im  = $signed({base_im, 16'h8000});
  assign shifted_re = $signed({half_re_high, 7'b0});
  assign shifted_im = $signed({half_im_high, 7'b0});
  assign total_re   = scaled_re + shifted_re + half_re_low;
  assign total_im   = scaled_im + shifted_im + half_im_low;
  assign sum_re     = total_re[34:16];
  assign sum_im     = total_im[34:16];

  function automatic logic [WEIGHT_W-1:0] saturate_weight(logic signed [WEIGHT_W:0] value);
    if (value > 19'sd131071) begin
      return 18'h1FFFF;
    end
    if (value < -19'sd131072) begin
      return 18'h20000;
    end
    return value[WEIGHT_W-1:0];
  endfunction

  assign weight_rotated = {saturate_weight(sum_im), saturate_weight(sum_re)};

  // ==========================================================================
  // Weight register file, one clock gate per entry
  // ==========================================================================

  for (genvar t = 0; t < SLOTS; t++) begin : g_entry
    logic                  entry_clk;
    logic [2*WEIGHT_W-1:0] entry_word;

    clk_gate u_gate (
      .clk     (clk),
      .en      (half_write[t]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= weight_rotated;
    end

    assign weight_file[t] = entry_word;
  end

endmodule
