// ----------------------------------------------------------------------------
// mac_lane.sv - element select, complex multiply, beam accumulators
// ----------------------------------------------------------------------------
module mac_lane
  import chives_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Lane copy of the sample beat
  input  logic [ELEMENTS*2*SAMPLE_W-1:0]  sample,

  // Fetch stage from the rotation lane, operand one edge later
  input  logic                            fetch_valid,
  input  logic [SLOT_BITS-1:0]            fetch_slot,
  input  logic                            fetch_first,
  input  logic [2*OPERAND_W-1:0]          weight_op,

  // Partial beam sums, {Q, I} for each beam
  output logic                            sum_valid,
  output logic                            sum_first,
  output logic [BEAMS*2*ACC_W-1:0]        sum_data
);

  localparam int PART_W = SAMPLE_W + 7;

  // ==========================================================================
  // Slot schedule
  // ==========================================================================

  function automatic int pair_of(int slot);
    return slot * LANES + LANE;
  endfunction

  function automatic int element_of(int slot);
    return pair_of(slot) / 4;
  endfunction

  function automatic int beam_of(int slot);
    return (pair_of(slot) % 4 + element_of(slot)) % 4;
  endfunction

  function automatic bit busy_in(int slot);
    return pair_of(slot) < PAIRS;
  endfunction

  // First slot that adds to a beam, where its accumulator is cleared
  function automatic int first_slot(int beam);
    for (int t = 0; t < SLOTS; t++) begin
      if (busy_in(t) && beam_of(t) == beam) begin
        return t;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Slot stage: element select
  // ==========================================================================

  logic [ELEMENTS-1:0] element_next;

  always_comb begin
    element_next = '0;
    for (int t = 0; t < SLOTS; t++) begin
      if (fetch_slot == SLOT_BITS'(t) && busy_in(t)) begin
        element_next[element_of(t)] = fetch_valid;
      end
    end
  end

  logic                 slot_valid;
  logic                 slot_first;
  logic [SLOT_BITS-1:0] slot_index;
  logic [ELEMENTS-1:0]  slot_element;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= 1'b0;
      slot_element <= '0;
    end else begin
      slot_valid   <= fetch_valid;
      slot_element <= element_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_index <= fetch_slot;
    slot_first <= fetch_first;
  end

  logic [2*SAMPLE_W-1:0] element_word;

  always_comb begin
    element_word = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      element_word = element_word | ({2*SAMPLE_W{slot_element[e]}} & sample[2*SAMPLE_W*e +: 2*SAMPLE_W]);
    end
  end

  // ==========================================================================
  // Multiply stage
  // ==========================================================================

  // Operands are doubled so that no bit drives more than two multipliers: the
  // sample copy feeds the upper weight halves and the weight copy the
  // imaginary products.
  logic                        mul_valid;
  logic                        mul_first;
  logic [SLOT_BITS-1:0]        mul_index;
  logic signed [SAMPLE_W-1:0]  mul_xi;
  logic signed [SAMPLE_W-1:0]  mul_xq;
  logic signed [SAMPLE_W-1:0]  mul_xi_copy;
  logic signed [SAMPLE_W-1:0]  mul_xq_copy;
  logic signed [OPERAND_W-1:0] mul_wi;
  logic signed [OPERAND_W-1:0] mul_wq;
  logic signed [OPERAND_W-1:0] mul_wi_copy;
  logic signed [OPERAND_W-1:0] mul_wq_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    mul_index   <= slot_index;
    mul_first   <= slot_first;
    mul_xi      <= element_word[SAMPLE_W-1:0];
    mul_xq      <= element_word[2*SAMPLE_W-1:SAMPLE_W];
    mul_xi_copy <= element_word[SAMPLE_W-1:0];
    mul_xq_copy <= element_word[2*SAMPLE_W-1:SAMPLE_W];
    mul_wi      <= weight_op[OPERAND_W-1:0];
    mul_wq      <= weight_op[2*OPERAND_W-1:OPERAND_W];
    mul_wi_copy <= weight_op[OPERAND_W-1:0];
    mul_wq_copy <= weight_op[2*OPERAND_W-1:OPERAND_W];
  end

  // Weight split into a signed upper and an unsigned lower 7-bit half
  logic signed [7:0] re_wi_low;
  logic signed [7:0] re_wq_low;
  logic signed [6:0] re_wi_high;
  logic signed [6:0] re_wq_high;
  logic signed [7:0] im_wi_low;
  logic signed [7:0] im_wq_low;
  logic signed [6:0] im_wi_high;
  logic signed [6:0] im_wq_high;

  assign re_wi_low  = {1'b0, mul_wi[6:0]};
  assign re_wq_low  = {1'b0, mul_wq[6:0]};
  assign re_wi_high = mul_wi[OPERAND_W-1:7];
  assign re_wq_high = mul_wq[OPERAND_W-1:7];
  assign im_wi_low  = {1'b0, mul_wi_copy[6:0]};
  assign im_wq_low  = {1'b0, mul_wq_copy[6:0]};
  assign im_wi_high = mul_wi_copy[OPERAND_W-1:7];
  assign im_wq_high = mul_wq_copy[OPERAND_W-1:7];

  logic signed [PART_W-1:0] term_ii_low;
  logic signed [PART_W-1:0] term_qq_low;
  logic signed [PART_W-1:0] term_iq_low;
  logic signed [PART_W-1:0] term_qi_low;
  logic signed [PART_W-1:0] term_ii_high;
  logic signed [PART_W-1:0] term_qq_high;
  logic signed [PART_W-1:0] term_iq_high;
  logic signed [PART_W-1:0] term_qi_high;

  assign term_ii_low  = mul_xi * re_wi_low;
  assign term_qq_low  = mul_xq * re_wq_low;
  assign term_iq_low  = mul_xi * im_wq_low;
  assign term_qi_low  = mul_xq * im_wi_low;
  assign term_ii_high = mul_xi_copy * re_wi_high;
  assign term_qq_high = mul_xq_copy * re_wq_high;
  assign term_iq_high = mul_xi_copy * im_wq_high;
  assign term_qi_high = mul_xq_copy * im_wi_high;

  // ==========================================================================
  // Product stage
  // ==========================================================================

  logic                     prod_valid;
  logic                     prod_first;
  logic [SLOT_BITS-1:0]     prod_index;
  logic signed [PART_W-1:0] prod_ii_low;
  logic signed [PART_W-1:0] prod_qq_low;
  logic signed [PART_W-1:0] prod_iq_low;
  logic signed [PART_W-1:0] prod_qi_low;
  logic signed [PART_W-1:0] prod_ii_high;
  logic signed [PART_W-1:0] prod_qq_high;
  logic signed [PART_W-1:0] prod_iq_high;
  logic signed [PART_W-1:0] prod_qi_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    prod_index   <= mul_index;
    prod_first   <= mul_first;
    prod_ii_low  <= term_ii_low;
    prod_qq_low  <= term_qq_low;
    prod_iq_low  <= term_iq_low;
    prod_qi_low  <= term_qi_low;
    prod_ii_high <= term_ii_high;
    prod_qq_high <= term_qq_high;
    prod_iq_high <= term_iq_high;
    prod_qi_high <= term_qi_high;
  end

  // ==========================================================================
  // Beam accumulators
  // ==========================================================================

  logic [BEAMS-1:0] beam_add;
  logic [BEAMS-1:0] beam_clear;
  logic             last_slot;

  always_comb begin
    beam_add   = '0;
    beam_clear = '0;
    for (int t = 0; t < SLOTS; t++) begin
      if (prod_index == SLOT_BITS'(t)) begin
        if (busy_in(t)) begin
          beam_add[beam_of(t)] = 1'b1;
        end
        for (int b = 0; b < BEAMS; b++) begin
          if (first_slot(b) == t) begin
            beam_clear[b] = 1'b1;
          end
        end
      end
    end
  end

  assign last_slot = prod_valid & (prod_index == SLOT_BITS'(SLOTS - 1));

  logic signed [ACC_W-1:0] product_i;
  logic signed [ACC_W-1:0] product_q;
  logic signed [ACC_W-1:0] acc_i [BEAMS];
  logic signed [ACC_W-1:0] acc_q [BEAMS];

  logic signed [PART_W:0]  high_i;
  logic signed [PART_W:0]  high_q;
  logic signed [ACC_W-1:0] shifted_i;
  logic signed [ACC_W-1:0] shifted_q;

  assign high_i    = prod_ii_high - prod_qq_high;
  assign high_q    = prod_iq_high + prod_qi_high;
  assign shifted_i = $signed({high_i, 7'b0});
  assign shifted_q = $signed({high_q, 7'b0});
  assign product_i = shifted_i + prod_ii_low - prod_qq_low;
  assign product_q = shifted_q + prod_iq_low + prod_qi_low;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BEAMS; b++) begin
      if (prod_valid) begin
        acc_i[b] <= (beam_clear[b] ? '0 : acc_i[b]) + (beam_add[b] ? product_i : '0);
        acc_q[b] <= (beam_clear[b] ? '0 : acc_q[b]) + (beam_add[b] ? product_q : '0);
      end
    end
  end

  // ==========================================================================
  // Lane output register
  // ==========================================================================

  logic done;
  logic done_first;
  logic sum_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done      <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      done      <= last_slot;
      sum_valid <= done;
    end
  end

  always_ff @(posedge clk) begin
    done_first <= prod_first;
  end

  clk_gate u_sum_gate (
    .clk     (clk),
    .en      (done),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_first <= done_first;
    for (int b = 0; b < BEAMS; b++) begin
      sum_data[2*ACC_W*b +: ACC_W]         <= acc_i[b];
      sum_data[2*ACC_W*b + ACC_W +: ACC_W] <= acc_q[b];
    end
  end

endmodule
