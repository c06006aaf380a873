# ----------------------------------------------------------------------------
# tb.patch - release 1.3 overflow rule and IDCODE in the testbenches
# ----------------------------------------------------------------------------

diff -u a/tb/chives_dbf_tb.sv b/tb/chives_dbf_tb.sv
--- a/tb/chives_dbf_tb.sv
+++ b/tb/chives_dbf_tb.sv
@@ -33,7 +33,7 @@
   // Edges from the last beam of the BIST drain to the first load word
   localparam int BIST_RUN_EDGES = 2566;
 
-  localparam logic [31:0] IDCODE = 32'h0DB4_0001;
+  localparam logic [31:0] IDCODE = 32'h1DB4_0001;
 
   localparam logic [6:0] REG_ID     = 7'h00;
   localparam logic [6:0] REG_CTRL   = 7'h01;
@@ -54,6 +54,9 @@
   localparam int CASE_SWAP     = 4;
   localparam int CASE_OVERFLOW = 5;
 
+  // Vectors of release 1.3's model, written by make overflow-cases
+  localparam string CASE_DIR = "build/chives_dbf_overflow/src/tests/cases/";
+
   // ==========================================================================
   // Ports
   // ==========================================================================
@@ -256,7 +259,7 @@
     loads_total = 0;
     for (int c = 0; c < CASE_COUNT; c++) begin
       string directory;
-      directory = {"tests/cases/", case_names[c], "/"};
+      directory = {CASE_DIR, case_names[c], "/"};
       for (int i = 0; i < META_WORDS; i++)
         file_meta[i] = 32'hFFFF_FFFF;
       file_meta[0] = '0;
@@ -373,6 +376,7 @@
   bit     set_active;
   bit     swap_pending;
   bit     resync;
+  int     count_k;
   int     load_word;
   bit     core_in_reset;
   longint core_release_cycle;
@@ -523,12 +527,20 @@
       last_moved_serial = item.serial;
       if (item.first && swap_pending && last_load_done != cycle)
         swap_pending = 1'b0;
+
+      // A beat without smp_first at k = 4,095 is discarded and starts resynchronisation
+      if (!resync && !item.first && count_k == 4095)
+        resync = 1'b1;
       last_discarded = resync && !item.first;
+      if (item.beam_index >= 0 && beam_mem[item.beam_index][129] && !last_discarded)
+        fail($sformatf("sample serial %0d: the model discards this beat, the bench expects its beams",
+                       item.serial));
       if (last_discarded) begin
         beams_discarded++;
       end else begin
         beam_expect_t expect_beam;
         resync = 1'b0;
+        count_k = item.first ? 0 : count_k + 1;
         expect_beam.beam = (item.beam_index >= 0) ? beam_mem[item.beam_index] : '0;
         expect_beam.check = (item.beam_index >= 0);
         expect_beam.moved = cycle;
@@ -1462,6 +1474,8 @@
   // ==========================================================================
   task automatic test_errors();
     int serial;
+    int discarded;
+    int expected;
     start_clean();
 
     // ld_last early with no set: nothing becomes valid
