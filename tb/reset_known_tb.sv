// ----------------------------------------------------------------------------
// reset_known_tb.sv - control outputs known after every reset
// ----------------------------------------------------------------------------
// The finer precision puts every check half a picosecond away from the
// clock edges, so a check never reads a value in the middle of an update.
`timescale 1ns/100fs

module reset_known_tb;

  localparam int  LOAD_WORDS     = 1056;
  localparam int  SYMBOL_BEATS   = 96;
  localparam int  CORE_RESET_MIN = 43;
  localparam real RING_RESET_NS  = 20.0;
  localparam real CORE_RESET_NS  = 40.0;
  localparam real TAP_RESET_NS   = 10.0;
  localparam real CHECK_STEP_NS  = 0.0205;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          tap_tck  = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;
  logic          tap_trst_n = 1'b1;
  logic          test_mode  = 1'b0;
  logic          scan_en    = 1'b0;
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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // 941 ps as 470 plus 471 ps, so that every edge falls on a whole picosecond
  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  initial begin
    #0.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #1.1;
    forever #10.0 tap_tck = ~tap_tck;
  end

  // --------------------------------------------------------------------------
  // Options for the bad-input runs
  // --------------------------------------------------------------------------
  string leave_x;
  string skip_reset;

  initial begin
    if (!$value$plusargs("leave_x=%s", leave_x)) begin
      leave_x = "";
    end
    if (!$value$plusargs("skip_reset=%s", skip_reset)) begin
      skip_reset = "";
    end
    if (leave_x != "" && leave_x != "ring_in_valid") begin
      $error("RESET FAIL unknown +leave_x=%s", leave_x);
      $finish;
    end
    if (skip_reset != "" && skip_reset != "tap") begin
      $error("RESET FAIL unknown +skip_reset=%s", skip_reset);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Resets at their minimum length
  // --------------------------------------------------------------------------
  // The selected resets fall together, and each is released after its own
  // minimum length, the TAP reset 4 ns after a rising TCK edge
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;
  logic tap_armed  = 1'b0;

  task automatic pulse_resets(bit core, bit ring, bit tap);
    if (tap && skip_reset == "tap") begin
      tap = 1'b0;
    end
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    if (tap)  tap_trst_n = 1'b0;
    fork
      if (core) begin
        fork
          #(CORE_RESET_NS);
          repeat (CORE_RESET_MIN) @(posedge core_clk);
        join
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_armed = 1'b1;
      end
      if (ring) begin
        #(RING_RESET_NS);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_armed = 1'b1;
      end
      if (tap) begin
        #(TAP_RESET_NS);
        @(posedge tap_tck);
        #4.0;
        tap_trst_n = 1'b1;
        tap_armed  = 1'b1;
      end
    join
    // With the TAP reset skipped its outputs are judged from the others' release
    tap_armed = 1'b1;
  endtask

  // Power-up, then each reset alone and all together in mid-traffic
  initial begin
    #2.0;
    pulse_resets(1, 1, 1);
    $display("reset: power-up resets released at %0.3f ns", $realtime);
    #2500.0;
    pulse_resets(1, 0, 0);
    $display("reset: core reset released at %0.3f ns", $realtime);
    #300.0;
    pulse_resets(0, 1, 0);
    $display("reset: ring reset released at %0.3f ns", $realtime);
    #300.0;
    pulse_resets(0, 0, 1);
    $display("reset: TAP reset released at %0.3f ns", $realtime);
    #300.0;
    pulse_resets(1, 1, 1);
    $display("reset: all resets released at %0.3f ns", $realtime);
    #1500.0;
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Core traffic
  // --------------------------------------------------------------------------
  // Set loads of 1,056 words with ld_last on the last, sample beats with a
  // symbol start every 96 beats, and bm_ready and the bus at random. The
  // word count restarts with every core reset, as the load sequencer does.
  int load_word;
  int beat;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_word <= 0;
    end else if (ld_valid && ld_ready) begin
      load_word <= (load_word == LOAD_WORDS - 1) ? 0 : load_word + 1;
    end
    if (!core_rst_n) begin
      beat <= 0;
    end else if (smp_valid && smp_ready) begin
      beat <= (beat == SYMBOL_BEATS - 1) ? 0 : beat + 1;
    end
  end

  always @(negedge core_clk) begin
    ld_valid     <= ($urandom_range(7) != 0);
    ld_data      <= {$urandom, $urandom};
    smp_valid    <= ($urandom_range(3) != 0);
    smp_data     <= {5{$urandom}};
    bm_ready     <= ($urandom_range(3) != 0);
    dlb_in_valid <= $urandom_range(1);
    dlb_in_data  <= {8{$urandom}};
  end

  always_comb begin
    ld_last   = (load_word == LOAD_WORDS - 1);
    smp_first = (beat == 0);
  end

  // --------------------------------------------------------------------------
  // Ring traffic
  // --------------------------------------------------------------------------
  // Reads and writes of any register, with CTRL written only with its enable
  // set, so that samples keep moving
  initial begin
    forever begin
      logic [7:0] header;
      logic [7:0] command;
      logic [7:0] data;
      repeat ($urandom_range(3)) @(negedge ring_clk);
      header  = {1'($urandom_range(1)), 7'($urandom_range(2))};
      command = {1'($urandom_range(1)), 7'($urandom_range(5))};
      data    = 8'($urandom);
      if (command[6:0] == 7'd1) begin
        data[0] = 1'b1;
      end
      send_ring_byte(header);
      send_ring_byte(command);
      send_ring_byte(data);
      @(negedge ring_clk);
      ring_in_valid = (leave_x == "ring_in_valid") ? 1'bx : 1'b0;
    end
  end

  task automatic send_ring_byte(logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = (leave_x == "ring_in_valid") ? 1'bx : 1'b1;
    ring_in_data  = value;
  endtask

  // --------------------------------------------------------------------------
  // TAP traffic
  // --------------------------------------------------------------------------
  // TMS and TDI change on the falling edge. Each round starts from
  // Test-Logic-Reset, so a TAP reset in the middle only shortens one round.
  task automatic tap_step(logic tms, logic tdi);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  task automatic tap_shift(logic [31:0] value, int length);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, value[bit_index]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] code, int length);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_shift(code, 4);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_shift($urandom, length);
  endtask

  initial begin
    forever begin
      repeat (5) tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_instruction(4'b0001, 32);
      tap_instruction(4'b1001, 14);
      tap_instruction(4'b1111, 1);
      tap_instruction(4'b0110, 1);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Each output is judged from the first release of its own domain's reset.
  // The first and last unknown sample of each output are kept for the verdict.
  int      unknown_samples [string];
  realtime first_unknown   [string];
  realtime last_unknown    [string];

  task automatic judge(logic armed, logic value, string name);
    if (armed && $isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name]   = $realtime;
        $display("RESET FAIL %s is %b at %0.4f ns", name, value, $realtime);
      end
      unknown_samples[name]++;
      last_unknown[name] = $realtime;
    end
  endtask

  initial begin
    #0.0005;
    forever begin
      #(CHECK_STEP_NS);
      judge(core_armed, smp_ready,      "smp_ready");
      judge(core_armed, ld_ready,       "ld_ready");
      judge(core_armed, bm_valid,       "bm_valid");
      judge(core_armed, bm_first,       "bm_first");
      judge(core_armed, dlb_out_valid,  "dlb_out_valid");
      judge(ring_armed, ring_out_valid, "ring_out_valid");
      judge(tap_armed,  tap_tdo_en,     "tap_tdo_en");
      judge(tap_armed && tap_tdo_en === 1'b1, tap_tdo, "tap_tdo");
    end
  end

  // --------------------------------------------------------------------------
  // Coverage of the run
  // --------------------------------------------------------------------------
  // The verdict counts what the outputs did, so that a run in which nothing
  // moved is seen as such
  int faults = 0;
  int beams_moved;
  int loads_done;
  int tdo_enabled;

  always @(posedge core_clk) begin
    if (core_armed && bm_valid === 1'b1 && bm_ready === 1'b1) beams_moved++;
    if (core_armed && ld_valid && ld_ready === 1'b1 && ld_last) loads_done++;
  end

  always @(posedge tap_tck) begin
    if (tap_armed && tap_tdo_en === 1'b1) tdo_enabled++;
  end

  task automatic finish_run();
    $display("reset: %0d set loads, %0d beam beats, %0d TCK cycles with TDO enabled",
             loads_done, beams_moved, tdo_enabled);
    foreach (unknown_samples[name]) begin
      $display("RESET FAIL %s unknown in %0d samples from %0.4f to %0.4f ns",
               name, unknown_samples[name], first_unknown[name], last_unknown[name]);
      faults++;
    end
    if (!core_armed || !ring_armed || !tap_armed) begin
      $display("RESET FAIL a reset was never released");
      faults++;
    end
    if (beams_moved == 0 || loads_done == 0 || tdo_enabled == 0) begin
      $display("RESET FAIL the traffic did not reach every output");
      faults++;
    end
    if (faults == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL %0d faults", faults);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #20000.0;
    $error("RESET FAIL watchdog");
    $finish;
  end

endmodule
