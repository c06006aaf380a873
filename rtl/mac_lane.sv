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

  localparam int PRODUCT_W = SAMPLE_W + OPERAND_W;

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

  logic                        mul_valid;
  logic                        mul_first;
  logic [SLOT_BITS-1:0]        mul_index;
  logic signed [SAMPLE_W-1:0]  mul_xi;
  logic signed [SAMPLE_W-1:0]  mul_xq;
  logic signed [OPERAND_W-1:0] mul_wi;
  logic signed [OPERAND_W-1:0] mul_wq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    mul_index <= slot_index;
    mul_first <= slot_first;
    mul_xi    <= element_word[SAMPLE_W-1:0];
    mul_xq    <= element_word[2*SAMPLE_W-1:SAMPLE_W];
    mul_wi    <= weight_op[OPERAND_W-1:0];
    mul_wq    <= weight_op[2*OPERAND_W-1:OPERAND_W];
  end

  logic signed [PRODUCT_W-1:0] term_ii;
  logic signed [PRODUCT_W-1:0] term_qq;
  logic signed [PRODUCT_W-1:0] term_iq;
  logic signed [PRODUCT_W-1:0] term_qi;

  assign term_ii = mul_xi * mul_wi;
  assign term_qq = mul_xq * mul_wq;
  assign term_iq = mul_xi * mul_wq;
  assign term_qi = mul_xq * mul_wi;

  // ==========================================================================
  // Product stage
  // ==========================================================================

  logic                        prod_valid;
  logic                        prod_first;
  logic [SLOT_BITS-1:0]        prod_index;
  logic signed [PRODUCT_W-1:0] prod_ii;
  logic signed [PRODUCT_W-1:0] prod_qq;
  logic signed [PRODUCT_W-1:0] prod_iq;
  logic signed [PRODUCT_W-1:0] prod_qi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    prod_index <= mul_index;
    prod_first <= mul_first;
    prod_ii    <= term_ii;
    prod_qq    <= term_qq;
    prod_iq    <= term_iq;
    prod_qi    <= term_qi;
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

  assign product_i = prod_ii - prod_qq;
  assign product_q = prod_iq + prod_qi;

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
