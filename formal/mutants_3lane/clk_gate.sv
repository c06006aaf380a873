// ----------------------------------------------------------------------------
// clk_gate.sv - clock gate model for the proofs
// ----------------------------------------------------------------------------
module clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable_latch;

  // Transparent while the clock is low, as in the kit's gate cell
  always_latch begin
    if (!clk) begin
      enable_latch = en | test_en;
    end
  end

  assign gclk = clk & enable_latch;

endmodule
