// ----------------------------------------------------------------------
// chip_top.v - one slice between chip port registers
// ----------------------------------------------------------------------

// Each stream has a register on every control bit and on the lowest,
// a middle and the highest bit of its data bus. The other data bits are
// left open, so they carry no path.
module chip_top (
  input  core_clk,
  input  core_rst_n,

  input  smp_valid_in,
  input  smp_first_in,
  input  smp_data_0_in,
  input  smp_data_79_in,
  input  smp_data_159_in,
  output smp_ready_out,

  input  ld_valid_in,
  input  ld_last_in,
  input  ld_data_0_in,
  input  ld_data_31_in,
  input  ld_data_63_in,
  output ld_ready_out,

  output bm_valid_out,
  output bm_first_out,
  output bm_data_0_out,
  output bm_data_63_out,
  output bm_data_127_out,
  input  bm_ready_in,

  input  dlb_in_valid_in,
  input  dlb_in_data_0_in,
  input  dlb_in_data_127_in,
  input  dlb_in_data_255_in,
  output dlb_out_valid_out,
  output dlb_out_data_0_out,
  output dlb_out_data_127_out,
  output dlb_out_data_255_out
);

  wire         smp_valid;
  wire         smp_first;
  wire [159:0] smp_data;
  wire         smp_ready;
  wire         ld_valid;
  wire         ld_last;
  wire [63:0]  ld_data;
  wire         ld_ready;
  wire         bm_valid;
  wire         bm_first;
  wire [127:0] bm_data;
  wire         bm_ready;
  wire         dlb_in_valid;
  wire [255:0] dlb_in_data;
  wire         dlb_out_valid;
  wire [255:0] dlb_out_data;
  wire         functional;

  // Functional mode
  TIELOx1_ASAP7_75t_R functional_tie (.L(functional));

  // Samples
  DFFHQNx1_ASAP7_75t_R smp_valid_reg    (.CLK(core_clk), .D(smp_valid_in),    .QN(smp_valid));
  DFFHQNx1_ASAP7_75t_R smp_first_reg    (.CLK(core_clk), .D(smp_first_in),    .QN(smp_first));
  DFFHQNx1_ASAP7_75t_R smp_data_0_reg   (.CLK(core_clk), .D(smp_data_0_in),   .QN(smp_data[0]));
  DFFHQNx1_ASAP7_75t_R smp_data_79_reg  (.CLK(core_clk), .D(smp_data_79_in),  .QN(smp_data[79]));
  DFFHQNx1_ASAP7_75t_R smp_data_159_reg (.CLK(core_clk), .D(smp_data_159_in), .QN(smp_data[159]));
  DFFHQNx1_ASAP7_75t_R smp_ready_reg    (.CLK(core_clk), .D(smp_ready),       .QN(smp_ready_out));

  // Load stream
  DFFHQNx1_ASAP7_75t_R ld_valid_reg     (.CLK(core_clk), .D(ld_valid_in),     .QN(ld_valid));
  DFFHQNx1_ASAP7_75t_R ld_last_reg      (.CLK(core_clk), .D(ld_last_in),      .QN(ld_last));
  DFFHQNx1_ASAP7_75t_R ld_data_0_reg    (.CLK(core_clk), .D(ld_data_0_in),    .QN(ld_data[0]));
  DFFHQNx1_ASAP7_75t_R ld_data_31_reg   (.CLK(core_clk), .D(ld_data_31_in),   .QN(ld_data[31]));
  DFFHQNx1_ASAP7_75t_R ld_data_63_reg   (.CLK(core_clk), .D(ld_data_63_in),   .QN(ld_data[63]));
  DFFHQNx1_ASAP7_75t_R ld_ready_reg     (.CLK(core_clk), .D(ld_ready),        .QN(ld_ready_out));

  // Beams
  DFFHQNx1_ASAP7_75t_R bm_valid_reg     (.CLK(core_clk), .D(bm_valid),        .QN(bm_valid_out));
  DFFHQNx1_ASAP7_75t_R bm_first_reg     (.CLK(core_clk), .D(bm_first),        .QN(bm_first_out));
  DFFHQNx1_ASAP7_75t_R bm_data_0_reg    (.CLK(core_clk), .D(bm_data[0]),      .QN(bm_data_0_out));
  DFFHQNx1_ASAP7_75t_R bm_data_63_reg   (.CLK(core_clk), .D(bm_data[63]),     .QN(bm_data_63_out));
  DFFHQNx1_ASAP7_75t_R bm_data_127_reg  (.CLK(core_clk), .D(bm_data[127]),    .QN(bm_data_127_out));
  DFFHQNx1_ASAP7_75t_R bm_ready_reg     (.CLK(core_clk), .D(bm_ready_in),     .QN(bm_ready));

  // Pass-through bus
  DFFHQNx1_ASAP7_75t_R dlb_in_valid_reg      (.CLK(core_clk), .D(dlb_in_valid_in),     .QN(dlb_in_valid));
  DFFHQNx1_ASAP7_75t_R dlb_in_data_0_reg     (.CLK(core_clk), .D(dlb_in_data_0_in),    .QN(dlb_in_data[0]));
  DFFHQNx1_ASAP7_75t_R dlb_in_data_127_reg   (.CLK(core_clk), .D(dlb_in_data_127_in),  .QN(dlb_in_data[127]));
  DFFHQNx1_ASAP7_75t_R dlb_in_data_255_reg   (.CLK(core_clk), .D(dlb_in_data_255_in),  .QN(dlb_in_data[255]));
  DFFHQNx1_ASAP7_75t_R dlb_out_valid_reg     (.CLK(core_clk), .D(dlb_out_valid),       .QN(dlb_out_valid_out));
  DFFHQNx1_ASAP7_75t_R dlb_out_data_0_reg    (.CLK(core_clk), .D(dlb_out_data[0]),     .QN(dlb_out_data_0_out));
  DFFHQNx1_ASAP7_75t_R dlb_out_data_127_reg  (.CLK(core_clk), .D(dlb_out_data[127]),   .QN(dlb_out_data_127_out));
  DFFHQNx1_ASAP7_75t_R dlb_out_data_255_reg  (.CLK(core_clk), .D(dlb_out_data[255]),   .QN(dlb_out_data_255_out));

  // Slice
  chives_dbf u_slice (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (functional),
    .scan_en       (functional),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .smp_ready     (smp_ready),
    .ld_valid      (ld_valid),
    .ld_last       (ld_last),
    .ld_data       (ld_data),
    .ld_ready      (ld_ready),
    .bm_valid      (bm_valid),
    .bm_first      (bm_first),
    .bm_data       (bm_data),
    .bm_ready      (bm_ready),
    .dlb_in_valid  (dlb_in_valid),
    .dlb_in_data   (dlb_in_data),
    .dlb_out_valid (dlb_out_valid),
    .dlb_out_data  (dlb_out_data)
  );

endmodule
