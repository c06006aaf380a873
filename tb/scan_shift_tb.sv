// ----------------------------------------------------------------------------
// scan_shift_tb.sv - flush test of every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 9;
  localparam int  WINDOW_MIN  = 128;
  localparam int  CYCLES_MAX  = 8192;
  localparam real PERIOD_NS   = 10.0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          tap_tck  = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;
  logic          tap_trst_n = 1'b0;
  logic          test_mode  = 1'b1;
  logic          scan_en    = 1'b1;
  logic [8:0]    scan_in    = '0;
  logic [8:0]    scan_out;

  logic          smp_valid = 1'b0;
  logic          smp_first = 1'b0;
  logic [159:0]  smp_data  = '0;
  logic          smp_ready;
  logic          ld_valid  = 1'b0;
  logic          ld_last   = 1'b0;
  logic [63:0]   ld_data   = '0;
  logic          ld_ready;
  logic          bm_valid;
  logic          bm_first;
  logic [127:0]  bm_data;
  logic          bm_ready  = 1'b0;
  logic          dlb_in_valid = 1'b0;
  logic [255:0]  dlb_in_data  = '0;
  logic          dlb_out_valid;
  logic [255:0]  dlb_out_data;
  logic          ring_in_valid = 1'b0;
  logic [7:0]    ring_in_data  = '0;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic          tap_tms = 1'b1;
  logic          tap_tdi = 1'b0;
  logic          tap_tdo;
  logic          tap_tdo_en;

  chives_dbf dut (.*);

  // Both scan clocks run in phase at the shift period
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  always #(PERIOD_NS)       tap_tck  = ~tap_tck;

  // --------------------------------------------------------------------------
  // Expected lengths from the flow's scan report
  // --------------------------------------------------------------------------
  int expected [CHAINS];
  int cycles;
  int faults;

  initial begin
    int longest;
    faults  = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN FAIL chain %0d: no expected length given (+length%0d=N)", chain, chain);
        faults++;
        expected[chain] = 0;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    // A full image of the longest chain is loaded and read back out
    cycles = 2 * longest + WINDOW_MIN;
    if (cycles > CYCLES_MAX) begin
      $display("SCAN FAIL chain length %0d beyond the %0d cycles of this bench", longest, CYCLES_MAX);
      faults++;
      cycles = CYCLES_MAX;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Inputs change and outputs are sampled at the falling edge, halfway
  // between the capturing edges.
  logic sent     [CHAINS][CYCLES_MAX];
  logic received [CHAINS][CYCLES_MAX];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        state[chain]           = next_state(state[chain]);
        sent[chain][cycle]     = state[chain][0];
        scan_in[chain]         = state[chain][0];
      end
    end
    check_chains();
  end

  // --------------------------------------------------------------------------
  // Length and content
  // --------------------------------------------------------------------------
  // A chain of N inverting flops shows the bit sent in cycle c at cycle
  // c + N, inverted when N is odd. The measured length is the smallest
  // delay at which every later bit agrees.
  function automatic bit follows(int chain, int delay);
    logic flip;
    flip = delay[0];
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (received[chain][cycle] !== (sent[chain][cycle - delay] ^ flip)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int unknown;
      measured = 0;
      for (int delay = 1; delay <= cycles - WINDOW_MIN; delay++) begin
        if (follows(chain, delay)) begin
          measured = delay;
          break;
        end
      end
      unknown = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if ($isunknown(received[chain][cycle])) begin
          unknown++;
        end
      end
      if (measured == 0) begin
        $display("SCAN FAIL chain %0d: scan_out follows scan_in at no delay up to %0d cycles (%0d of %0d bits unknown)",
                 chain, cycles - WINDOW_MIN, unknown, cycles);
        faults++;
      end else if (measured != expected[chain]) begin
        $display("SCAN FAIL chain %0d: %0d flops, the scan report gives %0d", chain, measured, expected[chain]);
        faults++;
      end else begin
        $display("scan chain %0d: %0d flops, %0d bits read back", chain, measured, cycles - measured);
      end
    end
    if (faults == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL %0d faults", faults);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #((CYCLES_MAX + 16) * PERIOD_NS);
    $error("SCAN FAIL watchdog");
    $finish;
  end

endmodule
