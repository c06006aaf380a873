// ----------------------------------------------------------------------------
// tap_ctrl.sv - IEEE 1149.1 TAP with MBIST registers
// ----------------------------------------------------------------------------
module tap_ctrl #(
  parameter int NMEM = 12
) (
  input  logic            tap_tck,
  input  logic            tap_trst_n,
  input  logic            tap_tms,
  input  logic            tap_tdi,
  output logic            tap_tdo,
  output logic            tap_tdo_en,

  // MBIST
  output logic            mbist_start,
  input  logic            bist_done,
  input  logic            bist_running,
  input  logic [NMEM-1:0] bist_fail
);

  // Controller states, in the standard's encoding
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // Instructions
  localparam logic [3:0]  INSTR_IDCODE       = 4'b0001;
  localparam logic [3:0]  INSTR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  INSTR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE         = 4'b0001;
  localparam logic [31:0] IDCODE             = 32'h0DB4_0001;

  localparam int          STATUS_W           = NMEM + 2;

  tap_state_t      state;
  tap_state_t      state_next;
  logic [3:0]      ir_shift;
  logic [3:0]      ir;
  logic [31:0]     dr;
  logic [31:0]     dr_shifted;
  logic [4:0]      dr_last;
  logic [31:0]     dr_capture;

  logic            done_sync;
  logic            done_prev;
  logic            done_rise;
  logic            done_captured;
  logic            done_checked;
  logic            done_report;
  logic            running_sync;
  logic [NMEM-1:0] fail_held;
  logic [NMEM-1:0] fail_report;

  // ==========================================================================
  // Controller
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // TRST acts without TCK, and its release needs no TCK edge, so the
  // first TMS bits after it are taken.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // Capture values and length; BYPASS (4'b1111) and unknown codes share the default
  always_comb begin
    dr_capture = 32'd0;
    dr_last    = 5'd0;
    case (ir)
      INSTR_IDCODE: begin
        dr_capture = IDCODE;
        dr_last    = 5'd31;
      end
      INSTR_MBIST_CTRL: begin
        dr_capture = {31'd0, mbist_start};
      end
      INSTR_MBIST_STATUS: begin
        dr_capture = {{(32 - STATUS_W){1'b0}}, fail_report, running_sync, done_report};
        dr_last    = 5'(STATUS_W - 1);
      end
      default: begin
        dr_capture = 32'd0;
      end
    endcase
  end

  always_comb begin
    dr_shifted          = {1'b0, dr[31:1]};
    dr_shifted[dr_last] = tap_tdi;
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      dr <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // MBIST start bit
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && ir == INSTR_MBIST_CTRL) begin
      mbist_start <= dr[0];
    end
  end

  // ==========================================================================
  // Test data output
  // ==========================================================================

  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo    <= 1'b0;
      tap_tdo_en <= 1'b0;
    end else begin
      tap_tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr[0];
      tap_tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  // ==========================================================================
  // MBIST status from core_clk
  // ==========================================================================

  sync_2ff u_done_sync (
    .clk (tap_tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  sync_2ff u_running_sync (
    .clk (tap_tck),
    .d   (bist_running),
    .q   (running_sync)
  );

  assign done_rise = done_sync & ~done_prev;

  // The fail flags are taken once, on the rise of the synchronized done.
  // Done is reported only when done was still high at the capture edge,
  // because a new start may change the flags soon after done falls.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      done_prev     <= 1'b0;
      done_captured <= 1'b0;
      done_checked  <= 1'b0;
      done_report   <= 1'b0;
      fail_held     <= '0;
    end else begin
      done_prev     <= done_sync;
      done_captured <= done_rise;
      done_checked  <= done_captured;
      done_report   <= done_sync & (done_report | done_checked);
      if (done_rise) begin
        fail_held <= bist_fail;
      end
    end
  end

  assign fail_report = fail_held & {NMEM{done_report}};

endmodule
