// ----------------------------------------------------------------------------
// sync_2ff.sv - two-stage synchronizer without reset
// ----------------------------------------------------------------------------
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, so a reset of the receiving domain never fakes an edge
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
