// ----------------------------------------------------------------------------
// lane_done.sv - lane 2 done reset value, miter at the beam tree
// ----------------------------------------------------------------------------
module lane_done
  import chives_pkg::*;
(
  input  logic                            clk,
  input  logic                            power_up,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,

  // Sequencer, shared by the lanes
  input  logic                            seq_active,
  input  logic [SLOT_BITS-1:0]            seq_slot,
  input  logic                            seq_set,
  input  logic                            seq_reload,
  input  logic                            seq_last,
  input  logic                            seq_first,

  // Lane data, any value
  input  logic [ELEMENTS*2*SAMPLE_W-1:0]  sample_0,
  input  logic [ELEMENTS*2*SAMPLE_W-1:0]  sample_2,
  input  logic [2*OPERAND_W-1:0]          weight_op_0,
  input  logic [2*OPERAND_W-1:0]          weight_op_2,
  input  logic [BEAMS*2*ACC_W-1:0]        sum_1
);

  localparam int LANE_W = BEAMS * 2 * ACC_W;

  // ==========================================================================
  // Lanes 0 and 2
  // ==========================================================================

  // The rotation lanes give each MAC lane its own fetch flags. Their weights
  // and the samples are free.
  logic                 fetch_valid [3];
  logic [SLOT_BITS-1:0] fetch_slot  [3];
  logic                 fetch_first [3];

  for (genvar l = 0; l < 3; l += 2) begin : g_rot
    rot_lane #(.LANE(l)) u_rot_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .seq_active    (seq_active),
      .seq_slot      (seq_slot),
      .seq_set       (seq_set),
      .seq_reload    (seq_reload),
      .seq_last      (seq_last),
      .seq_first     (seq_first),
      .ckpt_word     ('0),
      .ckpt_held     ('0),
      .step_we       (1'b0),
      .step_waddr    ('0),
      .step_wdata    ('0),
      .bist_sel      (1'b0),
      .bist_ce       (1'b0),
      .bist_we       (1'b0),
      .bist_addr     ('0),
      .bist_bg       (1'b0),
      .bist_cmp      (1'b0),
      .bist_exp      (1'b0),
      .bist_mismatch (),
      .fetch_valid   (fetch_valid[l]),
      .fetch_slot    (fetch_slot[l]),
      .fetch_first   (fetch_first[l]),
      .weight_op     ()
    );
  end

  logic                valid_0;
  logic                first_0;
  logic [LANE_W-1:0]   sum_0;
  logic [LANE_W-1:0]   sum_2;
  logic [LANE_W-1:0]   sum_2_mutant;

  mac_lane #(.LANE(0)) u_lane_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sample      (sample_0),
    .fetch_valid (fetch_valid[0]),
    .fetch_slot  (fetch_slot[0]),
    .fetch_first (fetch_first[0]),
    .weight_op   (weight_op_0),
    .sum_valid   (valid_0),
    .sum_first   (first_0),
    .sum_data    (sum_0)
  );

  mac_lane #(.LANE(2)) u_lane_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sample      (sample_2),
    .fetch_valid (fetch_valid[2]),
    .fetch_slot  (fetch_slot[2]),
    .fetch_first (fetch_first[2]),
    .weight_op   (weight_op_2),
    .sum_valid   (),
    .sum_first   (),
    .sum_data    (sum_2)
  );

  mac_lane_mutant #(.LANE(2)) u_lane_2_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sample      (sample_2),
    .fetch_valid (fetch_valid[2]),
    .fetch_slot  (fetch_slot[2]),
    .fetch_first (fetch_first[2]),
    .weight_op   (weight_op_2),
    .sum_valid   (),
    .sum_first   (),
    .sum_data    (sum_2_mutant)
  );

  // ==========================================================================
  // Beam trees
  // ==========================================================================

  // As in chives_dbf, lane 0 carries the valid and first flags
  logic                     tree_valid;
  logic                     tree_first;
  logic [LANE_W-1:0]        tree_sum;
  logic                     tree_valid_mutant;
  logic                     tree_first_mutant;
  logic [LANE_W-1:0]        tree_sum_mutant;

  beam_tree u_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_valid (valid_0),
    .lane_first (first_0),
    .lane_sum   ({sum_2, sum_1, sum_0}),
    .tree_valid (tree_valid),
    .tree_first (tree_first),
    .tree_sum   (tree_sum)
  );

  beam_tree u_tree_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_valid (valid_0),
    .lane_first (first_0),
    .lane_sum   ({sum_2_mutant, sum_1, sum_0}),
    .tree_valid (tree_valid_mutant),
    .tree_first (tree_first_mutant),
    .tree_sum   (tree_sum_mutant)
  );

  // ==========================================================================
  // Operating mode and power-up reset
  // ==========================================================================

  // Functional mode. A scan shift opens every clock gate and loads every
  // register from the chain, which this model does not have.
  always_comb begin
    assume (!scan_en);
  end

  logic reset_seen;

  power_up_reset u_power_up_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  // ==========================================================================
  // Same start state
  // ==========================================================================

  // Lane 2's state outside its output register, and each tree's state
  `define LANE_SAME(name) (u_lane_2.name == u_lane_2_mutant.name)
  `define TREE_SAME(name) (u_tree.name == u_tree_mutant.name)

  logic lane_core_same;
  logic lane_output_same;
  logic tree_same;

  always_comb begin
    lane_core_same = `LANE_SAME(slot_valid) && `LANE_SAME(slot_first) && `LANE_SAME(slot_index) &&
                     `LANE_SAME(slot_element) && `LANE_SAME(mul_valid) && `LANE_SAME(mul_first) &&
                     `LANE_SAME(mul_index) && `LANE_SAME(mul_xi) && `LANE_SAME(mul_xq) &&
                     `LANE_SAME(mul_xi_copy) && `LANE_SAME(mul_xq_copy) && `LANE_SAME(mul_wi) &&
                     `LANE_SAME(mul_wq) && `LANE_SAME(mul_wi_copy) && `LANE_SAME(mul_wq_copy) &&
                     `LANE_SAME(prod_valid) && `LANE_SAME(prod_first) && `LANE_SAME(prod_index) &&
                     `LANE_SAME(prod_ii_low) && `LANE_SAME(prod_qq_low) && `LANE_SAME(prod_iq_low) &&
                     `LANE_SAME(prod_qi_low) && `LANE_SAME(prod_ii_high) && `LANE_SAME(prod_qq_high) &&
                     `LANE_SAME(prod_iq_high) && `LANE_SAME(prod_qi_high) && `LANE_SAME(done_first);
    for (int b = 0; b < BEAMS; b++) begin
      lane_core_same &= `LANE_SAME(acc_i[b]) && `LANE_SAME(acc_q[b]);
    end

    lane_output_same = `LANE_SAME(done) && `LANE_SAME(sum_valid) && `LANE_SAME(sum_first) &&
                       `LANE_SAME(sum_data) && `LANE_SAME(u_sum_gate.enable_latch);

    tree_same = `TREE_SAME(half_valid) && `TREE_SAME(half_first) && `TREE_SAME(tree_valid) &&
                `TREE_SAME(tree_first) && `TREE_SAME(tree_sum) &&
                `TREE_SAME(u_half_gate.enable_latch) && `TREE_SAME(u_total_gate.enable_latch);
    for (int i = 0; i < 2 * BEAMS; i++) begin
      tree_same &= `TREE_SAME(half_low[i]) && `TREE_SAME(half_high[i]);
    end
  end

  always_comb begin
    if (power_up) begin
      assume (lane_core_same && lane_output_same && tree_same);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

`ifdef LANE_DONE_CORE

  // Lane 2's core never reads its output register, so both copies keep the
  // same core state. The reader task takes this as given.
  always_comb begin
    assert (lane_core_same);
  end

`else

  always_comb begin
    assume (lane_core_same);
  end

  // Lanes 0 and 2 run in lockstep after the first reset edge
  `define LOCKSTEP(stage, index) \
    assert (u_lane_0.stage == u_lane_2.stage); \
    if (u_lane_0.stage) begin \
      assert (u_lane_0.index == u_lane_2.index); \
    end

  always_comb begin
    if (reset_seen) begin
      assert (fetch_valid[0] == fetch_valid[2]);
      if (fetch_valid[0]) begin
        assert (fetch_slot[0] == fetch_slot[2]);
      end
      `LOCKSTEP(slot_valid, slot_index)
      `LOCKSTEP(mul_valid, mul_index)
      `LOCKSTEP(prod_valid, prod_index)
      assert (u_lane_0.done == u_lane_2.done);
      if (u_lane_0.done) begin
        assert (u_lane_2_mutant.done);
      end
    end
  end

  always_comb begin
    // What the beam trees give out
    assert (tree_valid == tree_valid_mutant);
    assert (tree_first == tree_first_mutant);
    assert (tree_sum == tree_sum_mutant);

    // Both trees hold the same state
    assert (tree_same);

    // Lane 2's sum is the same whenever lane 0 flags a sum to the tree
    if (valid_0) begin
      assert (sum_2 == sum_2_mutant);
    end
  end

`endif

endmodule
