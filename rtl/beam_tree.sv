// ----------------------------------------------------------------------------
// beam_tree.sv - two-stage sum of the lane partial beams
// ----------------------------------------------------------------------------
module beam_tree
  import chives_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Lane partial sums, lane-major
  input  logic                            lane_valid,
  input  logic                            lane_first,
  input  logic [LANES*BEAMS*2*ACC_W-1:0]  lane_sum,

  // Beam sums, {Q, I} for each beam
  output logic                            tree_valid,
  output logic                            tree_first,
  output logic [BEAMS*2*ACC_W-1:0]        tree_sum
);

  localparam int TERMS   = BEAMS * 2;
  localparam int LANE_W  = TERMS * ACC_W;
  localparam int LOW_END = (LANES + 1) / 2;

  // ==========================================================================
  // Stage 1: lower and upper halves of the lanes
  // ==========================================================================

  logic [ACC_W-1:0] low_next  [TERMS];
  logic [ACC_W-1:0] high_next [TERMS];

  always_comb begin
    for (int i = 0; i < TERMS; i++) begin
      low_next[i]  = '0;
      high_next[i] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (l < LOW_END) begin
          low_next[i] = low_next[i] + lane_sum[LANE_W*l + ACC_W*i +: ACC_W];
        end else begin
          high_next[i] = high_next[i] + lane_sum[LANE_W*l + ACC_W*i +: ACC_W];
        end
      end
    end
  end

  logic             half_valid;
  logic             half_first;
  logic             half_clk;
  logic [ACC_W-1:0] half_low  [TERMS];
  logic [ACC_W-1:0] half_high [TERMS];

  clk_gate u_half_gate (
    .clk     (clk),
    .en      (lane_valid),
    .test_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_first <= lane_first;
    half_low   <= low_next;
    half_high  <= high_next;
  end

  // ==========================================================================
  // Stage 2: beam sums
  // ==========================================================================

  logic total_clk;

  clk_gate u_total_gate (
    .clk     (clk),
    .en      (half_valid),
    .test_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    tree_first <= half_first;
    for (int i = 0; i < TERMS; i++) begin
      tree_sum[ACC_W*i +: ACC_W] <= half_low[i] + half_high[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      tree_valid <= 1'b0;
    end else begin
      half_valid <= lane_valid;
      tree_valid <= half_valid;
    end
  end

endmodule
