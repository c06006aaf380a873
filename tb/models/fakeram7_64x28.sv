// ----------------------------------------------------------------------------
// fakeram7_64x28.sv - simulation model of the 64x28 macro
// ----------------------------------------------------------------------------
// The kit ships this macro without a behavioural model.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] mem [0:63];

  // Read first, then write; the output holds while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