@@ -1501,14 +1515,19 @@
     ring_write(REG_CLEAR, 8'h01);
     ring_expect_status(8'h01, 8'h00, "second CLEAR");
 
-    // Count overflow
+    // Count overflow: the beat after k = 4,095 and the rest of its symbol are discarded
     start_clean();
     set_shift(case_shift(CASE_OVERFLOW));
     queue_case(CASE_OVERFLOW, 0, 4000);
     wait_samples("overflow start");
     ring_expect_status(8'h02, 8'h00, "before the overflow", 1);
+    discarded = beams_discarded;
+    expected = case_discards(CASE_OVERFLOW, 4000, case_samples(CASE_OVERFLOW));
     queue_case(CASE_OVERFLOW, 4000, case_samples(CASE_OVERFLOW));
     wait_samples("overflow");
+    if (expected == 0 || beams_discarded - discarded != expected)
+      fail($sformatf("overflow: %0d beats discarded, the model discards %0d",
+                     beams_discarded - discarded, expected));
     ring_expect_status(8'h02, 8'h02, "after the overflow");
     ring_write(REG_CLEAR, 8'h02);
     ring_expect_status(8'h02, 8'h00, "overflow cleared");
@@ -3235,10 +3254,285 @@
   endtask
 
   // ==========================================================================
+  // Test: overflow and resynchronisation
+  // ==========================================================================
+  // The overflow case runs k from 0 to 4,095 in 4,096 beats. Its line 4,096
+  // is the beat after k = 4,095, followed by the rest of that symbol and a
+  // short symbol that starts at ov_restart.
+  localparam int OV_BEAT = 4096;
+
+  int     ov_restart;
+  longint ov_edge = 0;
+  longint ov_load_edge = 0;
+  longint ov_sample_edge [2] = '{0, 0};
+
+  // Own edge count and move records, as for the full-scale runs
+  always @(posedge core_clk) begin
+    ov_edge++;
+    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
+      ov_sample_edge[1] = ov_sample_edge[0];
+      ov_sample_edge[0] = ov_edge;
+    end
+    if (ld_valid === 1'b1 && ld_ready === 1'b1)
+      ov_load_edge = ov_edge;
+  end
+
+  // Beats that the model discards among lines from..to-1 of case c
+  function automatic int case_discards(int c, int from, int to);
+    int count;
+    count = 0;
+    for (int i = from; i < to; i++)
+      count += beam_mem[sample_base[c] + i][129];
+    return count;
+  endfunction
+
+  // One STATUS read once a change has had time to cross
+  task automatic ov_expect_overflow(bit value, string what);
+    repeat (RING_TRANSFER_CYCLES) @(posedge ring_clk);
+    ring_expect_status(8'h02, {6'b0, value, 1'b0}, what, 1);
+  endtask
+
+  // A symbol from its start to k = 4,095, with the beams checked
+  task automatic ov_count_up(string what);
+    queue_samples(CASE_OVERFLOW, 0, OV_BEAT);
+    wait_samples(what);
+    if (resync || count_k != 4095)
+      fail($sformatf("%s: the bench counts k = %0d with resync %b", what, count_k, resync));
+  endtask
+
+  // Lines from..to-1 of the overflow case, all of them discarded
+  task automatic ov_discard(int from, int to, string what);
+    int discarded;
+    int expected;
+    discarded = beams_discarded;
+    expected = case_discards(CASE_OVERFLOW, from, to);
+    queue_samples(CASE_OVERFLOW, from, to);
+    wait_samples(what);
+    if (beams_discarded - discarded != to - from || expected != to - from)
+      fail($sformatf("%s: %0d of %0d beats discarded, the model discards %0d", what,
+                     beams_discarded - discarded, to - from, expected));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Set against clear
+  // --------------------------------------------------------------------------
+  // A CLEAR of bits 0 and 1 sent as in fs_clear_trial, so that it acts at the
+  // same offset from the reference edge in every trial. A faulty load word
+  // moves at error_at edges after that edge and, unless beat_at is negative,
+  // the held overflow beat at beat_at. Returns STATUS after the transfer.
+  task automatic ov_clear_trial(int error_at, int beat_at, output logic [7:0] status);
+    string  what;
+    longint base;
+    what = $sformatf("clear trial, load error at offset %0d, overflow beat at %0d", error_at,
+                     beat_at);
+    ld_hold = 1'b1;
+    queue_load(CASE_BASIC, 0, 1'b0, 1);
+    fs_align(0, 0.42, 0.55);
+    base = ov_edge;
+    fork
+      ring_frame(8'h00, {1'b1, REG_CLEAR}, 8'h03);
+      begin
+        wait (ov_edge == base + error_at - 1);
+        ld_hold = 1'b0;
+      end
+      begin
+        if (beat_at >= 0) begin
+          wait (ov_edge == base + beat_at - 1);
+          smp_hold = 1'b0;
+        end
+      end
+    join
+    wait_loads(what);
+    wait_samples(what);
+    if (ov_load_edge != base + error_at)
+      fail($sformatf("%s: load word at offset %0d", what, ov_load_edge - base));
+    if (beat_at >= 0 && ov_sample_edge[1] != base + beat_at)
+      fail($sformatf("%s: overflow beat at offset %0d", what, ov_sample_edge[1] - base));
+
+    // The discarded beat is answered like any other, so the next one moves at once
+    if (beat_at >= 0 && ov_sample_edge[0] != base + beat_at + 1)
+      fail($sformatf("%s: the beat after the overflow beat moved at offset %0d, expected %0d", what,
+                     ov_sample_edge[0] - base, beat_at + 1));
+    repeat (RING_TRANSFER_CYCLES) @(posedge ring_clk);
+    ring_read(REG_STATUS, status);
+    note($sformatf("%s: STATUS %h", what, status));
+  endtask
+
+  // First offset at which the load error survives the clear, which is the
+  // clear's own edge once the offset before it is cleared
+  task automatic ov_clear_edge(output int clear_at);
+    logic [7:0] status;
+    int         coarse;
+    coarse = -1;
+    clear_at = -1;
+    for (int offset = 24; offset <= 128 && coarse < 0; offset += 8) begin
+      ov_clear_trial(offset, -1, status);
+      if (status[0])
+        coarse = offset;
+      ring_write(REG_CLEAR, 8'h01);
+      ring_expect_status(8'h03, 8'h00, "clear search, flags cleared");
+    end
+    if (coarse <= 24) begin
+      fail($sformatf("clear search: no edge found (first kept at %0d)", coarse));
+      return;
+    end
+    for (int offset = coarse - 7; offset <= coarse && clear_at < 0; offset++) begin
+      ov_clear_trial(offset, -1, status);
+      if (status[0])
+        clear_at = offset;
+      ring_write(REG_CLEAR, 8'h01);
+      ring_expect_status(8'h03, 8'h00, "clear search, flags cleared");
+    end
+    ov_clear_trial(clear_at - 1, -1, status);
+    if (status[0])
+      fail($sformatf("clear search: offset %0d kept the load error when repeated", clear_at - 1));
+    note($sformatf("clear search: the clear acts at offset %0d", clear_at));
+  endtask
+
+  // The load error one edge ahead of the clear is cleared, so the clear acts
+  // at the edge of the overflow beat, and overflow must stay set
+  task automatic ov_test_clear();
+    logic [7:0] status;
+    int         clear_at;
+    ov_count_up("clear at the overflow beat");
+    ov_clear_edge(clear_at);
+    if (clear_at < 0)
+      return;
+    smp_hold = 1'b1;
+    queue_samples(CASE_OVERFLOW, OV_BEAT, OV_BEAT + 2);
+    ov_clear_trial(clear_at - 1, clear_at, status);
+    if (status[1:0] !== 2'b10)
+      fail($sformatf("clear at the overflow beat: STATUS %h, expected overflow kept, load_error cleared",
+                     status));
+    if (!resync)
+      fail("clear at the overflow beat: the bench is not resynchronising");
+
+    // Beats discarded in resynchronisation at k = 4,095 set nothing
+    ring_write(REG_CLEAR, 8'h02);
+    ring_expect_status(8'h03, 8'h00, "overflow cleared while resynchronising");
+    ov_discard(OV_BEAT + 2, ov_restart, "discarded after a clear");
+    ov_expect_overflow(1'b0, "discarded after a clear");
+
+    // The next symbol start resynchronises, with the beams checked
+    queue_samples(CASE_OVERFLOW, ov_restart, case_samples(CASE_OVERFLOW));
+    wait_samples("resynchronised after a clear");
+    ov_expect_overflow(1'b0, "resynchronised after a clear");
+
+    // The overflow beat took no room in the output buffer
+    bm_ready_forced = 1'b1;
+    @(negedge core_clk) bm_ready = 1'b0;
+    queue_samples(CASE_OVERFLOW, ov_restart, case_samples(CASE_OVERFLOW));
+    wait_core(600);
+    if (bm_queue.size() != OUTSTANDING_MAX)
+      fail($sformatf("stall after the overflow beat: %0d subcarriers taken, expected %0d",
+                     bm_queue.size(), OUTSTANDING_MAX));
+    @(negedge core_clk) bm_ready = 1'b1;
+    bm_ready_forced = 1'b0;
+    wait_samples("stall after the overflow beat");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Core reset
+  // --------------------------------------------------------------------------
+  // The overflow beat is offered on the falling edge on which the core reset
+  // asserts (mode 0), moves on the rising edge before it (mode 1), or waits
+  // with the datapath disabled before the reset (mode 2). Overflow is 0
+  // after the reset, and the beat, if held, is discarded after it.
+  task automatic ov_test_reset(int mode);
+    string what;
+    int    discarded;
+    case (mode)
+      0:       what = "overflow beat at a core reset";
+      1:       what = "overflow beat before a core reset";
+      default: what = "overflow beat waiting for enable across a core reset";
+    endcase
+    ov_count_up(what);
+
+    // A beat that waits for smp_ready sets nothing
+    if (mode == 2) begin
+      ring_write(REG_CTRL, 8'h00);
+      ring_settle();
+      queue_samples(CASE_OVERFLOW, OV_BEAT, OV_BEAT + 1);
+      expect_no_move(200, what);
+      ov_expect_overflow(1'b0, {what, ", before the reset"});
+      core_reset();
+      ring_write(REG_CTRL, 8'h01);
+    end else begin
+      smp_hold = 1'b1;
+      queue_samples(CASE_OVERFLOW, OV_BEAT, OV_BEAT + 1);
+      @(posedge core_clk);
+      #0.1;
+      if (smp_ready !== 1'b1)
+        fail({what, ": smp_ready low before the overflow beat"});
+      smp_hold = 1'b0;
+      if (mode == 1)
+        @(posedge core_clk);
+      core_reset();
+      if (mode == 1 && ov_sample_edge[0] != ov_edge - core_reset_cycles)
+        fail($sformatf("%s: the overflow beat moved %0d edges before the first reset edge", what,
+                       ov_edge - core_reset_cycles + 1 - ov_sample_edge[0]));
+    end
+    if (mode != 1 && smp_valid !== 1'b1)
+      fail({what, ": the overflow beat was not held across the reset"});
+
+    // Reload, then the held beat and the rest of its symbol go
+    discarded = beams_discarded;
+    queue_load(CASE_OVERFLOW, 0);
+    queue_samples(CASE_OVERFLOW, OV_BEAT + 1, ov_restart);
+    wait_loads(what);
+    wait_samples(what);
+    if (beams_discarded - discarded != ov_restart - OV_BEAT - (mode == 1))
+      fail($sformatf("%s: %0d beats discarded after the reset, expected %0d", what,
+                     beams_discarded - discarded, ov_restart - OV_BEAT - (mode == 1)));
+    ov_expect_overflow(1'b0, what);
+    queue_samples(CASE_OVERFLOW, ov_restart, case_samples(CASE_OVERFLOW));
+    wait_samples({what, ", resynchronised"});
+  endtask
+
+  task automatic test_overflow();
+    int discarded;
+    start_clean();
+    tap_read_idcode("IDCODE");
+    set_shift(case_shift(CASE_OVERFLOW));
+    load_set(CASE_OVERFLOW, 0, "overflow set");
+    ov_restart = -1;
+    for (int i = case_samples(CASE_OVERFLOW) - 1; i > OV_BEAT; i--)
+      if (case_first(CASE_OVERFLOW, i))
+        ov_restart = i;
+    if (ov_restart < 0
+        || case_discards(CASE_OVERFLOW, 0, case_samples(CASE_OVERFLOW)) != ov_restart - OV_BEAT) begin
+      fail("overflow case: no symbol start after line 4,096, or the model discards other beats");
+      return;
+    end
+
+    // A beat with smp_first at k = 4,095 starts a symbol like any other
+    fork
+      begin
+        ov_count_up("first beat at k = 4,095");
+        discarded = beams_discarded;
+        queue_samples(CASE_OVERFLOW, ov_restart, case_samples(CASE_OVERFLOW));
+        wait_samples("first beat at k = 4,095");
+        if (beams_discarded != discarded)
+          fail("first beat at k = 4,095: a beat was discarded");
+        ov_expect_overflow(1'b0, "first beat at k = 4,095");
+      end
+    join
+
+    // The beat after k = 4,095 on the edge at which a clear acts
+    fork ov_test_clear(); join
+
+    // The beat after k = 4,095 at a core reset
+    for (int mode = 0; mode < 3; mode++)
+      fork ov_test_reset(mode); join
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
-    int watchdog_us;
+    int    watchdog_us;
+    string next_name;
+    string run_names [$];
     error_count = 0;
     cycle = 0;
     stall_count = 0;
@@ -3301,6 +3595,7 @@
     set_active = 1'b0;
     swap_pending = 1'b0;
     resync = 1'b1;
+    count_k = 0;
     load_word = 0;
 
     // The power-up resets fall before the first clock edge, so that the
@@ -3346,7 +3641,14 @@
       end
     join_none
 
-    if (error_count == 0) begin
+    // +next runs a second test after the first, from a clean start
+    run_names.push_back(test_name);
+    if ($value$plusargs("next=%s", next_name))
+      run_names.push_back(next_name);
+    foreach (run_names[i]) begin
+      if (error_count != 0)
+        break;
+      test_name = run_names[i];
       case (test_name)
         "workload":   test_workload();
         "case":       test_case();
@@ -3361,6 +3663,7 @@
         "tap":        test_tap();
         "bist":       test_bist();
         "fullscale":  test_fullscale();
+        "overflow":   test_overflow();
         default:      fail($sformatf("unknown test %s", test_name));
       endcase
     end
diff -u a/tb/step_reads_tb.sv b/tb/step_reads_tb.sv
--- a/tb/step_reads_tb.sv
+++ b/tb/step_reads_tb.sv
@@ -165,10 +165,14 @@
       while (live.size() > 0 && edge_count >= live[0].first_edge + SLOTS - 1)
         judge(live.pop_front());
 
-      // Sample beats and k from the ports: 0 on smp_first, wrapping at
-      // 4,096, and beats discarded while resynchronising left out
-      if (bench.smp_valid === 1'b1 && bench.smp_ready === 1'b1
-          && (bench.smp_first === 1'b1 || !resync)) begin
+      // Sample beats and k from the ports: 0 on smp_first, and beats
+      // discarded while resynchronising left out. A beat without smp_first
+      // at k = 4,095 is discarded and starts resynchronisation.
+      if (bench.smp_valid === 1'b1 && bench.smp_ready === 1'b1 && bench.smp_first !== 1'b1
+          && !resync && k == K_MODULUS - 1) begin
+        resync = 1'b1;
+      end else if (bench.smp_valid === 1'b1 && bench.smp_ready === 1'b1
+                   && (bench.smp_first === 1'b1 || !resync)) begin
         subcarrier_t item;
         k = (bench.smp_first === 1'b1) ? 0 : (k + 1) % K_MODULUS;
         resync = 1'b0;
