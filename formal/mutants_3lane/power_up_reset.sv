// ----------------------------------------------------------------------------
// power_up_reset.sv - reset held from power-up to the first edge
// ----------------------------------------------------------------------------
module power_up_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_seen
);

  logic seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b1;
    end
  end

  always_comb begin
    if (!seen) begin
      assume (!rst_n);
    end
  end

  assign reset_seen = seen;

endmodule
