// ----------------------------------------------------------------------------
// dlb_stage.sv - pass-through bus register stage
// ----------------------------------------------------------------------------
module dlb_stage #(
  parameter int WIDTH = 257
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset: the bus runs through a core reset and flushes in two cycles
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
