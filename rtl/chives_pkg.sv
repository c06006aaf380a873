// ----------------------------------------------------------------------------
// chives_pkg.sv - Chives-DBF sizing parameters and types
// ----------------------------------------------------------------------------
package chives_pkg;

  // Lane count and slots
  localparam int LANES      = 4;
  localparam int SLOTS      = (32 + LANES - 1) / LANES;
  localparam int SLOT_BITS  = $clog2(SLOTS);

  // Elements, beams, pairs
  localparam int ELEMENTS   = 8;
  localparam int BEAMS      = 4;
  localparam int PAIRS      = ELEMENTS * BEAMS;

  // Memories under BIST: eight checkpoint banks, then one step memory a lane
  localparam int NMEM       = 2 * BEAMS + LANES;

  // Widths
  localparam int SAMPLE_W   = 10;
  localparam int CKPT_W     = 14;
  localparam int STEP_W     = 14;
  localparam int WEIGHT_W   = 18;
  localparam int OPERAND_W  = 14;
  localparam int ACC_W      = 28;
  localparam int BEAM_W     = 16;
  localparam int SHIFT_W    = 4;
  localparam int K_W        = 12;
  localparam int POINT_W    = 6;

  // Set load
  localparam int LOAD_WORDS = 1056;
  localparam int CKPT_WORDS = 1024;

endpackage
