// ============================================================================
// chives_dbf_tb.sv - self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module chives_dbf_tb;
  import chives_pkg::*;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================
  localparam int LATENCY_EDGES    = SLOTS + 9;
  localparam int OUTSTANDING_MAX  = 4;
  localparam int CASE_COUNT       = 6;
  localparam int CASE_SAMPLES_MAX = 8192;
  localparam int CASE_LOADS_MAX   = 8;
  localparam int META_WORDS       = 5 + CASE_LOADS_MAX;
  localparam int SAMPLE_CAPACITY  = 16384;
  localparam int LOAD_CAPACITY    = 24 * LOAD_WORDS;
  localparam int STATUS_BITS      = 2 + 2 * BEAMS + LANES;

  // Minimum reset lengths
  localparam real CORE_RESET_NS     = 40.0;
  localparam int  RING_RESET_CYCLES = 2;
  localparam real TAP_RESET_NS      = 10.0;

  // ring_clk edges after ring_rst_n release before a low ring_in_valid arms the node
  localparam int RING_RELEASE_EDGES = 2;

  // ring_clk cycles from a write's byte 2 to its use in the core
  localparam int RING_TRANSFER_CYCLES = 6;

  // Edges from the last beam of the BIST drain to the first load word
  localparam int BIST_RUN_EDGES = 2566;

  localparam logic [31:0] IDCODE = 32'h0DB4_0001;

  localparam logic [6:0] REG_ID     = 7'h00;
  localparam logic [6:0] REG_CTRL   = 7'h01;
  localparam logic [6:0] REG_SHIFT  = 7'h02;
  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_CLEAR  = 7'h04;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam int CASE_BASIC    = 0;
  localparam int CASE_WORKLOAD = 1;
  localparam int CASE_WRAP     = 2;
  localparam int CASE_SHORT    = 3;
  localparam int CASE_SWAP     = 4;
  localparam int CASE_OVERFLOW = 5;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         core_clk;
  logic         core_rst_n;
  logic         smp_valid;
  logic         smp_first;
  logic [159:0] smp_data;
  logic         smp_ready;
  logic         ld_valid;
  logic         ld_last;
  logic [63:0]  ld_data;
  logic         ld_ready;
  logic         bm_valid;
  logic         bm_first;
  logic [127:0] bm_data;
  logic         bm_ready;
  logic         dlb_in_valid;
  logic [255:0] dlb_in_data;
  logic         dlb_out_valid;
  logic [255:0] dlb_out_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  chives_dbf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready),
    .ld_valid       (ld_valid),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready),
    .bm_valid       (bm_valid),
    .bm_first       (bm_first),
    .bm_data        (bm_data),
    .bm_ready       (bm_ready),
    .dlb_in_valid   (dlb_in_valid),
    .dlb_in_data    (dlb_in_data),
    .dlb_out_valid  (dlb_out_valid),
    .dlb_out_data   (dlb_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .tap_tdo_en     (tap_tdo_en),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control and error reporting
  // ==========================================================================
  string test_name;
  int    seed;
  int    error_count;
  real   period_ns;
  int    core_reset_cycles;

  // Errors are printed here and raised once at the end, because the
  // simulator stops on the first $error
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (error_count == 26)
      $display("further errors are counted but not printed");
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  bit tck_running;

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    core_clk = 1'b0;
    #0.237;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.119;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // TCK stops low, so a stopped TAP sees no edge
  initial begin
    tap_tck = 1'b0;
    #7.391;
    forever begin
      #10.0;
      if (tap_tck)
        tap_tck = 1'b0;
      else if (tck_running)
        tap_tck = 1'b1;
    end
  end

  // ==========================================================================
  // Test vectors
  // ==========================================================================
  logic [163:0] sample_mem [SAMPLE_CAPACITY];
  logic [131:0] beam_mem   [SAMPLE_CAPACITY];
  logic [63:0]  load_mem   [LOAD_CAPACITY];
  logic [31:0]  meta_mem   [CASE_COUNT][META_WORDS];
  int           sample_base [CASE_COUNT];
  int           load_base   [CASE_COUNT];

  logic [163:0] file_samples [CASE_SAMPLES_MAX];
  logic [131:0] file_beams   [CASE_SAMPLES_MAX];
  logic [63:0]  file_loads   [CASE_LOADS_MAX * LOAD_WORDS];
  logic [31:0]  file_meta    [META_WORDS];

  logic [7:0] ring_patterns [4] = '{8'hFF, 8'h00, 8'hA5, 8'h5A};
  logic [3:0] bypass_codes [5] = '{4'b1111, 4'b0000, 4'b0110, 4'b1010, 4'b1110};
  int         bist_leads [6] = '{1, 3, 6, 9, 13, 18};

  string case_names [CASE_COUNT] = '{"basic", "workload", "wrap", "short", "swap", "overflow"};

  function automatic int case_samples(int c);
    return int'(meta_mem[c][1]);
  endfunction

  function automatic int case_loads(int c);
    return int'(meta_mem[c][4]);
  endfunction

  function automatic int case_shift(int c);
    return int'(meta_mem[c][3]);
  endfunction

  function automatic int case_use(int c, int load);
    return (meta_mem[c][5 + load] == 32'hFFFF_FFFF) ? -1 : int'(meta_mem[c][5 + load]);
  endfunction

  function automatic bit case_first(int c, int index);
    return sample_mem[sample_base[c] + index][160];
  endfunction

  task automatic read_cases();
    int samples_total;
    int loads_total;
    samples_total = 0;
    loads_total = 0;
    for (int c = 0; c < CASE_COUNT; c++) begin
      string directory;
      directory = {"tests/cases/", case_names[c], "/"};
      for (int i = 0; i < META_WORDS; i++)
        file_meta[i] = 32'hFFFF_FFFF;
      file_meta[0] = '0;
      $readmemh({directory, "meta.hex"}, file_meta);
      if (file_meta[0] == 0 || file_meta[1] == 0 || file_meta[1] != file_meta[2]
          || file_meta[0] != file_meta[4] * LOAD_WORDS || file_meta[4] > CASE_LOADS_MAX
          || file_meta[1] > CASE_SAMPLES_MAX) begin
        fail($sformatf("case %s: meta.hex unreadable or out of range", case_names[c]));
        continue;
      end
      if (samples_total + int'(file_meta[1]) > SAMPLE_CAPACITY
          || loads_total + int'(file_meta[0]) > LOAD_CAPACITY) begin
        fail("test vectors exceed the bench's storage");
        continue;
      end
      for (int i = 0; i < META_WORDS; i++)
        meta_mem[c][i] = file_meta[i];
      // All ones cannot be read from a sample or beam line, whose top three
      // bits are zero, so it marks lines that the files did not fill
      for (int i = 0; i < int'(file_meta[1]); i++) begin
        file_samples[i] = '1;
        file_beams[i] = '1;
      end
      for (int i = 0; i < int'(file_meta[0]); i++)
        file_loads[i] = '1;
      $readmemh({directory, "samples.hex"}, file_samples);
      $readmemh({directory, "beams.hex"}, file_beams);
      $readmemh({directory, "loads.hex"}, file_loads);
      if (file_samples[file_meta[1] - 1] === '1 || file_beams[file_meta[1] - 1] === '1
          || file_loads[file_meta[0] - 1] === '1 || $isunknown(file_samples[file_meta[1] - 1])
          || $isunknown(file_beams[file_meta[1] - 1]))
        fail($sformatf("case %s: vector file shorter than meta.hex says", case_names[c]));
      sample_base[c] = samples_total;
      load_base[c] = loads_total;
      for (int i = 0; i < int'(file_meta[1]); i++) begin
        sample_mem[samples_total + i] = file_samples[i];
        beam_mem[samples_total + i] = file_beams[i];
      end
      for (int i = 0; i < int'(file_meta[0]); i++)
        load_mem[loads_total + i] = file_loads[i];
      samples_total += int'(file_meta[1]);
      loads_total += int'(file_meta[0]);
    end
  endtask

  // ==========================================================================
  // Core-side scoreboard state
  // ==========================================================================
  typedef struct {
    logic [159:0] data;
    bit           first;
    int           beam_index;
    int           need_loads;
    bit           pair;
    int           serial;
  } sample_item_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    int          need_samples;
    bit          pair;
    bit          closing;
  } load_item_t;

  typedef struct {
    logic [131:0] beam;
    bit           check;
    longint       moved;
    longint       stalls;
    int           serial;
  } beam_expect_t;

  sample_item_t smp_queue [$];
  load_item_t   ld_queue  [$];
  beam_expect_t bm_queue  [$];

  longint cycle;
  longint stall_count;
  int     samples_moved;
  int     samples_pushed;
  int     loads_done;
  int     loads_pushed;
  int     beams_moved;
  int     beams_discarded;
  int     smp_gate_waits;
  int     last_moved_serial;
  string  first_gate_wait;
  int     smp_stop_serial;
  longint last_sample_move;
  longint last_load_done;
  bit     step_moved_now;
  int     load_words_moved;
  longint pair_sample_edge;
  longint pair_load_edge;
  logic   pair_load_smp_ready;
  longint last_beam_move;
  longint ld_ready_rise;
  bit     ld_ready_before;
  bit     last_discarded;

  bit     smp_pending;
  bit     ld_pending;
  bit     smp_hold;
  bit     ld_hold;
  int     smp_gap_percent;
  int     ld_gap_percent;
  int     bm_ready_mode;
  int     bm_ready_percent;
  bit     bm_ready_forced;
  int     bus_mode;

  // The bench's view of the set logic, from the moves it has seen
  bit     set_active;
  bit     swap_pending;
  bit     resync;
  int     load_word;
  bit     core_in_reset;
  longint core_release_cycle;

  // Latency and interval records
  bit     measure;
  int     max_latency;
  int     min_latency;
  int     checked_latencies;
  longint beam_cycles [$];

  // Bus history
  logic [256:0] bus_history [3];

  // Held beam beat
  bit           bm_held;
  logic [128:0] bm_held_value;

  task automatic scoreboard_reset();
    ld_queue.delete();
    ld_pending = 1'b0;
    ld_valid = 1'b0;
    ld_last = 1'b0;
    loads_done = loads_pushed;
    set_active = 1'b0;
    swap_pending = 1'b0;
    resync = 1'b1;
    load_word = 0;
    last_sample_move = 0;
  endtask

  // ==========================================================================
  // Core-clock monitor
  // ==========================================================================
  always @(posedge core_clk) begin
    bit reset_now;
    cycle = cycle + 1;
    reset_now = (core_rst_n !== 1'b1);

    // Beam beats. A beat already offered may move at the first edge of a
    // core reset; the reset clears the rest at that edge. Nothing is judged
    // before the power-up reset has been released.
    if (core_release_cycle == 0) begin
      bm_held = 1'b0;
    end else if (bm_valid === 1'b1 && bm_ready === 1'b1) begin
      if (reset_now && core_in_reset)
        fail("beam beat moved while core_rst_n was asserted");
      if (bm_queue.size() == 0) begin
        fail($sformatf("beam beat %h with none expected", {bm_first, bm_data}));
      end else begin
        beam_expect_t expect_beam;
        int latency;
        expect_beam = bm_queue.pop_front();
        if (expect_beam.check && {3'b000, bm_first, bm_data} !== expect_beam.beam)
          fail($sformatf("beam of sample serial %0d: got first %b data %h, expected first %b data %h",
                         expect_beam.serial, bm_first, bm_data, expect_beam.beam[128],
                         expect_beam.beam[127:0]));
        latency = int'(cycle - expect_beam.moved);
        if (expect_beam.stalls == stall_count) begin
          checked_latencies++;
          if (latency > LATENCY_EDGES)
            fail($sformatf("latency %0d of sample serial %0d exceeds %0d without backpressure",
                           latency, expect_beam.serial, LATENCY_EDGES));
          if (measure && latency > max_latency)
            max_latency = latency;
          if (measure && latency < min_latency)
            min_latency = latency;
        end
        if (measure)
          beam_cycles.push_back(cycle);
      end
      beams_moved++;
      last_beam_move = cycle;
      bm_held = 1'b0;
    end else if (bm_valid === 1'b1 && !reset_now) begin
      if (bm_held && {bm_first, bm_data} !== bm_held_value)
        fail("bm_first or bm_data changed while the beat was held");
      bm_held = 1'b1;
      bm_held_value = {bm_first, bm_data};
    end else if (bm_held && !reset_now) begin
      fail("bm_valid dropped before the held beat moved");
      bm_held = 1'b0;
    end
    if (reset_now) begin
      bm_queue.delete();
      bm_held = 1'b0;
    end
    if (bm_ready !== 1'b1)
      stall_count++;
    if (ld_ready === 1'b1 && !ld_ready_before)
      ld_ready_rise = cycle;
    ld_ready_before = (ld_ready === 1'b1);

    // Step words and sample beats never share a ready cycle
    step_moved_now = 1'b0;
    if (!reset_now && load_word >= CKPT_WORDS && ld_ready === 1'b1 && smp_ready === 1'b1)
      fail($sformatf("ld_ready for step word %0d and smp_ready high in one cycle", load_word));

    // Load words
    if (ld_valid === 1'b1 && ld_ready === 1'b1) begin
      load_item_t item;
      step_moved_now = (load_word >= CKPT_WORDS);
      load_words_moved++;
      if (reset_now)
        fail("load word moved while core_rst_n was asserted");
      if (ld_queue.size() > 0) begin
        item = ld_queue.pop_front();
        if (item.closing)
          loads_done++;
        if (item.pair) begin
          pair_load_edge = cycle;
          pair_load_smp_ready = smp_ready;
        end
      end
      if (swap_pending)
        fail("load word accepted while a swap is pending");
      if (ld_last !== (load_word == LOAD_WORDS - 1)) begin
        load_word = 0;
      end else if (ld_last) begin
        load_word = 0;
        last_load_done = cycle;
        if (set_active)
          swap_pending = 1'b1;
        set_active = 1'b1;
      end else begin
        load_word++;
      end
      ld_pending = 1'b0;
    end

    // Sample beats
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      sample_item_t item;
      if (reset_now)
        fail("sample beat moved while core_rst_n was asserted");
      if (!set_active)
        fail("sample beat accepted with no valid set");
      if (last_sample_move > 0 && !last_discarded && cycle - last_sample_move < SLOTS)
        fail($sformatf("sample beats moved %0d edges apart, fewer than SLOTS",
                       cycle - last_sample_move));
      if (step_moved_now)
        fail("a step word and a sample beat moved on one edge");
      item = smp_queue.pop_front();
      samples_moved++;
      if (item.pair)
        pair_sample_edge = cycle;
      last_sample_move = cycle;
      last_moved_serial = item.serial;
      if (item.first && swap_pending && last_load_done != cycle)
        swap_pending = 1'b0;
      last_discarded = resync && !item.first;
      if (last_discarded) begin
        beams_discarded++;
      end else begin
        beam_expect_t expect_beam;
        resync = 1'b0;
        expect_beam.beam = (item.beam_index >= 0) ? beam_mem[item.beam_index] : '0;
        expect_beam.check = (item.beam_index >= 0);
        expect_beam.moved = cycle;
        expect_beam.stalls = stall_count;
        expect_beam.serial = item.serial;
        bm_queue.push_back(expect_beam);
      end
      smp_pending = 1'b0;
    end

    // Outstanding subcarriers never exceed the output buffer
    if (bm_queue.size() > OUTSTANDING_MAX)
      fail($sformatf("%0d subcarriers outstanding, more than the output buffer holds",
                     bm_queue.size()));

    // Pass-through bus, two edges of delay
    if (cycle > 3) begin
      if (dlb_out_valid !== bus_history[1][256])
        fail($sformatf("dlb_out_valid %b, expected %b", dlb_out_valid, bus_history[1][256]));
      else if (dlb_out_data !== bus_history[1][255:0])
        fail("dlb_out_data differs from the word two edges earlier");
    end
    bus_history[1] = bus_history[0];
    bus_history[0] = {dlb_in_valid, dlb_in_data};

    // Control outputs known once reset has acted
    if (!reset_now && cycle - core_release_cycle > 4 && core_release_cycle > 0
        && $isunknown({smp_ready, ld_ready, bm_valid}))
      fail("smp_ready, ld_ready or bm_valid unknown after reset");

    core_in_reset = reset_now;
  end

  // ==========================================================================
  // Core-clock drivers
  // ==========================================================================
  function automatic bit sample_offerable();
    if (smp_queue.size() == 0 || smp_hold || smp_queue[0].serial >= smp_stop_serial)
      return 1'b0;
    if (loads_done < smp_queue[0].need_loads)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit load_offerable();
    if (ld_queue.size() == 0 || ld_hold)
      return 1'b0;
    if (last_moved_serial < ld_queue[0].need_samples)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    bit pair_head;

    // Beam backpressure
    if (!bm_ready_forced) begin
      case (bm_ready_mode)
        0: bm_ready = 1'b1;
        1: bm_ready = 1'b0;
        default: bm_ready = ($urandom_range(99) >= bm_ready_percent);
      endcase
    end

    // Last load word and a first sample, offered in one cycle
    pair_head = !smp_pending && !ld_pending && sample_offerable() && load_offerable()
                && smp_queue[0].pair && ld_queue[0].pair;
    if (pair_head) begin
      smp_valid = 1'b1;
      smp_first = smp_queue[0].first;
      smp_data = smp_queue[0].data;
      smp_pending = 1'b1;
      ld_valid = 1'b1;
      ld_last = ld_queue[0].last;
      ld_data = ld_queue[0].data;
      ld_pending = 1'b1;
    end else begin

      // Samples
      if (!smp_pending) begin
        if (smp_queue.size() > 0 && !smp_hold && set_active
            && loads_done < smp_queue[0].need_loads) begin
          if (smp_gate_waits == 0)
            first_gate_wait = $sformatf("from %0.3f ns before sample serial %0d", $realtime,
                                        smp_queue[0].serial);
          smp_gate_waits++;
        end
        if (sample_offerable() && !smp_queue[0].pair
            && (smp_gap_percent == 0 || $urandom_range(99) >= smp_gap_percent)) begin
          smp_valid = 1'b1;
          smp_first = smp_queue[0].first;
          smp_data = smp_queue[0].data;
          smp_pending = 1'b1;
        end else begin
          smp_valid = 1'b0;
          smp_first = $urandom_range(1);
          smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end

      // Load words
      if (!ld_pending) begin
        if (load_offerable() && !ld_queue[0].pair
            && (ld_gap_percent == 0 || $urandom_range(99) >= ld_gap_percent)) begin
          ld_valid = 1'b1;
          ld_last = ld_queue[0].last;
          ld_data = ld_queue[0].data;
          ld_pending = 1'b1;
        end else begin
          ld_valid = 1'b0;
          ld_last = $urandom_range(1);
          ld_data = {$urandom, $urandom};
        end
      end
    end

    // Pass-through bus
    if (bus_mode == 1) begin
      dlb_in_valid = 1'b1;
      dlb_in_data = ~dlb_in_data;
    end else begin
      dlb_in_valid = $urandom_range(1);
      for (int i = 0; i < 8; i++)
        dlb_in_data[32 * i +: 32] = $urandom;
    end
  end

  // ==========================================================================
  // Scenario building
  // ==========================================================================
  function automatic void push_sample(logic [163:0] word, int beam_index, int need_loads, bit pair);
    sample_item_t item;
    item.data = word[159:0];
    item.first = word[160];
    item.beam_index = beam_index;
    item.need_loads = need_loads;
    item.pair = pair;
    item.serial = samples_pushed;
    samples_pushed++;
    smp_queue.push_back(item);
  endfunction

  // Queues load i of case c and returns its number for sample gates
  function automatic int push_load(int c, int load, int need_samples, bit pair, bit bad_last,
                                   int words);
    for (int w = 0; w < words; w++) begin
      load_item_t item;
      item.data = load_mem[load_base[c] + load * LOAD_WORDS + w];
      item.last = (w == words - 1) && !bad_last;
      item.need_samples = (w == words - 1) ? need_samples : -1;
      item.pair = pair && (w == words - 1);
      item.closing = (w == words - 1);
      ld_queue.push_back(item);
    end
    loads_pushed++;
    return loads_pushed;
  endfunction

  // Samples from..to-1 of case c with the loads that take effect in them.
  // early_gate moves a load's gate one sample ahead, so that the sample
  // before a swap runs back to back with it. pair_load offers that load's
  // last word in the same cycle as the symbol start before its use.
  task automatic queue_case(int c, int from, int to, int early_gate = -1, int pair_load = -1);
    int gate_at [CASE_SAMPLES_MAX];
    bit pair_at [CASE_SAMPLES_MAX];
    for (int i = from; i < to; i++) begin
      gate_at[i] = 0;
      pair_at[i] = 1'b0;
    end
    for (int load = 0; load < case_loads(c); load++) begin
      int use_index;
      int previous_first;
      int number;
      int need;
      use_index = case_use(c, load);
      if (use_index < from || use_index >= to)
        continue;
      previous_first = -1;
      for (int i = use_index - 1; i >= from; i--)
        if (case_first(c, i)) begin
          previous_first = i;
          break;
        end
      need = (previous_first >= 0) ? samples_pushed + (previous_first - from) : -1;
      if (load == pair_load) begin
        number = push_load(c, load, -1, 1'b1, 1'b0, LOAD_WORDS);
        pair_at[previous_first] = 1'b1;
      end else begin
        number = push_load(c, load, need, 1'b0, 1'b0, LOAD_WORDS);
      end
      if (load == early_gate)
        gate_at[use_index - 1] = number;
      else
        gate_at[use_index] = number;
    end
    for (int i = from; i < to; i++)
      push_sample(sample_mem[sample_base[c] + i], sample_base[c] + i, gate_at[i], pair_at[i]);
  endtask

  // Samples without their loads, for a set the test loads itself
  task automatic queue_samples(int c, int from, int to, int need_loads = 0);
    for (int i = from; i < to; i++)
      push_sample(sample_mem[sample_base[c] + i], sample_base[c] + i, (i == from) ? need_loads : 0,
                  1'b0);
  endtask

  task automatic queue_load(int c, int load, bit bad_last = 1'b0, int words = LOAD_WORDS,
                            int need_samples = -1);
    void'(push_load(c, load, need_samples, 1'b0, bad_last, words));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_samples(string what, int limit = 200000);
    int waited;
    waited = 0;
    while ((smp_queue.size() > 0 || bm_queue.size() > 0 || bm_valid === 1'b1) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d samples and %0d beams still pending after %0d cycles", what,
                     smp_queue.size(), bm_queue.size(), limit));
  endtask

  task automatic wait_loads(string what, int limit = 200000);
    int waited;
    waited = 0;
    while (ld_queue.size() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d load words still pending after %0d cycles", what, ld_queue.size(),
                     limit));
  endtask

  task automatic wait_served(int serial, int limit = 100000);
    int waited;
    waited = 0;
    while (last_moved_serial < serial && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("sample serial %0d never moved", serial));
  endtask

  // Drops queued samples that have not been offered yet
  task automatic cut_samples();
    @(negedge core_clk);
    while (smp_queue.size() > (smp_pending ? 1 : 0))
      void'(smp_queue.pop_back());
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset(int cycles = 0, int phase_ps = -1);
    if (cycles == 0)
      cycles = core_reset_cycles;
    if (phase_ps < 0)
      @(negedge core_clk);
    else begin
      @(posedge core_clk);
      #(phase_ps * 1ps);
    end
    core_rst_n = 1'b0;
    scoreboard_reset();
    repeat (cycles) @(posedge core_clk);
    if (phase_ps < 0)
      @(negedge core_clk);
    else
      #(phase_ps * 1ps);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================
  logic [7:0] ring_ctrl;
  logic [7:0] ring_shift;
  longint     ring_cycle;
  bit         ring_live;
  int         ring_index;
  logic [7:0] ring_b1;
  bit         ring_execute;
  logic [9:0] ring_expect [2];
  bit         ring_read_slot [2];
  int         ring_edges;
  logic [7:0] ring_replies [$];
  logic [7:0] ring_bytes [$];
  bit         ring_traffic_done;

  // Expected output of one input byte: {checked, valid, data}
  function automatic logic [9:0] ring_transform(logic valid, logic [7:0] data);
    logic [7:0] out;
    if (!ring_live || valid !== 1'b1) begin
      ring_index = 0;
      return 10'b1_0_00000000;
    end
    out = data;
    case (ring_index)
      0: begin
        ring_execute = !data[7] && data[6:0] == 0;
        if (!data[7])
          out = (data[6:0] != 0) ? {1'b0, data[6:0] - 7'd1} : 8'h80;
      end
      1: ring_b1 = data;
      default: ;
    endcase
    ring_index = (ring_index == 2) ? 0 : ring_index + 1;
    return {1'b1, 1'b1, out};
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;

    // Output against the input two edges earlier
    if (ring_expect[1][9]) begin
      if (ring_out_valid !== ring_expect[1][8])
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expect[1][8]));
      else if (ring_expect[1][8] && ring_read_slot[1])
        ring_replies.push_back(ring_out_data);
      else if (ring_expect[1][8] && ring_out_data !== ring_expect[1][7:0])
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, ring_expect[1][7:0]));
    end
    ring_expect[1] = ring_expect[0];
    ring_read_slot[1] = ring_read_slot[0];

    // After release the node waits for two edges and then an idle cycle
    if (ring_rst_n !== 1'b1) begin
      ring_edges = 0;
      ring_live = 1'b0;
    end else begin
      ring_edges++;
      if (!ring_live && ring_edges > RING_RELEASE_EDGES && ring_in_valid === 1'b0)
        ring_live = 1'b1;
    end
    ring_read_slot[0] = ring_live && ring_in_valid === 1'b1 && ring_index == 2 && ring_execute
                        && !ring_b1[7];
    ring_expect[0] = ring_transform(ring_in_valid, ring_in_data);
  end

  // The output may fall at once or at the next edge
  always @(negedge ring_rst_n) begin
    ring_expect[1] = '0;
    ring_expect[0] = 10'b1_0_00000000;
    ring_read_slot[0] = 1'b0;
    ring_read_slot[1] = 1'b0;
    ring_live = 1'b0;
    ring_index = 0;
  end

  task automatic ring_frame(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, int gap = 1);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = b0;
    @(negedge ring_clk);
    ring_in_data = b1;
    @(negedge ring_clk);
    ring_in_data = b2;
    repeat (gap) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
    end
    repeat (3) @(posedge ring_clk);
  endtask

  // Bytes back to back, then idle until the last one has left the node
  task automatic ring_send(logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic ring_write(logic [6:0] address, logic [7:0] value);
    ring_frame(8'h00, {1'b1, address}, value);
    if (address == REG_CTRL)
      ring_ctrl = {7'b0, value[0]};
    if (address == REG_SHIFT)
      ring_shift = {4'b0, value[3:0]};
  endtask

  task automatic ring_read(logic [6:0] address, output logic [7:0] value);
    ring_replies.delete();
    ring_frame(8'h00, {1'b0, address}, $urandom);
    if (ring_replies.size() != 1) begin
      fail($sformatf("ring read of %h gave %0d replies", address, ring_replies.size()));
      value = 'x;
    end else begin
      value = ring_replies.pop_front();
    end
  endtask

  function automatic logic [7:0] ring_model(logic [6:0] address);
    case (address)
      REG_ID:    return 8'hDB;
      REG_CTRL:  return ring_ctrl;
      REG_SHIFT: return ring_shift;
      default:   return 8'h00;
    endcase
  endfunction

  task automatic ring_expect_reg(logic [6:0] address, string what);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== ring_model(address))
      fail($sformatf("%s: ring register %h reads %h, expected %h", what, address, value,
                     ring_model(address)));
  endtask

  // Polls STATUS until the masked bits match, since status crosses clocks
  task automatic ring_expect_status(logic [7:0] mask, logic [7:0] value, string what,
                                    int polls = 20);
    logic [7:0] status;
    for (int i = 0; i < polls; i++) begin
      ring_read(REG_STATUS, status);
      if ((status & mask) === (value & mask))
        return;
    end
    fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
  endtask

  task automatic ring_reset(int cycles = RING_RESET_CYCLES, int phase_ps = -1);
    if (phase_ps < 0)
      @(negedge ring_clk);
    else begin
      @(posedge ring_clk);
      #(phase_ps * 1ps);
    end
    ring_rst_n = 1'b0;
    ring_ctrl = 8'h01;
    ring_shift = 8'h0A;
    repeat (cycles) @(posedge ring_clk);
    if (phase_ps < 0)
      @(negedge ring_clk);
    else
      #(phase_ps * 1ps);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_wait_live();
    wait (ring_live);
  endtask

  // ring_frame returns three edges after byte 2, so this waits out the
  // transfer bound exactly
  task automatic ring_settle();
    repeat (RING_TRANSFER_CYCLES - 3) @(posedge ring_clk);
  endtask

  task automatic set_shift(int value);
    if (ring_shift != value[7:0]) begin
      ring_write(REG_SHIFT, value[7:0]);
      ring_settle();
    end
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================
  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PA_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PA_IR, EX2_IR, UPD_IR
  } tap_state_t;

  tap_state_t tap_state;
  logic [3:0] tap_ir;
  bit         tap_known;
  bit         tap_paused;
  bit         tap_resume;
  bit         tap_start;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TLR:     return tms ? TLR : RTI;
      RTI:     return tms ? SEL_DR : RTI;
      SEL_DR:  return tms ? SEL_IR : CAP_DR;
      CAP_DR:  return tms ? EX1_DR : SH_DR;
      SH_DR:   return tms ? EX1_DR : SH_DR;
      EX1_DR:  return tms ? UPD_DR : PA_DR;
      PA_DR:   return tms ? EX2_DR : PA_DR;
      EX2_DR:  return tms ? UPD_DR : SH_DR;
      UPD_DR:  return tms ? SEL_DR : RTI;
      SEL_IR:  return tms ? TLR : CAP_IR;
      CAP_IR:  return tms ? EX1_IR : SH_IR;
      SH_IR:   return tms ? EX1_IR : SH_IR;
      EX1_IR:  return tms ? UPD_IR : PA_IR;
      PA_IR:   return tms ? EX2_IR : PA_IR;
      EX2_IR:  return tms ? UPD_IR : SH_IR;
      default: return tms ? SEL_DR : RTI;
    endcase
  endfunction

  // tdo_en follows the state entered on the last rising edge
  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_state <= TLR;
      tap_known <= 1'b1;
    end else begin
      if (tap_known && tap_tdo_en !== (tap_state == SH_DR || tap_state == SH_IR))
        fail($sformatf("tap_tdo_en %b in TAP state %s", tap_tdo_en, tap_state.name()));
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  task automatic tap_cycle(logic tms, logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(int cycles);
    logic tdo;
    repeat (cycles) tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_logic_reset();
    logic tdo;
    repeat (5) tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_ir = IR_IDCODE;
  endtask

  // From Run-Test/Idle to Run-Test/Idle through one shift. With pause the
  // TAP waits in Pause until tap_resume, so the caller can time the update.
  task automatic tap_shift(bit ir, int bits, logic [63:0] data_in, output logic [63:0] data_out,
                           input bit pause = 1'b0);
    logic tdo;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, tdo);
    if (ir)
      tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_cycle(i == bits - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    if (pause) begin
      tap_cycle(1'b0, 1'b0, tdo);
      tap_paused = 1'b1;
      while (!tap_resume)
        tap_cycle(1'b0, 1'b0, tdo);
      tap_paused = 1'b0;
      tap_cycle(1'b1, 1'b0, tdo);
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_load_ir(logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'b0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
    tap_ir = code;
  endtask

  task automatic tap_read_idcode(string what);
    logic [63:0] value;
    tap_shift(1'b0, 32, {32'b0, $urandom}, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, value[31:0], IDCODE));
  endtask

  // Release lands 1 to 8 ns after a rising TCK edge while TCK runs
  task automatic tap_reset(real width_ns = TAP_RESET_NS);
    #0.313;
    tap_trst_n = 1'b0;
    tap_start = 1'b0;
    #0.5;
    if (tap_tdo_en !== 1'b0 || tap_tdo !== 1'b0)
      fail("tap_tdo_en or tap_tdo not low within 0.5 ns of tap_trst_n asserted");
    #(width_ns - 0.5);
    if (tck_running) begin
      @(posedge tap_tck);
      #(1.0 + $urandom_range(7000) / 1000.0);
    end
    tap_trst_n = 1'b1;
    tap_ir = IR_IDCODE;
  endtask

  task automatic bist_write_start(bit value, bit pause = 1'b0);
    logic [63:0] captured;
    if (tap_ir != IR_MBIST_CTRL)
      tap_load_ir(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, {63'b0, value}, captured, pause);
    if (captured[0] !== tap_start)
      fail($sformatf("MBIST_CTRL captured %b, the start bit was %b", captured[0], tap_start));
    tap_start = value;
  endtask

  task automatic bist_status(output logic [STATUS_BITS-1:0] status);
    logic [63:0] captured;
    if (tap_ir != IR_MBIST_STATUS)
      tap_load_ir(IR_MBIST_STATUS);
    tap_shift(1'b0, STATUS_BITS, '0, captured);
    status = captured[STATUS_BITS-1:0];
    if (status[0] !== 1'b1 && status[STATUS_BITS-1:2] !== '0)
      fail($sformatf("MBIST_STATUS %b: fail bits set while done is 0", status));
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================
  task automatic reset_all();
    fork
      core_reset();
      ring_reset(4);
      tap_reset(30);
    join
    tap_idle(1);
    ring_wait_live();
    wait_core(4);
  endtask

  task automatic start_clean();
    smp_queue.delete();
    smp_pending = 1'b0;
    smp_valid = 1'b0;
    reset_all();
  endtask

  task automatic run_case(int c, int from, int to, string what);
    set_shift(case_shift(c));
    queue_case(c, from, to);
    wait_loads(what);
    wait_samples(what);
  endtask

  // Loads case c's set i into an idle block and makes it active
  task automatic load_set(int c, int load, string what);
    queue_load(c, load);
    wait_loads(what);
  endtask

  task automatic expect_no_move(int cycles, string what);
    int moved;
    moved = samples_moved;
    wait_core(cycles);
    if (samples_moved != moved)
      fail($sformatf("%s: a sample beat moved", what));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    int intervals_bad;
    real mean;
    start_clean();
    bus_mode = 1;
    bm_ready_mode = 0;
    beam_cycles.delete();
    measure = 1'b1;
    set_shift(case_shift(CASE_WORKLOAD));

    // Half of set B's checkpoint words go ahead of the samples, which leaves
    // enough step windows before set B's symbol at every lane count
    smp_hold = 1'b1;
    queue_case(CASE_WORKLOAD, 0, case_samples(CASE_WORKLOAD));
    wait (load_words_moved >= LOAD_WORDS + CKPT_WORDS / 2);
    smp_hold = 1'b0;
    wait_loads("workload");
    wait_samples("workload");
    measure = 1'b0;
    if (smp_gate_waits > 0)
      fail($sformatf("the workload's set load held the sample stream for %0d cycles, %s",
                     smp_gate_waits, first_gate_wait));
    if (beam_cycles.size() != case_samples(CASE_WORKLOAD)) begin
      fail($sformatf("%0d beams measured, expected %0d", beam_cycles.size(),
                     case_samples(CASE_WORKLOAD)));
      return;
    end
    intervals_bad = 0;
    for (int i = 1; i < beam_cycles.size(); i++)
      if (beam_cycles[i] - beam_cycles[i - 1] != SLOTS)
        intervals_bad++;
    if (intervals_bad > 0)
      fail($sformatf("%0d beam intervals differ from SLOTS = %0d", intervals_bad, SLOTS));
    mean = real'(beam_cycles[beam_cycles.size() - 1] - beam_cycles[0])
           / real'(beam_cycles.size() - 1);
    if (mean == real'($rtoi(mean)))
      $display("FIGURE subcarrier_cycles %0d", $rtoi(mean));
    else
      $display("FIGURE subcarrier_cycles %0.3f", mean);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > LATENCY_EDGES || min_latency != LATENCY_EDGES)
      fail($sformatf("latency from %0d to %0d edges at full rate, expected exactly %0d",
                     min_latency, max_latency, LATENCY_EDGES));
    if (mean != real'(SLOTS))
      fail($sformatf("mean beam interval %0.3f, expected %0d", mean, SLOTS));
  endtask

  // ==========================================================================
  // Test: one case at full rate, for debugging (+case=NAME)
  // ==========================================================================
  task automatic test_case();
    string name;
    int c;
    c = -1;
    if (!$value$plusargs("case=%s", name))
      name = "basic";
    for (int i = 0; i < CASE_COUNT; i++)
      if (case_names[i] == name)
        c = i;
    if (c < 0) begin
      fail($sformatf("unknown case %s", name));
      return;
    end
    start_clean();
    run_case(c, 0, case_samples(c), name);
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================
  task automatic stall_pattern();
    bm_ready_forced = 1'b1;
    @(negedge core_clk) bm_ready = 1'b1;
    wait_core(200);
    for (int round = 0; round < 6; round++) begin
      @(negedge core_clk) bm_ready = 1'b0;
      wait_core((round == 0) ? 400 : 20 + $urandom_range(120));
      @(negedge core_clk) bm_ready = 1'b1;
      wait_core(40 + $urandom_range(200));
      repeat (60 + $urandom_range(60)) begin
        @(negedge core_clk);
        bm_ready = ($urandom_range(99) < 60);
      end
      @(negedge core_clk) bm_ready = 1'b1;
      wait_core(30 + $urandom_range(100));
    end
    bm_ready_forced = 1'b0;
  endtask

  task automatic test_stall();
    int intervals_bad;
    start_clean();
    bm_ready_mode = 0;

    // Wrap case under a stall pattern
    set_shift(case_shift(CASE_WRAP));
    queue_case(CASE_WRAP, 0, case_samples(CASE_WRAP));
    stall_pattern();
    wait_loads("stall wrap");
    wait_samples("stall wrap");
    if (checked_latencies < 20)
      fail("too few beats moved without backpressure");

    // Long stall, then full rate must return at once
    set_shift(case_shift(CASE_BASIC));
    load_set(CASE_BASIC, 0, "stall basic");
    bm_ready_forced = 1'b1;
    @(negedge core_clk) bm_ready = 1'b0;
    queue_samples(CASE_BASIC, 0, 70);
    wait_core(600);
    if (bm_queue.size() != OUTSTANDING_MAX)
      fail($sformatf("%0d subcarriers taken during a long stall, expected %0d", bm_queue.size(),
                     OUTSTANDING_MAX));
    @(negedge core_clk) bm_ready = 1'b1;
    beam_cycles.delete();
    measure = 1'b1;
    wait_samples("stall basic");
    measure = 1'b0;
    intervals_bad = 0;
    for (int i = OUTSTANDING_MAX + 3; i < beam_cycles.size(); i++)
      if (beam_cycles[i] - beam_cycles[i - 1] != SLOTS)
        intervals_bad++;
    if (intervals_bad > 0)
      fail($sformatf("%0d beam intervals after the release differ from SLOTS", intervals_bad));
    bm_ready_forced = 1'b0;

    // Random backpressure and gaps on the rest of the case
    bm_ready_mode = 2;
    bm_ready_percent = 35;
    smp_gap_percent = 30;
    queue_samples(CASE_BASIC, 70, 90);
    wait_samples("stall random");
    bm_ready_mode = 0;
    smp_gap_percent = 0;
  endtask

  // ==========================================================================
  // Test: set load and swap
  // ==========================================================================
  // The swap case's third load is held back until the symbol before its use
  // has drained. Its last word and the first beat of the symbol that uses it
  // are then offered in one cycle. Straight after word 1054 the word moves
  // first and the symbol runs on the new set. After load_gap cycles without
  // a load word the beat moves first, so that symbol runs on the old set and
  // its beams are not compared; the same symbol is then sent again and must
  // run on the new set.
  task automatic idle_pair(string what, int load_gap);
    int use_index;
    set_shift(case_shift(CASE_SWAP));
    use_index = case_use(CASE_SWAP, 2);
    queue_case(CASE_SWAP, 0, use_index);
    wait_loads({what, ", earlier sets"});
    wait_samples({what, ", earlier sets"});
    pair_sample_edge = 0;
    pair_load_edge = 0;
    pair_load_smp_ready = 1'bx;
    void'(push_load(CASE_SWAP, 2, -1, 1'b1, 1'b0, LOAD_WORDS));
    for (int i = use_index; i < case_samples(CASE_SWAP); i++)
      push_sample(sample_mem[sample_base[CASE_SWAP] + i],
                  (load_gap > 0) ? -1 : sample_base[CASE_SWAP] + i, 0, i == use_index);

    wait (ld_queue.size() == 1);
    if (bm_queue.size() != 0 || bm_valid === 1'b1 || smp_valid === 1'b1)
      fail({what, ": a subcarrier in flight or a sample offered before the pair"});
    if (load_gap > 0) begin
      ld_hold = 1'b1;
      wait_core(load_gap);
      ld_hold = 1'b0;
    end

    wait_loads(what);
    wait_samples(what);
    note($sformatf("%s: last load word at edge %0d, sample beat at edge %0d", what,
                   pair_load_edge, pair_sample_edge));
    if (load_gap == 0 && (pair_load_edge == 0 || pair_sample_edge <= pair_load_edge))
      fail($sformatf("%s: the last load word moved at edge %0d, the sample beat at %0d", what,
                     pair_load_edge, pair_sample_edge));
    if (load_gap > 0 && (pair_sample_edge == 0 || pair_load_edge <= pair_sample_edge))
      fail($sformatf("%s: the sample beat moved at edge %0d, the last load word at %0d", what,
                     pair_sample_edge, pair_load_edge));
    if (pair_load_smp_ready !== 1'b0)
      fail($sformatf("%s: smp_ready %b on the edge of the last load word", what,
                     pair_load_smp_ready));

    // The next symbol start takes the new set
    if (load_gap > 0) begin
      for (int i = use_index; i < case_samples(CASE_SWAP); i++)
        push_sample(sample_mem[sample_base[CASE_SWAP] + i], sample_base[CASE_SWAP] + i, 0, 1'b0);
      wait_samples({what, ", symbol sent again"});
    end
  endtask

  task automatic test_sets();
    start_clean();

    // Symbol cut right after a reload, swap, load waiting behind it
    set_shift(case_shift(CASE_SWAP));
    queue_case(CASE_SWAP, 0, case_samples(CASE_SWAP), 1);
    wait_loads("swap case");
    wait_samples("swap case");

    // Swap at a symbol start after a load into an idle block
    set_shift(case_shift(CASE_WORKLOAD));
    queue_case(CASE_WORKLOAD, 0, 300);
    wait_loads("idle load");
    wait_samples("idle load");

    // Random gaps on both streams, the swap waiting for the next symbol
    ld_gap_percent = 40;
    smp_gap_percent = 20;
    queue_load(CASE_WORKLOAD, 1, 1'b0, LOAD_WORDS, samples_pushed);
    queue_samples(CASE_WORKLOAD, 300, 600);
    queue_samples(CASE_WORKLOAD, 600, 700, loads_pushed);
    wait_loads("gaps");
    wait_samples("gaps");
    ld_gap_percent = 0;
    smp_gap_percent = 0;

    // Last load word and a symbol start held together while the lanes are
    // busy: the beat goes first and the set waits for the next symbol start.
    // Set B's other words go in while the stream pauses after sample 0.
    queue_case(CASE_WORKLOAD, 0, 700, -1, 1);
    smp_stop_serial = samples_pushed - 699;
    wait (ld_queue.size() == 1);
    smp_stop_serial = 32'h7FFF_FFFF;
    wait_loads("both offered");
    wait_samples("both offered");
    note($sformatf("both offered: sample beat at edge %0d, last load word at edge %0d",
                   pair_sample_edge, pair_load_edge));
    if (pair_sample_edge == 0 || pair_load_edge <= pair_sample_edge)
      fail($sformatf("both offered: the sample beat moved at edge %0d, the last load word at %0d",
                     pair_sample_edge, pair_load_edge));

    // Last load word and a symbol start offered together into idle lanes,
    // straight after word 1054 and after a pause in the load stream
    idle_pair("idle pair", 0);
    idle_pair("idle pair after a load pause", 20);
  endtask

  // ==========================================================================
  // Test: short symbols at full rate
  // ==========================================================================
  task automatic test_short();
    int use_index;
    int pause_serial;
    longint pause_cycle;
    start_clean();
    use_index = case_use(CASE_SHORT, 1);
    queue_case(CASE_SHORT, 0, case_samples(CASE_SHORT));
    pause_serial = samples_pushed - case_samples(CASE_SHORT) + use_index - 1;
    beam_cycles.delete();
    measure = 1'b1;
    wait_served(pause_serial);
    pause_cycle = last_sample_move;
    measure = 1'b0;
    for (int i = 1; i < beam_cycles.size(); i++)
      if (beam_cycles[i] - beam_cycles[i - 1] != SLOTS)
        fail($sformatf("short symbols not at full rate: beams %0d and %0d are %0d edges apart",
                       i - 1, i, beam_cycles[i] - beam_cycles[i - 1]));
    wait_loads("short");
    wait_samples("short");
    if (smp_gate_waits == 0)
      fail("the load completed without a pause in the sample stream");
    if (last_load_done <= pause_cycle)
      fail("the load completed while short symbols ran at full rate");
  endtask

  // ==========================================================================
  // Test: load errors and count overflow
  // ==========================================================================
  task automatic test_errors();
    int serial;
    start_clean();

    // ld_last early with no set: nothing becomes valid
    queue_load(CASE_BASIC, 0, 1'b0, 500);
    wait_loads("early last");
    set_shift(case_shift(CASE_BASIC));
    queue_samples(CASE_BASIC, 0, 70);
    expect_no_move(300, "after an early ld_last");
    ring_expect_status(8'h0D, 8'h01, "after an early ld_last");

    // The word after the error starts a good load
    load_set(CASE_BASIC, 0, "good load");
    ring_write(REG_CLEAR, 8'h01);
    ring_expect_status(8'h01, 8'h00, "after CLEAR");

    // ld_last missing on word 1055: the set is not swapped in
    queue_load(CASE_WORKLOAD, 0, 1'b1);
    wait_loads("late last");
    ring_expect_status(8'h0D, 8'h05, "after a late ld_last");
    queue_samples(CASE_BASIC, 70, 90);
    wait_samples("late last");

    // ld_last early with a set active: the set runs on
    queue_load(CASE_WORKLOAD, 0, 1'b0, 1000);
    wait_loads("early last on the inactive set");
    queue_samples(CASE_BASIC, 0, 20);
    wait_samples("early last on the inactive set");

    // Next load is good and swaps at the following symbol start
    serial = samples_pushed;
    queue_load(CASE_BASIC, 0, 1'b0, LOAD_WORDS, serial);
    queue_samples(CASE_BASIC, 70, 90);
    queue_samples(CASE_BASIC, 0, 30, loads_pushed);
    wait_loads("after errors");
    wait_samples("after errors");
    ring_expect_status(8'h1C, 8'h18, "after the swap to set 1");
    ring_write(REG_CLEAR, 8'h01);
    ring_expect_status(8'h01, 8'h00, "second CLEAR");

    // Count overflow
    start_clean();
    set_shift(case_shift(CASE_OVERFLOW));
    queue_case(CASE_OVERFLOW, 0, 4000);
    wait_samples("overflow start");
    ring_expect_status(8'h02, 8'h00, "before the overflow", 1);
    queue_case(CASE_OVERFLOW, 4000, case_samples(CASE_OVERFLOW));
    wait_samples("overflow");
    ring_expect_status(8'h02, 8'h02, "after the overflow");
    ring_write(REG_CLEAR, 8'h02);
    ring_expect_status(8'h02, 8'h00, "overflow cleared");
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================
  // Runs case c up to sample mid and resets the core there. The held sample
  // and a load word are offered through the reset and in the first cycle
  // after it. The held beat and the rest of its symbol must be discarded.
  task automatic core_reset_midtraffic(int c, int mid, string what);
    int serial;
    int discarded;
    set_shift(case_shift(c));
    queue_case(c, 0, case_samples(c));
    serial = samples_pushed - case_samples(c) + mid;
    wait_served(serial);
    discarded = beams_discarded;
    fork
      core_reset(3 * core_reset_cycles);
      begin
        wait (core_rst_n === 1'b0);
        wait_core(1);
        queue_load(c, 0);
      end
    join
    if (smp_valid !== 1'b1)
      fail($sformatf("%s: no sample held across the reset", what));
    wait_loads(what);
    wait_samples(what);
    if (beams_discarded == discarded)
      fail($sformatf("%s: no beat was discarded before smp_first", what));
    queue_samples(c, 0, 70);
    wait_samples(what);
  endtask

  task automatic test_reset_core();
    logic [STATUS_BITS-1:0] status;
    start_clean();

    // BIST once, leaving the start bit at 1
    bist_write_start(1'b1);
    wait_bist_done("first BIST");

    // One ring write, then a core reset in mid-traffic
    ring_write(REG_SHIFT, case_shift(CASE_BASIC));
    ring_settle();
    core_reset_midtraffic(CASE_BASIC, 30, "one write");
    core_reset();
    ring_expect_status(8'h0F, 8'h00, "after core reset");
    bist_status(status);
    if (status[1] !== 1'b0)
      fail("BIST running after a core reset with the start bit held");

    // Two ring writes from a fresh ring, then a core reset
    ring_reset();
    ring_wait_live();
    ring_write(REG_SHIFT, 8'd3);
    ring_write(REG_SHIFT, case_shift(CASE_BASIC));
    ring_settle();
    core_reset_midtraffic(CASE_BASIC, 75, "two writes");

    // CTRL written once, then a core reset: the core keeps the disable
    ring_write(REG_CTRL, 8'h00);
    ring_settle();
    core_reset();
    load_set(CASE_BASIC, 0, "disabled");
    queue_samples(CASE_BASIC, 0, 10);
    expect_no_move(500, "datapath disabled after core reset");
    ring_write(REG_CTRL, 8'h01);
    wait_samples("enabled again");
    bist_status(status);
    if (status[1] !== 1'b0)
      fail("BIST running after the core resets");

    // A clear acts once, also when a core reset makes the ring resend
    ring_write(REG_CLEAR, 8'h03);
    ring_settle();
    core_reset();
    queue_load(CASE_BASIC, 0, 1'b0, 100);
    wait_loads("error after a clear");
    ring_expect_status(8'h01, 8'h01, "load error after a clear and a core reset");
    repeat (4 * RING_TRANSFER_CYCLES) @(posedge ring_clk);
    ring_expect_status(8'h01, 8'h01, "load error kept", 1);

    // Core reset during a BIST run stops it with done 0
    bist_write_start(1'b0);
    bist_write_start(1'b1);
    wait_bist_running("BIST before a core reset");
    core_reset();
    bist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS %b after a core reset during a run", status));
    check_core_alive(CASE_BASIC, "after a core reset during BIST");
    bist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS %b: BIST restarted after a core reset", status));
    bist_write_start(1'b0);
  endtask

  task automatic wait_bist_done(string what);
    logic [STATUS_BITS-1:0] status;
    for (int i = 0; i < 200; i++) begin
      bist_status(status);
      if (status[0] === 1'b1 && status[1] === 1'b0) begin
        if (status[STATUS_BITS-1:2] !== '0)
          fail($sformatf("%s: BIST fail flags %b", what, status[STATUS_BITS-1:2]));
        return;
      end
    end
    fail($sformatf("%s: BIST not done, status %b", what, status));
  endtask

  // ==========================================================================
  // Test: ring reset alone
  // ==========================================================================
  task automatic test_reset_ring();
    start_clean();

    // Ring reset in mid-traffic and mid-frame, then an access right after
    queue_case(CASE_WORKLOAD, 0, 600);
    wait_served(samples_pushed - 600 + 200);
    fork
      ring_frame(8'h00, {1'b1, REG_CTRL}, 8'h01);
      begin
        repeat (2) @(posedge ring_clk);
        ring_reset();
      end
    join
    ring_wait_live();
    ring_expect_reg(REG_ID, "right after ring reset");

    // A burst cut by a reset: its tail is neither executed nor forwarded
    for (int cut = 1; cut <= 6; cut++) begin
      ring_bytes.delete();
      repeat (6) begin
        ring_bytes.push_back(8'h00);
        ring_bytes.push_back({1'b1, REG_SHIFT});
        ring_bytes.push_back(8'h05);
      end
      fork
        ring_send(ring_bytes);
        begin
          repeat (cut) @(posedge ring_clk);
          ring_reset();
        end
      join
      ring_wait_live();
      ring_expect_reg(REG_SHIFT, $sformatf("tail of a burst cut after %0d bytes", cut));
    end
    wait_samples("ring reset mid-traffic");
    ring_expect_reg(REG_SHIFT, "after ring reset");
    ring_expect_reg(REG_CTRL, "after ring reset");

    // Status comes back after a ring reset alone
    queue_load(CASE_BASIC, 0, 1'b0, 300);
    wait_loads("load error");
    ring_expect_status(8'h0D, 8'h05, "load error flagged");
    ring_reset();
    ring_wait_live();
    ring_expect_status(8'h0D, 8'h05, "status after ring reset");

    // One and two writes, then a ring reset: the core returns to shift 10
    for (int writes = 1; writes <= 2; writes++) begin
      if (writes == 2)
        ring_write(REG_SHIFT, 8'd3);
      ring_write(REG_SHIFT, 8'd11);
      ring_settle();
      ring_reset();
      ring_wait_live();
      ring_settle();
      queue_samples(CASE_WORKLOAD, 300, 400);
      wait_samples($sformatf("shift after %0d writes and a ring reset", writes));
    end
  endtask

  // ==========================================================================
  // Test: resets at minimum length
  // ==========================================================================
  task automatic check_core_alive(int c, string what);
    set_shift(case_shift(c));
    load_set(c, 0, what);
    queue_samples(c, 0, 12);
    wait_samples(what);
  endtask

  task automatic drop_samples();
    @(negedge core_clk);
    smp_queue.delete();
    smp_pending = 1'b0;
    smp_valid = 1'b0;
  endtask

  task automatic ring_traffic(int frames);
    repeat (frames) begin
      case ($urandom_range(2))
        0: ring_write(REG_SHIFT, 8'd10);
        1: ring_write(REG_CTRL, 8'h01);
        default: ring_frame(8'h00, {1'b0, REG_STATUS}, 8'h00);
      endcase
    end
  endtask

  task automatic test_reset_min();
    // Random kinds, lengths at the minimum, random phase
    for (int round = 0; round < 12; round++) begin
      int which;
      string what;
      which = (round < 5) ? round : $urandom_range(4);
      what = $sformatf("round %0d reset kind %0d", round, which);
      start_clean();
      queue_case(CASE_WORKLOAD, 0, 300);
      queue_load(CASE_WORKLOAD, 1, 1'b1, 200 + $urandom_range(800));
      bm_ready_mode = 2;
      bm_ready_percent = 30;
      ring_traffic_done = 1'b0;
      fork
        begin
          ring_traffic(4);
          ring_traffic_done = 1'b1;
        end
      join_none
      wait_core(200 + $urandom_range(1500));
      bm_ready_mode = 0;
      case (which)
        0: core_reset(0, 100 + $urandom_range(600));
        1: ring_reset(RING_RESET_CYCLES, 1000 + $urandom_range(8000));
        2: tap_reset();
        3: fork
             core_reset(0, 100 + $urandom_range(600));
             ring_reset(RING_RESET_CYCLES, 1000 + $urandom_range(8000));
           join
        default: fork
             core_reset(0, 100 + $urandom_range(600));
             ring_reset(RING_RESET_CYCLES, 1000 + $urandom_range(8000));
             tap_reset();
           join
      endcase
      wait (ring_traffic_done);
      ring_wait_live();
      ring_settle();
      ring_expect_reg(REG_SHIFT, what);
      ring_expect_reg(REG_CTRL, what);
      tap_logic_reset();
      tap_read_idcode(what);
      if (which == 1 || which == 2) begin
        wait_samples(what);
        ld_queue.delete();
      end else begin
        drop_samples();
        wait_core(20);
        check_core_alive(CASE_WORKLOAD, what);
      end
    end

    // Core reset at every cycle of a ring-to-core transfer
    for (int offset = 0; offset < 64; offset++) begin
      string what;
      int value;
      what = $sformatf("core reset %0d cycles into a transfer", offset);
      value = (ring_shift == 8'd10) ? 11 : 10;
      fork
        ring_write(REG_SHIFT, value[7:0]);
        begin
          repeat (3) @(posedge ring_clk);
          wait_core(offset);
          core_reset();
        end
      join
      ring_settle();
      check_core_alive((value == 11) ? CASE_BASIC : CASE_WORKLOAD, what);
    end

    // Ring reset at every ring cycle of a ring-to-core transfer
    set_shift(case_shift(CASE_WORKLOAD));
    check_core_alive(CASE_WORKLOAD, "before ring sweeps");
    for (int offset = 0; offset < 8; offset++) begin
      string what;
      what = $sformatf("ring reset %0d ring cycles into a transfer", offset);
      fork
        ring_write(REG_SHIFT, 8'd11);
        begin
          repeat (3 + offset) @(posedge ring_clk);
          ring_reset(RING_RESET_CYCLES);
        end
      join
      ring_shift = 8'd10;
      ring_wait_live();
      ring_settle();
      ring_expect_reg(REG_SHIFT, what);
      queue_samples(CASE_WORKLOAD, 0, 12);
      wait_samples(what);
    end

    // Core reset at every cycle of a core-to-ring status transfer
    for (int offset = 0; offset < 48; offset += 2) begin
      string what;
      what = $sformatf("core reset %0d cycles into a status transfer", offset);
      fork
        queue_load(CASE_BASIC, 0, 1'b0, 100);
        begin
          wait (ld_queue.size() == 0);
          wait_core(offset);
          core_reset();
        end
      join
      ring_settle();
      ring_settle();
      ring_expect_status(8'h0F, 8'h00, what, 1);
    end
    check_core_alive(CASE_WORKLOAD, "after the status sweep");

    // Ring reset at every ring cycle of a core-to-ring status transfer
    for (int offset = 0; offset < 8; offset++) begin
      string what;
      what = $sformatf("ring reset %0d ring cycles into a status transfer", offset);
      fork
        queue_load(CASE_BASIC, 0, 1'b0, 200);
        begin
          wait (ld_queue.size() == 0);
          repeat (offset) @(posedge ring_clk);
          ring_reset(RING_RESET_CYCLES);
        end
      join
      ring_wait_live();
      ring_expect_status(8'h01, 8'h01, what);
      ring_write(REG_CLEAR, 8'h01);
      ring_expect_status(8'h01, 8'h00, what);
    end
  endtask

  // ==========================================================================
  // Test: register ring
  // ==========================================================================
  // One load word with ld_last sets load_error on the core_clk edge on which
  // it moves, 2 to 5.5 ns before ring edge Q1. Four STATUS reads run back to
  // back, with byte 2 arriving on Q2, Q5, Q8 and Q11. The status transfer
  // repeats every three ring_clk cycles, so trials that start on each residue
  // of ring_cycle mod 3 place the change at every point of a transfer.
  task automatic status_change_reads(int trial);
    string      what;
    logic [7:0] bytes [$];
    real        change_ns;
    real        edge_ns;
    what = $sformatf("status change %0d", trial);
    ring_expect_status(8'h7F, 8'h00, {what, ", before"});
    ld_hold = 1'b1;
    queue_load(CASE_BASIC, 0, 1'b0, 1);
    do
      @(negedge ring_clk);
    while (ring_cycle % 3 != trial % 3);

    ring_replies.delete();
    repeat (4) begin
      bytes.push_back(8'h00);
      bytes.push_back({1'b0, REG_STATUS});
      bytes.push_back($urandom);
    end
    change_ns = 0.0;
    edge_ns = 0.0;
    fork
      ring_send(bytes);
      begin
        repeat (2) @(negedge ring_clk);
        ld_hold = 1'b0;
        wait (ld_queue.size() == 0);
        change_ns = $realtime;
        @(posedge ring_clk);
        edge_ns = $realtime;
      end
    join
    if (edge_ns - change_ns < 2.0 || edge_ns - change_ns > 5.5)
      fail($sformatf("%s: load_error set %0.3f ns before the ring_clk edge, expected 2 to 5.5",
                     what, edge_ns - change_ns));

    // Old value on Q2, new value from six ring_clk cycles after the change
    note($sformatf("%s: load_error set %0.3f ns before Q1, replies %p", what, edge_ns - change_ns,
                   ring_replies));
    if (ring_replies.size() != 4) begin
      fail($sformatf("%s: %0d STATUS replies, expected 4", what, ring_replies.size()));
    end else begin
      if (ring_replies[0] !== 8'h00)
        fail($sformatf("%s: STATUS %h read on the second ring_clk edge after the change, expected 00",
                       what, ring_replies[0]));
      if (ring_replies[1] !== 8'h00 && ring_replies[1] !== 8'h01)
        fail($sformatf("%s: STATUS %h read on the fifth ring_clk edge, expected 00 or 01", what,
                       ring_replies[1]));
      if (ring_replies[2] !== 8'h01 || ring_replies[3] !== 8'h01)
        fail($sformatf("%s: STATUS %h and %h over six ring_clk cycles after the change, expected 01",
                       what, ring_replies[2], ring_replies[3]));
    end
    ring_write(REG_CLEAR, 8'h01);
    ring_expect_status(8'h7F, 8'h00, {what, ", cleared"});
  endtask

  task automatic test_ring();
    logic [7:0] value;
    start_clean();

    // Reset values
    for (int address = 0; address < 8; address++)
      if (address != REG_STATUS)
        ring_expect_reg(address[6:0], "reset value");
    ring_expect_status(8'h7F, 8'h00, "reset status");

    // Every register written with patterns
    foreach (ring_patterns[i]) begin
      ring_write(REG_CTRL, ring_patterns[i]);
      ring_expect_reg(REG_CTRL, "CTRL pattern");
      ring_write(REG_SHIFT, ring_patterns[i]);
      ring_expect_reg(REG_SHIFT, "SHIFT pattern");
      ring_write(REG_ID, ring_patterns[i]);
      ring_expect_reg(REG_ID, "ID after write");
      ring_write(REG_STATUS, ring_patterns[i]);
      ring_write(REG_CLEAR, ring_patterns[i] & 8'hFC);
      ring_expect_reg(REG_CLEAR, "CLEAR reads 0");
      ring_write(7'h05 + i[6:0], ring_patterns[i]);
      ring_expect_reg(7'h05 + i[6:0], "unused address");
    end
    ring_write(7'h7F, 8'hFF);
    ring_expect_reg(7'h7F, "last address");
    ring_write(REG_CTRL, 8'h01);
    ring_write(REG_SHIFT, 8'h0A);
    ring_expect_status(8'h7F, 8'h00, "status after writes");

    // Hop counts: frames for other nodes pass unchanged but for the hop
    for (int hop = 1; hop < 128; hop = hop * 2 + 1) begin
      ring_frame({1'b0, hop[6:0]}, {1'b1, REG_SHIFT}, 8'h05);
      ring_expect_reg(REG_SHIFT, "write for another node");
    end
    ring_frame(8'h80, {1'b1, REG_SHIFT}, 8'h06);
    ring_frame(8'h85, {1'b0, REG_SHIFT}, 8'h33);
    ring_expect_reg(REG_SHIFT, "response frame passing");

    // Frames without gaps: write, read, another node's write, read, clear
    ring_replies.delete();
    ring_bytes = '{8'h00, {1'b1, REG_SHIFT}, 8'h07, 8'h00, {1'b0, REG_SHIFT}, 8'h55,
                   8'h02, {1'b1, REG_SHIFT}, 8'h01, 8'h00, {1'b0, REG_ID}, 8'h55,
                   8'h00, {1'b1, REG_CLEAR}, 8'h03};
    ring_send(ring_bytes);
    ring_shift = 8'h07;
    if (ring_replies.size() != 2 || ring_replies[0] !== 8'h07 || ring_replies[1] !== 8'hDB)
      fail($sformatf("frames without gaps gave replies %p", ring_replies));

    // A frame cut after one byte is dropped
    ring_bytes = '{8'h00};
    ring_send(ring_bytes);
    ring_expect_reg(REG_SHIFT, "after a cut frame");

    // A flag change meets the status transfer in each phase of its cycle
    for (int trial = 0; trial < 6; trial++)
      status_change_reads(trial);

    // Datapath enable stops sample acceptance, loads go on
    set_shift(case_shift(CASE_BASIC));
    ring_write(REG_CTRL, 8'h00);
    ring_settle();
    queue_load(CASE_BASIC, 0);
    queue_samples(CASE_BASIC, 0, 30);
    wait_loads("load while disabled");
    expect_no_move(400, "datapath disabled");
    ring_expect_status(8'h0C, 8'h04, "set valid while disabled");
    ring_write(REG_CTRL, 8'h01);
    wait_samples("enabled");
    ring_read(REG_STATUS, value);
    if (value[4] !== value[3] || value[2] === value[3])
      fail($sformatf("STATUS %h: active set does not match the valid set", value));
  endtask

  // ==========================================================================
  // Test: TAP
  // ==========================================================================
  task automatic test_tap();
    logic [63:0] value;
    start_clean();

    // IDCODE after TRST and after Test-Logic-Reset
    tap_read_idcode("after TRST");
    tap_load_ir(IR_BYPASS);
    tap_logic_reset();
    tap_read_idcode("after Test-Logic-Reset");

    // BYPASS and unknown codes
    foreach (bypass_codes[i]) begin
      logic [63:0] pattern;
      pattern = {$urandom, $urandom};
      tap_load_ir(bypass_codes[i]);
      tap_shift(1'b0, 40, pattern, value);
      if (value[0] !== 1'b0 || value[39:1] !== pattern[38:0])
        fail($sformatf("IR %b: bypass shifted %h from %h", bypass_codes[i], value[39:0],
                       pattern[39:0]));
    end

    // Pause states and a second IDCODE pass
    tap_load_ir(IR_IDCODE);
    tap_read_idcode("IDCODE selected");
    tap_status_idle("status idle");

    // TRST with TCK stopped, from Shift-DR
    tap_to_shift_dr();
    tck_running = 1'b0;
    #50;
    tap_reset(TAP_RESET_NS);
    #30;
    tck_running = 1'b1;
    tap_idle(1);
    tap_read_idcode("TRST with TCK stopped");

    // TRST alone in mid-traffic
    set_shift(case_shift(CASE_WORKLOAD));
    queue_case(CASE_WORKLOAD, 0, 200);
    wait_served(samples_pushed - 200 + 40);
    tap_load_ir(IR_BYPASS);
    tap_to_shift_dr();
    tap_reset(TAP_RESET_NS);
    tap_idle(1);
    tap_read_idcode("TRST mid-traffic");
    wait_samples("TRST mid-traffic");
  endtask

  task automatic tap_to_shift_dr();
    logic tdo;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    @(negedge tap_tck);
    if (tap_tdo_en !== 1'b1)
      fail("tap_tdo_en low in Shift-DR");
  endtask

  task automatic tap_status_idle(string what);
    logic [STATUS_BITS-1:0] status;
    bist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("%s: MBIST_STATUS %b before any BIST", what, status));
  endtask

  // ==========================================================================
  // Test: memory BIST
  // ==========================================================================
  // Starts BIST so that the core sees the request about lead cycles after the
  // reload beat at k = 128 moves, with that beat's beams held by bm_ready and
  // a partial load in the other set
  task automatic bist_with_traffic(int lead, string what);
    int reload;
    set_shift(case_shift(CASE_WORKLOAD));
    queue_case(CASE_WORKLOAD, 0, 300);
    reload = samples_pushed - 300 + 128;
    smp_stop_serial = reload;
    wait_served(reload - 1);
    queue_load(CASE_WORKLOAD, 1, 1'b1, 500);
    wait_loads(what);
    wait_core(30);

    // The DR update lands on the falling TCK edge in Update-DR, 20 ns
    // after the rising edge that enters Exit2-DR
    fork
      bist_write_start(1'b1, 1'b1);
      begin
        wait (tap_paused);
        tap_resume = 1'b1;
        wait (tap_state == EX2_DR);
        tap_resume = 1'b0;
        #((lead * period_ns < 19.0) ? 20.0 - lead * period_ns : 1.0);
        @(negedge core_clk);
        bm_ready_forced = 1'b1;
        bm_ready = 1'b0;
        smp_stop_serial = reload + 2;
      end
    join
    wait_core(300);
    if (bm_valid !== 1'b1)
      fail($sformatf("%s: no beam beat held while BIST drains", what));
    @(negedge core_clk);
    bm_ready = 1'b1;
    bm_ready_forced = 1'b0;

    // March, flags and state after it
    wait_bist_running(what);
    set_active = 1'b0;
    swap_pending = 1'b0;
    resync = 1'b1;
    load_word = 0;
    wait_bist_done(what);
    if (bm_queue.size() != 0)
      fail($sformatf("%s: %0d beams lost across BIST", what, bm_queue.size()));
    if (ld_ready_rise - last_beam_move != BIST_RUN_EDGES)
      fail($sformatf("%s: a load word can move %0d edges after the drain, expected %0d", what,
                     ld_ready_rise - last_beam_move, BIST_RUN_EDGES));
    ring_expect_status(8'h6D, 8'h21, what);
    smp_stop_serial = 32'h7FFF_FFFF;
    expect_no_move(200, {what, ": no set valid"});

    // Reload, the held mid-symbol beat is discarded, then correct beams
    beams_discarded = 0;
    load_set(CASE_WORKLOAD, 0, what);
    wait_core(200);
    cut_samples();
    queue_samples(CASE_WORKLOAD, 0, 140);
    wait_samples(what);
    if (beams_discarded == 0)
      fail($sformatf("%s: no beat discarded after BIST", what));
    bist_write_start(1'b0);
    ring_write(REG_CLEAR, 8'h01);
  endtask

  task automatic test_bist();
    logic [STATUS_BITS-1:0] status;
    start_clean();
    tap_status_idle("before BIST");
    foreach (bist_leads[i])
      bist_with_traffic(bist_leads[i], $sformatf("BIST %0d cycles after a reload", bist_leads[i]));

    // A new rise of the start bit during a run is ignored
    bist_write_start(1'b1);
    wait_bist_running("second start");
    bist_write_start(1'b0);
    bist_write_start(1'b1);
    wait_bist_done("second start");
    set_active = 1'b0;
    swap_pending = 1'b0;
    resync = 1'b1;
    load_word = 0;
    repeat (3) begin
      bist_status(status);
      if (status[1:0] !== 2'b01)
        fail($sformatf("MBIST_STATUS %b: a start during a run was not ignored", status));
    end
    check_core_alive(CASE_WORKLOAD, "after an ignored start");
    bist_write_start(1'b0);
  endtask

  task automatic wait_bist_running(string what);
    logic [STATUS_BITS-1:0] status;
    for (int i = 0; i < 100; i++) begin
      bist_status(status);
      if (status[1] === 1'b1 || status[0] === 1'b1)
        return;
    end
    fail($sformatf("%s: BIST never started", what));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int watchdog_us;
    error_count = 0;
    cycle = 0;
    stall_count = 0;
    samples_moved = 0;
    samples_pushed = 0;
    loads_done = 0;
    loads_pushed = 0;
    beams_moved = 0;
    beams_discarded = 0;
    smp_gate_waits = 0;
    last_moved_serial = -1;
    smp_stop_serial = 32'h7FFF_FFFF;
    last_sample_move = 0;
    last_load_done = 0;
    step_moved_now = 1'b0;
    load_words_moved = 0;
    pair_sample_edge = 0;
    pair_load_edge = 0;
    pair_load_smp_ready = 1'bx;
    last_beam_move = 0;
    ld_ready_rise = 0;
    ld_ready_before = 1'b0;
    last_discarded = 1'b0;
    smp_pending = 1'b0;
    ld_pending = 1'b0;
    smp_hold = 1'b0;
    ld_hold = 1'b0;
    smp_gap_percent = 0;
    ld_gap_percent = 0;
    bm_ready_mode = 0;
    bm_ready_percent = 0;
    bm_ready_forced = 1'b0;
    bus_mode = 0;
    measure = 1'b0;
    max_latency = 0;
    min_latency = 1000;
    checked_latencies = 0;
    core_release_cycle = 0;
    core_in_reset = 1'b1;
    ring_cycle = 0;
    ring_edges = 0;
    ring_live = 1'b0;
    ring_index = 0;
    ring_expect[0] = '0;
    ring_expect[1] = '0;
    ring_read_slot[0] = 1'b0;
    ring_read_slot[1] = 1'b0;

    ring_ctrl = 8'h01;
    ring_shift = 8'h0A;
    bus_history[0] = '0;
    bus_history[1] = '0;
    tap_known = 1'b0;
    tap_ir = IR_IDCODE;
    tap_paused = 1'b0;
    tap_resume = 1'b0;
    tap_start = 1'b0;
    tck_running = 1'b1;
    bm_held = 1'b0;
    set_active = 1'b0;
    swap_pending = 1'b0;
    resync = 1'b1;
    load_word = 0;

    // The power-up resets fall before the first clock edge, so that the
    // asynchronous resets see an edge
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    #0.05;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
    ld_valid = 1'b0;
    ld_last = 1'b0;
    ld_data = '0;
    bm_ready = 1'b1;
    dlb_in_valid = 1'b0;
    dlb_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    core_reset_cycles = $rtoi(CORE_RESET_NS / period_ns) + 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_cases();

    fork
      begin
        watchdog_us = (test_name == "reset_min") ? 1200 : 600;
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: %s did not finish in %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    if (error_count == 0) begin
      case (test_name)
        "workload":   test_workload();
        "case":       test_case();
        "stall":      test_stall();
        "sets":       test_sets();
        "short":      test_short();
        "errors":     test_errors();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "reset_min":  test_reset_min();
        "ring":       test_ring();
        "tap":        test_tap();
        "bist":       test_bist();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
    end

    wait_core(50);
    if (bm_queue.size() != 0)
      fail($sformatf("%0d beams never left", bm_queue.size()));
    note($sformatf("%0d samples moved, %0d beams moved, %0d discarded, %0d errors", samples_moved,
                   beams_moved, beams_discarded, error_count));
    finish_run();
  end

endmodule
