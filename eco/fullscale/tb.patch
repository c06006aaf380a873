# ----------------------------------------------------------------------------
# tb.patch - release 1.1 full-scale flags in the testbench
# ----------------------------------------------------------------------------

diff -u a/tb/chives_dbf_tb.sv b/tb/chives_dbf_tb.sv
--- a/tb/chives_dbf_tb.sv
+++ b/tb/chives_dbf_tb.sv
@@ -40,6 +40,7 @@
   localparam logic [6:0] REG_SHIFT  = 7'h02;
   localparam logic [6:0] REG_STATUS = 7'h03;
   localparam logic [6:0] REG_CLEAR  = 7'h04;
+  localparam logic [6:0] REG_FULLSCALE = 7'h05;
 
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
@@ -1925,8 +1926,10 @@
       ring_write(REG_STATUS, ring_patterns[i]);
       ring_write(REG_CLEAR, ring_patterns[i] & 8'hFC);
       ring_expect_reg(REG_CLEAR, "CLEAR reads 0");
-      ring_write(7'h05 + i[6:0], ring_patterns[i]);
-      ring_expect_reg(7'h05 + i[6:0], "unused address");
+      ring_write(REG_FULLSCALE, ring_patterns[i]);
+      ring_expect_reg(REG_FULLSCALE, "FULLSCALE after write");
+      ring_write(7'h06 + i[6:0], ring_patterns[i]);
+      ring_expect_reg(7'h06 + i[6:0], "unused address");
     end
     ring_write(7'h7F, 8'hFF);
     ring_expect_reg(7'h7F, "last address");
@@ -2153,6 +2156,1085 @@
   endtask
 
   // ==========================================================================
+  // Test: full-scale flags
+  // ==========================================================================
+  // Two sets with zero steps, so that every subcarrier uses its checkpoint
+  // and the beam sums follow from the samples alone. In the isolated set
+  // beam b sees only elements 2b and 2b+1, with gains 1023 and 1, so that
+  // each beam's I and Q sums can be placed on any value up to about 2^19.
+  // In the range set elements 0 to 5 have the gain 8191 + 8191j and
+  // elements 6 and 7 the gains 64 and 1, which reach every sum up to about
+  // 5 * 10^7 on I or Q. Beams 1 and 3 of the range set take the negated
+  // gains.
+  localparam int FS_LINES      = 4096;
+  localparam int FS_LINE_BASE  = SAMPLE_CAPACITY - FS_LINES;
+  localparam int FS_ISOLATED   = 0;
+  localparam int FS_RANGE      = 1;
+  localparam int FS_GAIN       = 1023;
+  localparam int FS_COARSE     = 8191;
+  localparam int FS_FINE       = 64;
+  localparam int FS_SYMBOL_MAX = 4000;
+
+  // Bound sums of the range set. FS_AT_TOP is the lowest sum that rounds to
+  // +32,767 and FS_AT_BOTTOM the highest that rounds to -32,768.
+  localparam int FS_AT_TOP       = 0;
+  localparam int FS_BELOW_TOP    = 1;
+  localparam int FS_AT_BOTTOM    = 2;
+  localparam int FS_ABOVE_BOTTOM = 3;
+
+  // Values of one component in the isolated set
+  localparam int FS_PLUS  = 0;
+  localparam int FS_MINUS = 1;
+  localparam int FS_OVER  = 2;
+  longint fs_values [4] = '{32767, -32768, 32768, -32769};
+
+  // Loop bounds are variables, so that the simulator keeps the loops around
+  // the stimulus arithmetic rolled and the bench compiles in seconds
+  int         fs_beam_count;
+  int         fs_element_count;
+  int         fs_half_count;
+  int         fs_value_count;
+  int         fs_bound_count;
+  int         fs_shift_count;
+  int         fs_iso_count;
+  int         fs_range_count;
+
+  int         fs_coef [2][BEAMS][ELEMENTS][2];
+  int         fs_kind;
+  int         fs_line;
+  int         fs_symbol_beats;
+  bit         fs_need_first;
+  int         fs_need_load;
+  logic [3:0] fs_expected;
+
+  // Own edge counts and move records, kept apart from the monitors so that
+  // their order within a time step does not matter
+  longint  fs_edge = 0;
+  longint  fs_ring_edge = 0;
+  realtime fs_core_ns = 0.0;
+  longint  fs_sample_edge = 0;
+  longint  fs_beam_edge = 0;
+  longint  fs_load_edge = 0;
+  longint  fs_ready_edge = 0;
+
+  always @(posedge core_clk) begin
+    fs_edge++;
+    fs_core_ns = $realtime;
+    if (smp_valid === 1'b1 && smp_ready === 1'b1)
+      fs_sample_edge = fs_edge;
+    if (bm_valid === 1'b1 && bm_ready === 1'b1)
+      fs_beam_edge = fs_edge;
+    if (ld_valid === 1'b1 && ld_ready === 1'b1)
+      fs_load_edge = fs_edge;
+    if (smp_ready === 1'b1)
+      fs_ready_edge = fs_edge;
+  end
+
+  always @(posedge ring_clk)
+    fs_ring_edge++;
+
+  // Arithmetic of the specification for the two sets
+  function automatic longint fs_sum(int kind, logic [159:0] data, int beam, int half);
+    longint sum;
+    sum = 0;
+    for (int e = 0; e < fs_element_count; e++) begin
+      longint x_i;
+      longint x_q;
+      x_i = longint'($signed(data[20 * e +: 10]));
+      x_q = longint'($signed(data[20 * e + 10 +: 10]));
+      if (half == 0)
+        sum += x_i * fs_coef[kind][beam][e][0] - x_q * fs_coef[kind][beam][e][1];
+      else
+        sum += x_i * fs_coef[kind][beam][e][1] + x_q * fs_coef[kind][beam][e][0];
+    end
+    return sum;
+  endfunction
+
+  function automatic logic [15:0] fs_round(longint sum, int shift);
+    longint value;
+    value = (shift == 0) ? sum : (sum + (longint'(1) <<< (shift - 1))) >>> shift;
+    if (value > 32767)
+      value = 32767;
+    if (value < -32768)
+      value = -32768;
+    return value[15:0];
+  endfunction
+
+  function automatic logic [127:0] fs_beams(int kind, logic [159:0] data, int shift);
+    logic [127:0] beams;
+    for (int b = 0; b < fs_beam_count; b++)
+      for (int half = 0; half < fs_half_count; half++)
+        beams[32 * b + 16 * half +: 16] = fs_round(fs_sum(kind, data, b, half), shift);
+    return beams;
+  endfunction
+
+  function automatic logic [3:0] fs_flags_of(logic [127:0] beams);
+    logic [3:0] flags;
+    flags = '0;
+    for (int b = 0; b < fs_beam_count; b++)
+      for (int half = 0; half < fs_half_count; half++)
+        if (beams[32 * b + 16 * half +: 16] == 16'h7FFF || beams[32 * b + 16 * half +: 16] == 16'h8000)
+          flags[b] = 1'b1;
+    return flags;
+  endfunction
+
+  // Sets and load words
+  function automatic void fs_init();
+    fs_beam_count = BEAMS;
+    fs_element_count = ELEMENTS;
+    fs_half_count = 2;
+    fs_value_count = 4;
+    fs_bound_count = 4;
+    fs_shift_count = 12;
+    fs_iso_count = FS_ISO_COUNT;
+    fs_range_count = FS_RANGE_COUNT;
+    for (int b = 0; b < BEAMS; b++)
+      for (int e = 0; e < ELEMENTS; e++) begin
+        int sign;
+        sign = (b % 2 == 0) ? 1 : -1;
+        fs_coef[FS_ISOLATED][b][e][0] = (e == 2 * b) ? FS_GAIN : (e == 2 * b + 1) ? 1 : 0;
+        fs_coef[FS_ISOLATED][b][e][1] = 0;
+        fs_coef[FS_RANGE][b][e][0] = sign * ((e < 6) ? FS_COARSE : (e == 6) ? FS_FINE : 1);
+        fs_coef[FS_RANGE][b][e][1] = sign * ((e < 6) ? FS_COARSE : 0);
+      end
+    fs_kind = FS_ISOLATED;
+    fs_line = 0;
+    fs_symbol_beats = 0;
+    fs_need_first = 1'b1;
+    fs_need_load = 0;
+    fs_expected = '0;
+    fs_tables();
+  endfunction
+
+  function automatic logic [63:0] fs_load_word(int kind, int index);
+    logic [63:0] word;
+    word = '0;
+    if (index < CKPT_WORDS)
+      for (int half = 0; half < 2; half++) begin
+        int element;
+        element = 2 * (index % 4) + half;
+        word[32 * half +: 14] = fs_coef[kind][index / 256][element][0][13:0];
+        word[32 * half + 14 +: 14] = fs_coef[kind][index / 256][element][1][13:0];
+      end
+    return word;
+  endfunction
+
+  // The first beat after the load starts a symbol and runs on the new set
+  task automatic fs_queue_set(int kind);
+    for (int w = 0; w < LOAD_WORDS; w++) begin
+      load_item_t item;
+      item.data = fs_load_word(kind, w);
+      item.last = (w == LOAD_WORDS - 1);
+      item.need_samples = -1;
+      item.pair = 1'b0;
+      item.closing = (w == LOAD_WORDS - 1);
+      ld_queue.push_back(item);
+    end
+    loads_pushed++;
+    fs_kind = kind;
+    fs_need_load = loads_pushed;
+    fs_need_first = 1'b1;
+  endtask
+
+  // Stimuli
+  function automatic void fs_split(longint total, int gain, output int coarse, output int fine);
+    longint quotient;
+    quotient = (total >= 0) ? (total + gain / 2) / gain : -((-total + gain / 2) / gain);
+    coarse = int'(quotient);
+    fine = int'(total - quotient * gain);
+  endfunction
+
+  function automatic logic [159:0] fs_place(logic [159:0] data, int element, int half, int value);
+    if (value < -512 || value > 511)
+      fail($sformatf("stimulus: sample %0d out of range on element %0d", value, element));
+    data[20 * element + 10 * half +: 10] = value[9:0];
+    return data;
+  endfunction
+
+  // Isolated set: every beam at the background sums, one component at value
+  function automatic logic [159:0] fs_make_isolated(int beam, int half, longint value,
+                                               longint back_i = 32766, longint back_q = -32767);
+    logic [159:0] data;
+    data = '0;
+    for (int b = 0; b < fs_beam_count; b++)
+      for (int h = 0; h < 2; h++) begin
+        longint target;
+        int coarse;
+        int fine;
+        target = (b == beam && h == half) ? value : (h == 0) ? back_i : back_q;
+        fs_split(target, FS_GAIN, coarse, fine);
+        data = fs_place(data, 2 * b, h, coarse);
+        data = fs_place(data, 2 * b + 1, h, fine);
+        if (fs_sum(FS_ISOLATED, data, b, h) != target)
+          fail($sformatf("stimulus: isolated sum %0d, intended %0d", fs_sum(FS_ISOLATED, data, b, h),
+                         target));
+      end
+    return data;
+  endfunction
+
+  // Range set: sums target_i and target_q on beams 0 and 2. Elements 0 to 5
+  // carry I sum A and Q sum C with D = A - C and U = A + C as the coarse
+  // parts of I and Q, so D and U must have equal parity.
+  function automatic logic [159:0] fs_make_range(longint target_i, longint target_q);
+    logic [159:0] data;
+    int coarse_i;
+    int coarse_q;
+    int fine_i;
+    int fine_q;
+    int sum_i;
+    int sum_q;
+    int high;
+    int low;
+    data = '0;
+    fs_split(target_i, FS_COARSE, coarse_i, fine_i);
+    fs_split(target_q, FS_COARSE, coarse_q, fine_q);
+    if ((coarse_i - coarse_q) % 2 != 0) begin
+      coarse_q += (fine_q > 0) ? 1 : -1;
+      fine_q = int'(target_q - longint'(coarse_q) * FS_COARSE);
+    end
+    sum_i = (coarse_q + coarse_i) / 2;
+    sum_q = (coarse_q - coarse_i) / 2;
+    for (int e = 0; e < fs_element_count - 2; e++) begin
+      int share_i;
+      int share_q;
+      share_i = sum_i / (6 - e);
+      share_q = sum_q / (6 - e);
+      data = fs_place(data, e, 0, share_i);
+      data = fs_place(data, e, 1, share_q);
+      sum_i -= share_i;
+      sum_q -= share_q;
+    end
+    fs_split(fine_i, FS_FINE, high, low);
+    data = fs_place(data, 6, 0, high);
+    data = fs_place(data, 7, 0, low);
+    fs_split(fine_q, FS_FINE, high, low);
+    data = fs_place(data, 6, 1, high);
+    data = fs_place(data, 7, 1, low);
+    if (fs_sum(FS_RANGE, data, 0, 0) != target_i || fs_sum(FS_RANGE, data, 0, 1) != target_q)
+      fail($sformatf("stimulus: range sums %0d and %0d, intended %0d and %0d",
+                     fs_sum(FS_RANGE, data, 0, 0), fs_sum(FS_RANGE, data, 0, 1), target_i, target_q));
+    return data;
+  endfunction
+
+  function automatic longint fs_bound(int shift, int which);
+    longint half_lsb;
+    longint top;
+    longint bottom;
+    half_lsb = (shift == 0) ? 0 : (longint'(1) <<< (shift - 1));
+    top = 32767 * (longint'(1) <<< shift) - half_lsb;
+    bottom = -32767 * (longint'(1) <<< shift) - half_lsb - 1;
+    case (which)
+      FS_AT_TOP:    return top;
+      FS_BELOW_TOP: return top - 1;
+      FS_AT_BOTTOM: return bottom;
+      default:      return bottom + 1;
+    endcase
+  endfunction
+
+  // The stimuli are made once into tables, since every call of the
+  // functions above is expanded where it stands
+  localparam int FS_NEAR      = 4 * BEAMS * 2;
+  localparam int FS_EXTREME   = FS_NEAR + 2;
+  localparam int FS_ISO_COUNT = FS_EXTREME + 2;
+  localparam int FS_WIDE      = 11 * 4 * 2;
+  localparam int FS_RANGE_COUNT = FS_WIDE + 3;
+
+  logic [159:0] fs_iso_data [FS_ISO_COUNT];
+  logic [159:0] fs_range_data [FS_RANGE_COUNT];
+
+  longint fs_wide_i [3] = '{50000000, 0, 25000000};
+  longint fs_wide_q [3] = '{0, -50000000, -25000000};
+
+  function automatic void fs_tables();
+    for (int n = 0; n < fs_iso_count; n++) begin
+      int     beam;
+      int     half;
+      longint value;
+      longint back_i;
+      longint back_q;
+      beam = (n / 2) % BEAMS;
+      half = n % 2;
+      value = fs_values[(n / (2 * BEAMS)) % 4];
+      back_i = 32766;
+      back_q = -32767;
+      if (n >= FS_NEAR && n < FS_EXTREME) begin
+        beam = -1;
+        back_i = (n == FS_NEAR) ? 32766 : -32767;
+        back_q = (n == FS_NEAR) ? -32767 : 32766;
+      end else if (n >= FS_EXTREME) begin
+        beam = (n == FS_EXTREME) ? 0 : 3;
+        half = (n == FS_EXTREME) ? 0 : 1;
+        value = (n == FS_EXTREME) ? 523000 : -524000;
+        back_i = 0;
+        back_q = 0;
+      end
+      fs_iso_data[n] = fs_make_isolated(beam, half, value, back_i, back_q);
+    end
+    for (int n = 0; n < fs_range_count; n++) begin
+      longint target;
+      longint target_i;
+      longint target_q;
+      target = fs_bound(n / 8, (n / 2) % 4);
+      target_i = (n % 2 == 0) ? target : 0;
+      target_q = (n % 2 == 0) ? 0 : target;
+      if (n >= FS_WIDE) begin
+        target_i = fs_wide_i[n - FS_WIDE];
+        target_q = fs_wide_q[n - FS_WIDE];
+      end
+      fs_range_data[n] = fs_make_range(target_i, target_q);
+    end
+  endfunction
+
+  // Isolated-set beat with one component at fs_values[value], the others
+  // at 32,766 on I and -32,767 on Q
+  function automatic logic [159:0] fs_isolated(int value, int beam, int half);
+    return fs_iso_data[(value * BEAMS + beam) * 2 + half];
+  endfunction
+
+  // Every beam next to full scale, I at 32,766 and Q at -32,767 or the reverse
+  function automatic logic [159:0] fs_near(int reverse);
+    return fs_iso_data[FS_NEAR + reverse];
+  endfunction
+
+  // Largest sums of the isolated set: beam 0 I at 523,000 or beam 3 Q at -524,000
+  function automatic logic [159:0] fs_extreme(int which);
+    return fs_iso_data[FS_EXTREME + which];
+  endfunction
+
+  // Range-set beat on a bound of SHIFT 0 to 10, on I or on Q
+  function automatic logic [159:0] fs_bound_beat(int shift, int which, int half);
+    return fs_range_data[(shift * 4 + which) * 2 + half];
+  endfunction
+
+  // Range-set beats far beyond any clipping bound above SHIFT 10
+  function automatic logic [159:0] fs_wide(int which);
+    return fs_range_data[FS_WIDE + which];
+  endfunction
+
+  // The beams of queued beats are worked out here, in one place, at the
+  // next falling edge. The simulator expands every call of a task or
+  // function where it stands, and one expansion for each beat queued made
+  // the bench take half an hour to compile.
+  typedef struct {
+    int line;
+    int kind;
+    int shift;
+  } fs_job_t;
+
+  fs_job_t fs_jobs [$];
+
+  always @(negedge core_clk)
+    while (fs_jobs.size() > 0) begin
+      fs_job_t      job;
+      logic [127:0] beams;
+      job = fs_jobs.pop_front();
+      beams = fs_beams(job.kind, sample_mem[job.line][159:0], job.shift);
+      beam_mem[job.line] = {3'b000, sample_mem[job.line][160], beams};
+      fs_expected |= fs_flags_of(beams);
+    end
+
+  // Queues a beat of the current set, rounded with the current SHIFT
+  task automatic fs_push(logic [159:0] data);
+    fs_job_t job;
+    bit      start;
+    start = fs_need_first || fs_symbol_beats >= FS_SYMBOL_MAX;
+    job.line = FS_LINE_BASE + fs_line;
+    job.kind = fs_kind;
+    job.shift = int'(ring_shift);
+    fs_line = (fs_line + 1) % FS_LINES;
+    sample_mem[job.line] = {3'b000, start, data};
+    beam_mem[job.line] = '1;
+    fs_jobs.push_back(job);
+    push_sample(sample_mem[job.line], job.line, fs_need_first ? fs_need_load : 0, 1'b0);
+    fs_need_first = 1'b0;
+    fs_symbol_beats = start ? 1 : fs_symbol_beats + 1;
+  endtask
+
+  function automatic logic [3:0] fs_flags_for(logic [159:0] data);
+    return fs_flags_of(fs_beams(fs_kind, data, int'(ring_shift)));
+  endfunction
+
+  // Register access
+  task automatic fs_read(output logic [7:0] value);
+    ring_read(REG_FULLSCALE, value);
+  endtask
+
+  // One read after the transfer bound, with the flags at rest since the call
+  task automatic fs_expect(logic [3:0] flags, string what);
+    logic [7:0] value;
+    repeat (RING_TRANSFER_CYCLES) @(posedge ring_clk);
+    fs_read(value);
+    if (value !== {4'b0000, flags})
+      fail($sformatf("%s: FULLSCALE %h, expected %h", what, value, {4'b0000, flags}));
+  endtask
+
+  task automatic fs_clear();
+    ring_write(REG_CLEAR, 8'h04);
+    ring_settle();
+    fs_expected = '0;
+  endtask
+
+  // Beat of the current set, then the flags that it must leave
+  task automatic fs_beat_check(logic [159:0] data, string what);
+    if (fs_expected != 0)
+      fs_clear();
+    fs_push(data);
+    wait_loads(what);
+    wait_samples(what);
+    fs_expect(fs_expected, what);
+  endtask
+
+  // Finds the negedge of ring_clk from which a frame started at once puts
+  // byte 2 on a ring edge of the given residue modulo 3 and core phase
+  // window, 35 ns later
+  task automatic fs_align(int residue, real low, real high);
+    real phase;
+    do begin
+      @(negedge ring_clk);
+      phase = $realtime + 35.0 - fs_core_ns;
+      phase = phase - period_ns * $floor(phase / period_ns);
+    end while ((fs_ring_edge + 4) % 3 != residue || phase < low * period_ns
+               || phase > high * period_ns);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Values at and next to full scale
+  // --------------------------------------------------------------------------
+  task automatic fs_test_values();
+    set_shift(0);
+    fs_queue_set(FS_ISOLATED);
+    fs_push(fs_near(0));
+    fs_push(fs_near(1));
+    wait_loads("values");
+    wait_samples("values");
+    fs_expect(4'h0, "32,766 and -32,767 on every beam");
+
+    for (int v = 0; v < fs_value_count; v++)
+      for (int b = 0; b < fs_beam_count; b++)
+        for (int half = 0; half < 2; half++) begin
+          fs_beat_check(fs_isolated(v, b, half),
+                        $sformatf("beam %0d %s at %0d", b, half ? "Q" : "I", fs_values[v]));
+          if (fs_expected !== 4'b0001 << b)
+            fail($sformatf("values: the stimulus for beam %0d flags %b", b, fs_expected));
+        end
+
+    // Largest sums of the isolated set, clipped at SHIFT 0
+    fs_beat_check(fs_extreme(0), "beam 0 I at 523,000");
+    fs_beat_check(fs_extreme(1), "beam 3 Q at -524,000");
+    if (fs_expected !== 4'b1000)
+      fail("values: the last stimulus does not set beam 3 alone");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Clear with a full-scale value held
+  // --------------------------------------------------------------------------
+  task automatic fs_test_held();
+    fs_beat_check(fs_isolated(FS_PLUS, 2, 1), "held: beam 2 Q at 32,767");
+    fs_clear();
+    fs_expect(4'h0, "clear with beam 2 full scale in the rounding register");
+    repeat (4 * RING_TRANSFER_CYCLES) @(posedge ring_clk);
+    fs_expect(4'h0, "no beat after the clear");
+    fs_beat_check(fs_near(0), "beat below full scale after the clear");
+
+    // The flag follows the rounding register, not the beam port
+    bm_ready_forced = 1'b1;
+    @(negedge core_clk) bm_ready = 1'b0;
+    fs_push(fs_isolated(FS_MINUS, 1, 0));
+    wait_core(4 * LATENCY_EDGES);
+    if (bm_valid !== 1'b1)
+      fail("held: no beam beat waiting on bm_ready");
+    fs_expect(4'h2, "beam 1 beat waiting in the output buffer");
+    fs_clear();
+    fs_expect(4'h0, "clear while the beat waits");
+    @(negedge core_clk) bm_ready = 1'b1;
+    bm_ready_forced = 1'b0;
+    wait_samples("held beat");
+    fs_expect(4'h0, "held beat moved after the clear");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Set and clear on one edge
+  // --------------------------------------------------------------------------
+  // A CLEAR of bits 0 and 2 meets a load error and a beam 0 beat that set
+  // their flags on one edge, offset edges after the reference edge. Byte 2
+  // lands on one residue of the ring edges and one core phase in every
+  // trial, so the clear acts at the same offset each time. The flags must be
+  // kept or cleared together.
+  task automatic fs_clear_trial(int offset, output bit kept);
+    string      what;
+    logic [7:0] status;
+    logic [7:0] flags;
+    longint     event_edge;
+    what = $sformatf("clear against set, offset %0d", offset);
+    ld_hold = 1'b1;
+    smp_hold = 1'b1;
+    queue_load(CASE_BASIC, 0, 1'b0, 1);
+    fs_push(fs_isolated(FS_PLUS, 0, 0));
+    fs_align(0, 0.42, 0.55);
+    event_edge = fs_edge + offset;
+    fork
+      ring_frame(8'h00, {1'b1, REG_CLEAR}, 8'h05);
+      begin
+        if (fs_edge >= event_edge - LATENCY_EDGES - 1) begin
+          fail({what, ": offset too small for the beam latency"});
+          event_edge = fs_edge + LATENCY_EDGES + 2;
+        end
+        wait (fs_edge == event_edge - LATENCY_EDGES - 1);
+        smp_hold = 1'b0;
+        wait (fs_edge == event_edge - 1);
+        ld_hold = 1'b0;
+      end
+    join
+    wait_loads(what);
+    wait_samples(what);
+    if (fs_beam_edge != event_edge || fs_load_edge != event_edge)
+      fail($sformatf("%s: beam beat at edge %0d and load word at %0d, both planned at %0d", what,
+                     fs_beam_edge, fs_load_edge, event_edge));
+
+    repeat (RING_TRANSFER_CYCLES) @(posedge ring_clk);
+    ring_read(REG_STATUS, status);
+    fs_read(flags);
+    kept = flags[0];
+    if (flags !== 8'h00 && flags !== 8'h01)
+      fail($sformatf("%s: FULLSCALE %h, expected 00 or 01", what, flags));
+    if ((status & 8'h83) !== {7'b0, flags[0]})
+      fail($sformatf("%s: STATUS %h with FULLSCALE %h, load_error must follow the beam 0 flag", what,
+                     status, flags));
+    ring_write(REG_CLEAR, 8'h05);
+    ring_settle();
+    fs_expected = '0;
+    fs_expect(4'h0, {what, ", cleared"});
+    ring_expect_status(8'h03, 8'h00, {what, ", cleared"}, 1);
+  endtask
+
+  task automatic fs_test_same_edge();
+    bit kept;
+    int coarse;
+    int edge_at;
+    coarse = -1;
+    edge_at = -1;
+
+    // Steps of 8 edges, then every edge below the first that keeps the flags
+    for (int offset = 24; offset <= 128 && coarse < 0; offset += 8) begin
+      fs_clear_trial(offset, kept);
+      if (kept)
+        coarse = offset;
+    end
+    if (coarse <= 24) begin
+      fail($sformatf("same edge: the clear sweep found no edge (first kept at %0d)", coarse));
+      return;
+    end
+    for (int offset = coarse - 7; offset < coarse; offset++) begin
+      fs_clear_trial(offset, kept);
+      if (kept && edge_at < 0)
+        edge_at = offset;
+      if (!kept && edge_at >= 0)
+        fail($sformatf("same edge: flags cleared at offset %0d after kept at %0d", offset, edge_at));
+    end
+    if (edge_at < 0)
+      edge_at = coarse;
+
+    // The first offset that keeps the flags is the clear's own edge, since
+    // the offset before it clears them. Both are repeated to show that the
+    // clear edge stays in place.
+    fs_clear_trial(edge_at - 1, kept);
+    if (kept)
+      fail($sformatf("same edge: offset %0d kept the flags when repeated", edge_at - 1));
+    fs_clear_trial(edge_at, kept);
+    if (!kept)
+      fail($sformatf("same edge: offset %0d cleared the flags when repeated", edge_at));
+    note($sformatf("set and clear on one edge at offset %0d, flags kept there and cleared one edge earlier",
+                   edge_at));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // A clear acts exactly once
+  // --------------------------------------------------------------------------
+  task automatic fs_hold_check(logic [3:0] flags, string what);
+    for (int i = 0; i < 4; i++)
+      fs_expect(flags, $sformatf("%s, read %0d", what, i));
+  endtask
+
+  task automatic fs_test_once();
+    // The beat is released 5 to 14 ring cycles after byte 2 of the clear, so
+    // that it sets its flag after the clear has acted, and the flag must stay
+    for (int delay = RING_TRANSFER_CYCLES; delay <= 15; delay++) begin
+      string what;
+      what = $sformatf("beat %0d ring cycles after a clear", delay);
+      fs_beat_check(fs_isolated(FS_PLUS, 2, 0), {what, ", before"});
+      smp_hold = 1'b1;
+      fs_push(fs_isolated(FS_MINUS, 3, 1));
+      fork
+        ring_write(REG_CLEAR, 8'h04);
+        begin
+          repeat (3) @(negedge ring_clk);
+          repeat (delay) @(posedge ring_clk);
+          smp_hold = 1'b0;
+        end
+      join
+      wait_samples(what);
+      fs_expected = 4'b1000;
+      fs_hold_check(4'b1000, what);
+    end
+
+    // Delivered before a ring reset, with a flag set after it
+    fs_clear();
+    fs_beat_check(fs_isolated(FS_PLUS, 1, 1), "before a ring reset");
+    ring_reset();
+    ring_wait_live();
+    fs_hold_check(4'b0010, "clear delivered before a ring reset");
+    set_shift(0);
+
+    // Delivered before a core reset
+    fs_clear();
+    core_reset();
+    fs_expected = '0;
+    fs_queue_set(fs_kind);
+    fs_beat_check(fs_isolated(FS_MINUS, 0, 1), "after a core reset");
+    fs_hold_check(4'b0001, "clear delivered before a core reset");
+
+    // Written during a core reset
+    fork
+      core_reset(4 * core_reset_cycles);
+      begin
+        wait (core_rst_n === 1'b0);
+        ring_write(REG_CLEAR, 8'h04);
+      end
+    join
+    fs_expected = '0;
+    fs_queue_set(fs_kind);
+    fs_beat_check(fs_isolated(FS_OVER, 2, 1), "after a clear written in a core reset");
+    fs_hold_check(4'b0100, "clear written during a core reset");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Reads right after a flag change
+  // --------------------------------------------------------------------------
+  // The beam 0 beat sets its flag on the last core edge at least 2 ns before
+  // ring edge Q1. Four reads run back to back with byte 2 on Q1, Q4, Q7 and
+  // Q10, or one edge later. Trials on each residue modulo 3 place the change
+  // at every point of the status transfer.
+  task automatic fs_change_trial(int trial);
+    string      what;
+    logic [7:0] bytes [$];
+    longint     change_edge;
+    realtime    edge_ns;
+    realtime    change_ns;
+    int         late;
+    late = (trial >= 3);
+    what = $sformatf("flag change trial %0d, first read on Q%0d", trial, late ? 2 : 1);
+    if (fs_expected != 0) begin
+      fs_clear();
+      fs_expect(4'h0, {what, ", before"});
+    end
+    smp_hold = 1'b1;
+    fs_push(fs_isolated(FS_PLUS, 0, 0));
+    do
+      @(negedge ring_clk);
+    while (fs_ring_edge % 3 != trial % 3);
+
+    edge_ns = $realtime + 35.0;
+    change_edge = fs_edge + longint'($floor((edge_ns - 2.0 - fs_core_ns) / period_ns));
+    change_ns = fs_core_ns + real'(change_edge - fs_edge) * period_ns;
+    repeat (4) begin
+      bytes.push_back(8'h00);
+      bytes.push_back({1'b0, REG_FULLSCALE});
+      bytes.push_back($urandom);
+    end
+    ring_replies.delete();
+    fork
+      begin
+        if (late)
+          @(negedge ring_clk);
+        ring_send(bytes);
+      end
+      begin
+        wait (fs_edge == change_edge - LATENCY_EDGES - 1);
+        smp_hold = 1'b0;
+      end
+    join
+    wait_samples(what);
+    if (fs_beam_edge != change_edge)
+      fail($sformatf("%s: beam beat at edge %0d, planned at %0d", what, fs_beam_edge, change_edge));
+    note($sformatf("%s: flag set %0.3f ns before Q1, replies %p", what, edge_ns - change_ns,
+                   ring_replies));
+    if (ring_replies.size() != 4) begin
+      fail($sformatf("%s: %0d FULLSCALE replies, expected 4", what, ring_replies.size()));
+    end else begin
+      if (ring_replies[0] !== 8'h00)
+        fail($sformatf("%s: FULLSCALE %h on ring edge Q%0d, expected the old 00", what,
+                       ring_replies[0], late ? 2 : 1));
+      if (ring_replies[1] !== 8'h00 && ring_replies[1] !== 8'h01)
+        fail($sformatf("%s: FULLSCALE %h on the second read, expected 00 or 01", what,
+                       ring_replies[1]));
+      if (ring_replies[2] !== 8'h01 || ring_replies[3] !== 8'h01)
+        fail($sformatf("%s: FULLSCALE %h and %h more than six ring cycles after the change, expected 01",
+                       what, ring_replies[2], ring_replies[3]));
+    end
+    fs_clear();
+    fs_expect(4'h0, {what, ", cleared"});
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Clipping against SHIFT
+  // --------------------------------------------------------------------------
+  // At every SHIFT that can clip (0 to 10) the bound sums and their
+  // neighbours, on I at even and Q at odd SHIFT, then the bound sums of the
+  // SHIFT below, which must set nothing
+  task automatic fs_test_shifts();
+    logic [159:0] last_top;
+    logic [159:0] last_bottom;
+    set_shift(0);
+    fs_clear();
+    fs_queue_set(FS_RANGE);
+    for (int shift = 0; shift < fs_shift_count; shift++) begin
+      set_shift(shift);
+      if (shift > 0) begin
+        if (fs_flags_for(last_top) != 0 || fs_flags_for(last_bottom) != 0)
+          fail($sformatf("shifts: bound beats of SHIFT %0d flag at SHIFT %0d", shift - 1, shift));
+        fs_beat_check(last_top, $sformatf("SHIFT %0d, top bound of SHIFT %0d", shift, shift - 1));
+        fs_beat_check(last_bottom, $sformatf("SHIFT %0d, bottom bound of SHIFT %0d", shift, shift - 1));
+      end
+      if (shift <= 10) begin
+        int half;
+        half = shift % 2;
+        for (int which = FS_AT_TOP; which < FS_AT_TOP + fs_bound_count; which++) begin
+          logic [159:0] data;
+          logic [127:0] beams;
+          logic [15:0]  value;
+          data = fs_bound_beat(shift, which, half);
+          beams = fs_beams(FS_RANGE, data, shift);
+          value = beams[16 * half +: 16];
+          if (value !== ((which == FS_AT_TOP) ? 16'h7FFF : (which == FS_BELOW_TOP) ? 16'h7FFE
+                         : (which == FS_AT_BOTTOM) ? 16'h8000 : 16'h8001))
+            fail($sformatf("shifts: bound stimulus %0d at SHIFT %0d gives %h on beam 0", which, shift,
+                           value));
+          fs_beat_check(data, $sformatf("SHIFT %0d, bound %0d", shift, which));
+        end
+        last_top = fs_bound_beat(shift, FS_AT_TOP, half);
+        last_bottom = fs_bound_beat(shift, FS_AT_BOTTOM, half);
+      end
+    end
+
+    // Nothing clips at SHIFT 15, even with the largest sums
+    set_shift(15);
+    fs_beat_check(fs_wide(0), "SHIFT 15, I at 5 * 10^7");
+    fs_beat_check(fs_wide(1), "SHIFT 15, Q at -5 * 10^7");
+    fs_beat_check(fs_wide(2), "SHIFT 15, I and Q at 2.5 * 10^7");
+    if (fs_expected != 0)
+      fail("shifts: the SHIFT 15 stimuli clip");
+    set_shift(10);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Writes to FULLSCALE
+  // --------------------------------------------------------------------------
+  task automatic fs_test_writes();
+    fs_beat_check(fs_bound_beat(10, FS_AT_TOP, 0), "flags for writes");
+    if (fs_expected !== 4'b0101)
+      fail("writes: the top bound does not set beams 0 and 2");
+    foreach (ring_patterns[i]) begin
+      ring_write(REG_FULLSCALE, ring_patterns[i]);
+      fs_expect(4'b0101, $sformatf("after writing %h to FULLSCALE", ring_patterns[i]));
+    end
+    ring_write(REG_FULLSCALE, 8'h00);
+    ring_write(REG_FULLSCALE, 8'h0F);
+    fs_expect(4'b0101, "after two writes to FULLSCALE");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // SHIFT, enable and BIST leave the flags
+  // --------------------------------------------------------------------------
+  // After the beat moves, smp_ready stays low for SLOTS edges and is then
+  // high until the core takes enable 0 or starts BIST, so the last edge with
+  // smp_ready high tells whether the beat was still in flight then.
+  task automatic fs_in_flight(string what, longint released, output bit moved, output bit flying);
+    wait_core(3 * LATENCY_EDGES);
+    moved = (fs_sample_edge > released);
+    flying = moved && fs_ready_edge < fs_sample_edge + LATENCY_EDGES;
+    note($sformatf("%s: beat moved %b at edge %0d, smp_ready last high at edge %0d", what, moved,
+                   fs_sample_edge - released, fs_ready_edge - released));
+  endtask
+
+  task automatic fs_enable_trial(int delay, output bit flying);
+    string  what;
+    longint released;
+    bit     moved;
+    what = $sformatf("enable falls, beat %0d edges after byte 2", delay);
+    if (fs_expected != 0)
+      fs_clear();
+    smp_hold = 1'b1;
+    fs_push(fs_bound_beat(10, FS_AT_TOP, 0));
+    fork
+      ring_write(REG_CTRL, 8'h00);
+      begin
+        repeat (3) @(negedge ring_clk);
+        @(posedge ring_clk);
+        wait_core(delay);
+        released = fs_edge;
+        smp_hold = 1'b0;
+      end
+    join
+    fs_in_flight(what, released, moved, flying);
+    if (!moved)
+      fs_expected = '0;
+    ring_settle();
+    fs_expect(fs_expected, what);
+    ring_write(REG_CTRL, 8'h01);
+    wait_samples(what);
+    fs_expected = 4'b0101;
+    fs_expect(4'b0101, {what, ", enabled again"});
+  endtask
+
+  task automatic fs_bist_trial(real lead_ns, output bit flying, output longint start_edge);
+    string  what;
+    longint released;
+    bit     moved;
+    logic [7:0] status;
+    what = $sformatf("BIST starts, beat %0.1f ns before the update", lead_ns);
+    if (fs_expected != 0)
+      fs_clear();
+    smp_hold = 1'b1;
+    fs_push(fs_bound_beat(10, FS_AT_BOTTOM, 1));
+
+    // The DR update lands 20 ns after the rising edge that enters Exit2-DR
+    fork
+      bist_write_start(1'b1, 1'b1);
+      begin
+        wait (tap_paused);
+        tap_resume = 1'b1;
+        wait (tap_state == EX2_DR);
+        tap_resume = 1'b0;
+        #(20.0 - lead_ns);
+        @(posedge core_clk);
+        released = fs_edge;
+        smp_hold = 1'b0;
+      end
+    join
+    fs_in_flight(what, released, moved, flying);
+    start_edge = fs_ready_edge - released;
+    if (!moved) begin
+      fs_expected = '0;
+      drop_samples();
+    end
+    wait_bist_running(what);
+    set_active = 1'b0;
+    swap_pending = 1'b0;
+    resync = 1'b1;
+    load_word = 0;
+    fs_expect(fs_expected, {what, ", during the run"});
+    wait_bist_done(what);
+    fs_expect(fs_expected, {what, ", after the run"});
+    bist_write_start(1'b0);
+    ring_read(REG_STATUS, status);
+    if (status[5] !== 1'b1)
+      fail($sformatf("%s: STATUS %h without bist_done", what, status));
+    fs_queue_set(fs_kind);
+  endtask
+
+  task automatic fs_test_leave();
+    bit     flying;
+    int     in_flight;
+    longint start_edge;
+    real    lead;
+
+    // SHIFT changes
+    fs_beat_check(fs_bound_beat(10, FS_AT_TOP, 0), "flags before SHIFT changes");
+    set_shift(11);
+    fs_expect(4'b0101, "after SHIFT 10 to 11");
+    set_shift(10);
+    fs_expect(4'b0101, "after SHIFT 11 to 10");
+
+    // A value held below full scale that the next SHIFT would clip
+    fs_beat_check(fs_bound_beat(10, FS_BELOW_TOP, 0), "32,766 held before a SHIFT change");
+    set_shift(9);
+    fs_expect(4'h0, "SHIFT 9 with 32,766 of SHIFT 10 held");
+    set_shift(10);
+
+    // Enable low
+    fs_beat_check(fs_bound_beat(10, FS_AT_BOTTOM, 0), "flags before enable low");
+    ring_write(REG_CTRL, 8'h00);
+    ring_settle();
+    fs_hold_check(4'hF, "enable low");
+    ring_write(REG_CTRL, 8'h01);
+    ring_settle();
+    fs_expect(4'hF, "enable high again");
+
+    // Beats in flight when the enable falls
+    in_flight = 0;
+    for (int delay = 0; delay <= 64; delay += 8) begin
+      fs_enable_trial(delay, flying);
+      in_flight += flying;
+    end
+    if (in_flight == 0)
+      fail("enable: no trial had its beat in flight when the enable fell");
+
+    // Beats in flight when BIST starts. The second trial releases its beat
+    // SLOTS + 1 edges before the run start seen in the first.
+    in_flight = 0;
+    lead = 0.0;
+    for (int trial = 0; trial < 2; trial++) begin
+      fs_bist_trial((lead > 19.0) ? 19.0 : lead, flying, start_edge);
+      in_flight += flying;
+      lead = real'(SLOTS + 1 - start_edge) * period_ns;
+      fs_beat_check(fs_bound_beat(10, FS_AT_TOP, 1), $sformatf("after BIST trial %0d", trial));
+    end
+    if (in_flight == 0)
+      fail("BIST: no trial had its beat in flight when the run started");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Core and ring resets
+  // --------------------------------------------------------------------------
+  // Reads in the reset start two ring edges after it, once a status transfer
+  // in flight has landed
+  task automatic fs_reads_in_core_reset(int reads, output logic [7:0] value);
+    logic [7:0] again;
+    wait (core_rst_n === 1'b0);
+    repeat (2) @(posedge ring_clk);
+    fs_read(value);
+    for (int i = 1; i < reads; i++) begin
+      fs_read(again);
+      if (again !== value)
+        fail($sformatf("core reset: FULLSCALE %h, then %h within the reset", value, again));
+    end
+  endtask
+
+  // First access after the core reset, then the bound
+  task automatic fs_after_core_reset(logic [7:0] kept, string what);
+    logic [7:0] value;
+    fs_read(value);
+    if (value !== kept && value !== 8'h00)
+      fail($sformatf("%s: FULLSCALE %h right after the release, expected %h or 00", what, value, kept));
+    fs_expect(4'h0, {what, ", after the release"});
+  endtask
+
+  task automatic fs_test_core_resets();
+    logic [7:0] value;
+
+    // Mid-traffic, with the set reload offered through the reset
+    fs_clear();
+    for (int i = 0; i < 40; i++)
+      fs_push(fs_bound_beat(10, (i % 2) ? FS_AT_BOTTOM : FS_AT_TOP, i % 2));
+    wait_served(samples_pushed - 40 + 20);
+    fork
+      core_reset(5 * core_reset_cycles);
+      fs_reads_in_core_reset(2, value);
+      begin
+        wait (core_rst_n === 1'b0);
+        wait_core(1);
+        fs_queue_set(fs_kind);
+      end
+    join
+    if (value !== 8'h0F)
+      fail($sformatf("core reset mid-traffic: FULLSCALE %h during the reset, expected 0F", value));
+    fs_after_core_reset(value, "core reset mid-traffic");
+    drop_samples();
+    fs_expected = '0;
+    fs_need_first = 1'b1;
+    fs_beat_check(fs_bound_beat(10, FS_AT_TOP, 0), "after a core reset mid-traffic");
+
+    // At each phase of the status transfer after a change
+    for (int offset = 0; offset < 36; offset += 3) begin
+      string what;
+      what = $sformatf("core reset %0d edges after a change", offset);
+      fs_clear();
+      fs_expect(4'h0, {what, ", before"});
+      fs_push(fs_bound_beat(10, FS_AT_BOTTOM, 0));
+      wait_samples(what);
+      fork
+        begin
+          wait_core(offset);
+          core_reset(5 * core_reset_cycles);
+        end
+        fs_reads_in_core_reset(2, value);
+      join
+      if (value !== 8'h00 && value !== 8'h0F)
+        fail($sformatf("%s: FULLSCALE %h during the reset, expected 00 or 0F", what, value));
+      fs_after_core_reset(value, what);
+      fs_expected = '0;
+      fs_queue_set(fs_kind);
+      fs_beat_check(fs_bound_beat(10, FS_AT_TOP, 0), {what, ", reloaded"});
+    end
+  endtask
+
+  task automatic fs_after_ring_reset(logic [7:0] allowed, string what);
+    logic [7:0] value;
+    ring_wait_live();
+    fs_read(value);
+    if (value !== allowed && value !== 8'h00)
+      fail($sformatf("%s: FULLSCALE %h in the first read after the release, expected %h or 00", what,
+                     value, allowed));
+    fs_expect(allowed[3:0], {what, ", after the release"});
+  endtask
+
+  task automatic fs_test_ring_resets();
+    // Mid-traffic
+    fs_clear();
+    for (int i = 0; i < 40; i++)
+      fs_push(fs_bound_beat(10, FS_AT_TOP, i % 2));
+    wait_served(samples_pushed - 40 + 20);
+    ring_reset();
+    fs_after_ring_reset(8'h05, "ring reset mid-traffic");
+    wait_samples("ring reset mid-traffic");
+    fs_expect(4'b0101, "ring reset mid-traffic, beats done");
+
+    // At each ring cycle of the status transfer after a change from 05 to 0F
+    for (int offset = 0; offset < 8; offset++) begin
+      string what;
+      what = $sformatf("ring reset %0d ring cycles after a change", offset);
+      fs_beat_check(fs_bound_beat(10, FS_AT_TOP, 0), {what, ", before"});
+      fs_push(fs_bound_beat(10, FS_AT_BOTTOM, 0));
+      wait_samples(what);
+      repeat (offset) @(posedge ring_clk);
+      ring_reset(RING_RESET_CYCLES, 1000 + $urandom_range(8000));
+      fs_after_ring_reset(8'h0F, what);
+    end
+
+    // Both resets: the flags are gone on both sides, so every read gives 00
+    for (int order = 0; order < 2; order++) begin
+      string      what;
+      logic [7:0] value;
+      what = order ? "core released after the ring" : "ring released after the core";
+      fs_beat_check(fs_bound_beat(10, FS_AT_BOTTOM, 1), {what, ", before"});
+      fork
+        core_reset((order ? 6 : 1) * core_reset_cycles);
+        ring_reset(order ? RING_RESET_CYCLES : 8);
+      join
+      ring_wait_live();
+      for (int i = 0; i < 3; i++) begin
+        fs_read(value);
+        if (value !== 8'h00)
+          fail($sformatf("both resets, %s: FULLSCALE %h in read %0d, expected 00", what, value, i));
+      end
+      fs_expected = '0;
+      fs_queue_set(fs_kind);
+      fs_beat_check(fs_bound_beat(10, FS_AT_TOP, 0), {what, ", reloaded"});
+    end
+  endtask
+
+  // Each part runs in a fork of its own, which the simulator compiles as a
+  // function of its own, so that no single function grows too large to
+  // compile in reasonable time
+  task automatic test_fullscale();
+    start_clean();
+    fs_init();
+    fork fs_test_values(); join
+    fork fs_test_held(); join
+    fork fs_test_same_edge(); join
+    fork fs_test_once(); join
+    fork
+      for (int trial = 0; trial < 6; trial++)
+        fs_change_trial(trial);
+    join
+    fork fs_test_shifts(); join
+    fork fs_test_writes(); join
+    fork fs_test_leave(); join
+    fork fs_test_core_resets(); join
+    fork fs_test_ring_resets(); join
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -2278,6 +3360,7 @@
         "ring":       test_ring();
         "tap":        test_tap();
         "bist":       test_bist();
+        "fullscale":  test_fullscale();
         default:      fail($sformatf("unknown test %s", test_name));
       endcase
     end
