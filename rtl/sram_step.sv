// ----------------------------------------------------------------------------
// sram_step.sv - 64x28 step memory with BIST access
// ----------------------------------------------------------------------------
module sram_step (
  input  logic        clk,
  input  logic        test_mode,

  // Functional port
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,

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

  logic        in_range;
  logic        mem_ce;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [27:0] mem_wdata;
  logic        cmp_q;
  logic        exp_q;

  // The March walks 256 addresses; this memory answers the lowest 64 only
  assign in_range  = (bist_addr[7:6] == 2'b00);

  // Port select
  assign mem_ce    = ~test_mode & (bist_sel ? (bist_ce & in_range) : ce);
  assign mem_we    = bist_sel ? bist_we : we;
  assign mem_addr  = bist_sel ? bist_addr[5:0] : addr;
  assign mem_wdata = bist_sel ? {28{bist_bg}} : wdata;

  fakeram7_64x28 u_mem (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (rdata)
  );

  // Compare, one cycle after the read data
  always_ff @(posedge clk) begin
    cmp_q <= bist_sel & bist_ce & in_range & ~bist_we & bist_cmp;
    exp_q <= bist_exp;
  end

  always_ff @(posedge clk) begin
    bist_mismatch <= cmp_q & (rdata != {28{exp_q}});
  end

endmodule
