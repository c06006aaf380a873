// ----------------------------------------------------------------------------
// out_round.sv - output shift, rounding, saturation and buffer
// ----------------------------------------------------------------------------
module out_round
  import chives_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Beam sums, {Q, I} for each beam
  input  logic                          tree_valid,
  input  logic                          tree_first,
  input  logic [BEAMS*2*ACC_W-1:0]      tree_sum,
  input  logic [SHIFT_W-1:0]            cfg_shift,

  // Beam stream
  output logic                          bm_valid,
  output logic                          bm_first,
  output logic [BEAMS*2*BEAM_W-1:0]     bm_data,
  input  logic                          bm_ready,
  output logic                          bm_pop
);

  localparam int TERMS   = BEAMS * 2;
  localparam int ENTRIES = 4;
  localparam int WORD_W  = BEAMS * 2 * BEAM_W + 1;

  // ==========================================================================
  // Rounding register
  // ==========================================================================

  // (x + 2^(s-1)) >>> s is floor(x / 2^s) plus bit s-1 of x, which avoids a wide add
  function automatic logic [BEAM_W-1:0] round_beam(logic signed [ACC_W-1:0] value, logic [SHIFT_W-1:0] shift);
    logic signed [ACC_W-1:0] floor_value;
    logic [ACC_W:0]          extended;
    logic                    half;
    floor_value = value >>> shift;
    extended    = {value, 1'b0};
    half        = extended[shift];
    if (floor_value[ACC_W-1:BEAM_W-1] != {(ACC_W-BEAM_W+1){floor_value[ACC_W-1]}}) begin
      return floor_value[ACC_W-1] ? 16'h8000 : 16'h7FFF;
    end
    if (half && floor_value[BEAM_W-1:0] == 16'h7FFF) begin
      return 16'h7FFF;
    end
    return floor_value[BEAM_W-1:0] + BEAM_W'(half);
  endfunction

  // Local copy of the shift, next to the shifters
  logic [SHIFT_W-1:0] shift_q;

  always_ff @(posedge clk) begin
    shift_q <= cfg_shift;
  end

  logic [BEAMS*2*BEAM_W-1:0] round_next;

  always_comb begin
    for (int i = 0; i < TERMS; i++) begin
      round_next[BEAM_W*i +: BEAM_W] = round_beam(tree_sum[ACC_W*i +: ACC_W], shift_q);
    end
  end

  logic                      round_valid;
  logic                      round_first;
  logic [BEAMS*2*BEAM_W-1:0] round_data;
  logic                      round_clk;

  clk_gate u_round_gate (
    .clk     (clk),
    .en      (tree_valid),
    .test_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_first <= tree_first;
    round_data  <= round_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= tree_valid;
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [1:0]        write_ptr;
  logic [1:0]        read_ptr;
  logic [2:0]        fill;
  logic              buffer_empty;
  logic              push;
  logic              pull;
  logic [WORD_W-1:0] entry [ENTRIES];

  assign buffer_empty = (fill == '0);

  // The rounding register always writes its entry; the pointer moves only if the beat stays
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic              entry_clk;
    logic [WORD_W-1:0] entry_word;

    clk_gate u_entry_gate (
      .clk     (clk),
      .en      (round_valid & (write_ptr == 2'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {round_first, round_data};
    end

    assign entry[i] = entry_word;
  end

  // Gated like the ready outputs, so no beam moves while the core is in reset
  assign bm_valid = (buffer_empty ? round_valid : 1'b1) & rst_n;
  // The first flag is held low without a beat, so it is known from reset on
  assign bm_first = bm_valid & (buffer_empty ? round_first : entry[read_ptr][WORD_W-1]);
  assign bm_data  = buffer_empty ? round_data : entry[read_ptr][WORD_W-2:0];
  assign bm_pop   = bm_valid & bm_ready;

  assign push = round_valid & ~(buffer_empty & bm_ready);
  assign pull = ~buffer_empty & bm_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      write_ptr <= write_ptr + 2'(push);
      read_ptr  <= read_ptr + 2'(pull);
      fill      <= fill + 3'(push) - 3'(pull);
    end
  end

  // The sample stage's credit keeps one entry free for every beat in flight
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && fill == 3'(ENTRIES) && !pull));
    end
  end

endmodule
