// ----------------------------------------------------------------------------
// read_fullscale.sv - FULLSCALE read term of the ring output byte
// ----------------------------------------------------------------------------
// The inputs come from the registers' inverting outputs, so most are low
// active. The term is 0 wherever release 1.0 already drives the byte.
module read_fullscale (
  input  logic       ring_rst_n,
  input  logic       in_valid_n,
  input  logic [1:0] in_position_n,
  input  logic       selected_n,
  input  logic       write_n,
  input  logic [6:0] address_n,
  input  logic [3:0] flags_n,
  output logic [3:0] term
);

  localparam logic [6:0] ADDR_FULLSCALE = 7'h05;

  logic read_fullscale;

  // Byte 2 of a read of 0x05 addressed to this node
  assign read_fullscale = ring_rst_n & ~in_valid_n & (~in_position_n == 2'd2) &
                          ~selected_n & write_n & (~address_n == ADDR_FULLSCALE);

  assign term = read_fullscale ? ~flags_n : 4'd0;

endmodule
