// ============================================================================
// step_reads_tb.sv - step memory reads against the slot table
// ============================================================================
`timescale 1ns/1ps

module step_reads_tb;
  import chives_pkg::*;

  localparam int  FIRST_SLOT_EDGES = 1;
  localparam int  K_MODULUS        = 4096;
  localparam int  PRINT_MAX        = 20;

  // The top-level testbench drives the block and checks its ports. This top
  // only watches the step memory pins of each lane.
  chives_dbf_tb bench ();

  // ==========================================================================
  // Macro pins
  // ==========================================================================
  logic [LANES-1:0] pin_ce;
  logic [LANES-1:0] pin_we;

  for (genvar l = 0; l < LANES; l++) begin : g_pins
    assign pin_ce[l] = bench.dut.g_lane[l].u_rot_lane.u_step.u_mem.ce_in;
    assign pin_we[l] = bench.dut.g_lane[l].u_rot_lane.u_step.u_mem.we_in;
  end

  // ==========================================================================
  // Slot table
  // ==========================================================================
  function automatic bit lane_busy(int slot, int lane);
    return slot * LANES + lane < PAIRS;
  endfunction

  function automatic bit reads_steps(int k);
    return k % 64 != 63;
  endfunction

  // ==========================================================================
  // Counts
  // ==========================================================================
  typedef struct {
    int     serial;
    int     k;
    longint first_edge;
    int     reads    [LANES];
    int     expected [LANES];
  } subcarrier_t;

  subcarrier_t live [$];

  longint edge_count;
  bit     saw_reset;
  bit     armed;
  bit     resync;
  int     k;
  int     beats;
  int     faults;
  int     printed;
  int     write_cycles;
  int     judged;
  int     judged_last;
  int     lane_reads       [LANES];
  int     lane_expected    [LANES];
  int     lane_stray       [LANES];
  int     lane_reads_last  [LANES];

  // The verdict's own lines pass always_print, so the totals are never cut
  function automatic void fault(string message, bit always_print = 1'b0);
    faults++;
    if (!always_print)
      printed++;
    if (always_print || printed <= PRINT_MAX)
      $display("STEPS FAIL %s", message);
    else if (printed == PRINT_MAX + 1)
      $display("steps: further faults are counted but not printed");
  endfunction

  function automatic void judge(subcarrier_t item);
    judged++;
    if (!reads_steps(item.k))
      judged_last++;
    for (int l = 0; l < LANES; l++) begin
      if (!reads_steps(item.k))
        lane_reads_last[l] += item.reads[l];
      if (item.reads[l] != item.expected[l])
        fault($sformatf("lane %0d, beat %0d with k = %0d: %0d step reads, the slot table gives %0d",
                        l, item.serial, item.k, item.reads[l], item.expected[l]));
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Pins and handshake are sampled on the rising edge, before the edge's
  // updates. The reads of a subcarrier are counted in the SLOTS cycles that
  // start on the edge E on which its beat moves, the read of slot t in the
  // cycle after E + t, so that at full rate one window follows the other.
  // The MAC lane works slot t two cycles later, after E + 2 + t.
  always @(posedge bench.core_clk) begin
    logic [LANES-1:0] read_now;
    logic [LANES-1:0] write_now;
    bit               claimed;

    edge_count++;

    // A core reset while the lanes are idle starts a new count. One that
    // meets a subcarrier in its slots is not judged, and fails the run.
    if (bench.core_rst_n !== 1'b1) begin
      if (live.size() > 0)
        fault($sformatf("core reset at %0.3f ns during the slots of beat %0d, which this check does not judge",
                        $realtime, live[0].serial));
      live.delete();
      saw_reset = 1'b1;
      resync = 1'b1;
    end
    if (bench.core_rst_n === 1'b1 && saw_reset)
      armed = 1'b1;

    if (armed) begin

      // Pins
      if ($isunknown(pin_ce) || $isunknown(pin_we & pin_ce))
        fault($sformatf("step memory pins unknown at %0.3f ns: ce %b, we %b", $realtime, pin_ce,
                        pin_we));
      read_now  = pin_ce & ~pin_we;
      write_now = pin_ce & pin_we;
      if (write_now != '0) begin
        write_cycles++;
        if (write_now != '1)
          fault($sformatf("step write at %0.3f ns reaches lanes %b only", $realtime, write_now));
      end

      // Slot of this edge
      claimed = 1'b0;
      foreach (live[i]) begin
        longint slot;
        slot = edge_count - live[i].first_edge;
        if (slot >= 0 && slot < SLOTS) begin
          if (claimed)
            fault($sformatf("slots of two subcarriers meet at %0.3f ns", $realtime));
          claimed = 1'b1;
          for (int l = 0; l < LANES; l++) begin
            bit expect_read;
            expect_read = lane_busy(int'(slot), l) && reads_steps(live[i].k);
            live[i].reads[l] += read_now[l];
            live[i].expected[l] += expect_read;
            lane_reads[l] += read_now[l];
            lane_expected[l] += expect_read;
            if (read_now[l] != expect_read)
              fault($sformatf("lane %0d, beat %0d with k = %0d, slot %0d at %0.3f ns: read %b, the slot table gives %b",
                              l, live[i].serial, live[i].k, slot, $realtime, read_now[l],
                              expect_read));
          end
        end
      end
      if (!claimed && read_now != '0) begin
        for (int l = 0; l < LANES; l++) begin
          lane_reads[l] += read_now[l];
          lane_stray[l] += read_now[l];
        end
        fault($sformatf("step read of lanes %b at %0.3f ns, outside every slot", read_now,
                        $realtime));
      end
      while (live.size() > 0 && edge_count >= live[0].first_edge + SLOTS - 1)
        judge(live.pop_front());

      // Sample beats and k from the ports: 0 on smp_first, wrapping at
      // 4,096, and beats discarded while resynchronising left out
      if (bench.smp_valid === 1'b1 && bench.smp_ready === 1'b1
          && (bench.smp_first === 1'b1 || !resync)) begin
        subcarrier_t item;
        k = (bench.smp_first === 1'b1) ? 0 : (k + 1) % K_MODULUS;
        resync = 1'b0;
        item.serial = beats;
        item.k = k;
        item.first_edge = edge_count + FIRST_SLOT_EDGES;
        for (int l = 0; l < LANES; l++) begin
          item.reads[l] = 0;
          item.expected[l] = 0;
        end
        live.push_back(item);
        beats++;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  final begin
    if (!armed)
      fault("the core reset was never released", 1'b1);
    if (live.size() != 0)
      fault($sformatf("%0d subcarriers still in their slots at the end", live.size()), 1'b1);
    if (judged == 0 || judged_last == 0)
      fault($sformatf("%0d subcarriers judged, %0d of them with k mod 64 = 63, and both must be above 0",
                      judged, judged_last), 1'b1);
    $display("steps: %0d subcarriers judged, %0d with k mod 64 = 63, %0d step write cycles",
             judged, judged_last, write_cycles);
    for (int l = 0; l < LANES; l++) begin
      $display("steps: lane %0d: %0d reads, %0d from the slot table, %0d outside every slot, %0d with k mod 64 = 63",
               l, lane_reads[l], lane_expected[l], lane_stray[l], lane_reads_last[l]);
      if (lane_reads[l] != lane_expected[l])
        fault($sformatf("lane %0d: %0d step reads, the slot table gives %0d", l, lane_reads[l],
                        lane_expected[l]), 1'b1);
    end
    if (faults == 0) begin
      $display("STEPS PASS");
    end else begin
      $display("steps: %0d faults", faults);
      $error("step reads: %0d faults", faults);
    end
  end

endmodule
