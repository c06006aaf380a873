// ----------------------------------------------------------------------------
// tracked_ram.sv - 256x64 macro model with one tracked address
// ----------------------------------------------------------------------------
// Reads and writes as the bench's model, for the word at the miter's tracked
// address. A read of any other address returns any value.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic        hit;
  logic [63:0] tracked_word;
  logic [63:0] other_word;
  logic        rd_tracked;

  assign hit = addr_in == bank_enable.tracked_address;

  // Read first, then write; the output holds while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out     <= hit ? tracked_word : other_word;
      rd_tracked <= hit;
      if (we_in && hit) begin
        tracked_word <= wd_in;
      end
    end
  end

endmodule
