// ----------------------------------------------------------------------------
// sram_ckpt.sv - 256x64 checkpoint bank with BIST access
// ----------------------------------------------------------------------------
module sram_ckpt (
  input  logic        clk,
  input  logic        test_mode,

  // Functional port
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST port
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  output logic        bist_mismatch
);

  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        cmp_q;
  logic        exp_q;

  // Port select
  assign mem_ce    = ~test_mode & (bist_sel ? bist_ce : ce);
  assign mem_we    = bist_sel ? bist_we : we;
  assign mem_addr  = bist_sel ? bist_addr : addr;
  assign mem_wdata = bist_sel ? {64{bist_bg}} : wdata;

  fakeram_256x64 u_mem (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (rdata)
  );

  // Compare, one cycle after the read data
  always_ff @(posedge clk) begin
    cmp_q <= bist_sel & bist_ce & ~bist_we & bist_cmp;
    exp_q <= bist_exp;
  end

  always_ff @(posedge clk) begin
    bist_mismatch <= cmp_q & (rdata != {64{exp_q}});
  end

endmodule
