// ----------------------------------------------------------------------------
// mbist_ctrl.sv - March C- controller for all memories
// ----------------------------------------------------------------------------
module mbist_ctrl #(
  parameter int NMEM = 12
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            start_async,

  // Datapath hand-over
  output logic            bist_req,
  input  logic            dp_idle,
  output logic            bist_clear,

  // Memory BIST port
  output logic            bist_sel,
  output logic            bist_ce,
  output logic            bist_we,
  output logic [7:0]      bist_addr,
  output logic            bist_bg,
  output logic            bist_cmp,
  output logic            bist_exp,
  input  logic [NMEM-1:0] bist_mismatch,

  // Result
  output logic            bist_done,
  output logic            bist_running,
  output logic [NMEM-1:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    REQUEST = 3'd1,
    MARCH   = 3'd2,
    FLUSH   = 3'd3,
    FINISH  = 3'd4
  } bist_state_t;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  bist_state_t state;
  logic        start_sync;
  logic        start_was_low;
  logic        start_rise;
  logic        settled;
  logic        flushed;
  logic        mbist_select;

  logic [2:0]  element;
  logic        second;
  logic [2:0]  element_next;
  logic        second_next;
  logic [7:0]  address_next;
  logic        single;
  logic        descending;
  logic        march_end;

  // ==========================================================================
  // Start
  // ==========================================================================

  // The synchronizer has no reset, and start_was_low clears on reset, so a
  // start bit held high through a core reset starts nothing.
  sync_2ff u_start_sync (
    .clk (core_clk),
    .d   (start_async),
    .q   (start_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_was_low <= 1'b0;
    end else begin
      start_was_low <= ~start_sync;
    end
  end

  assign start_rise = start_sync & start_was_low;

  // ==========================================================================
  // March sequence
  // ==========================================================================

  function automatic logic op_write(input logic [2:0] number, input logic second_op);
    op_write = (number == 3'd0) || (second_op && number != LAST_ELEMENT);
  endfunction

  // Write data for writes, expected data for reads
  function automatic logic op_value(input logic [2:0] number, input logic second_op);
    if (op_write(number, second_op)) begin
      op_value = (number == 3'd1) || (number == 3'd3);
    end else begin
      op_value = (number == 3'd2) || (number == 3'd4);
    end
  endfunction

  function automatic logic [7:0] first_address(input logic [2:0] number);
    first_address = (number == 3'd3 || number == 3'd4) ? 8'hFF : 8'h00;
  endfunction

  assign single     = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);

  // Next operation
  always_comb begin
    element_next = element;
    second_next  = 1'b0;
    address_next = bist_addr;
    march_end    = 1'b0;
    if (!single && !second) begin
      second_next = 1'b1;
    end else if (descending && bist_addr != 8'h00) begin
      address_next = bist_addr - 8'd1;
    end else if (!descending && bist_addr != 8'hFF) begin
      address_next = bist_addr + 8'd1;
    end else if (element != LAST_ELEMENT) begin
      element_next = element + 3'd1;
      address_next = first_address(element + 3'd1);
    end else begin
      march_end = 1'b1;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state        <= IDLE;
      settled      <= 1'b0;
      flushed      <= 1'b0;
      bist_req     <= 1'b0;
      mbist_select <= 1'b0;
      bist_clear   <= 1'b0;
      bist_done    <= 1'b0;
      bist_running <= 1'b0;
      element      <= 3'd0;
      second       <= 1'b0;
      bist_ce      <= 1'b0;
      bist_we      <= 1'b0;
      bist_addr    <= 8'h00;
      bist_bg      <= 1'b0;
      bist_cmp     <= 1'b0;
      bist_exp     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_rise) begin
            state        <= REQUEST;
            settled      <= 1'b0;
            bist_req     <= 1'b1;
            bist_done    <= 1'b0;
            bist_running <= 1'b1;
          end
        end

        // dp_idle is taken from the second cycle of the request on, after
        // the ready outputs have seen it
        REQUEST: begin
          settled <= 1'b1;
          if (settled && dp_idle) begin
            state        <= MARCH;
            mbist_select <= 1'b1;
            element      <= 3'd0;
            second       <= 1'b0;
            bist_ce      <= 1'b1;
            bist_we      <= 1'b1;
            bist_addr    <= 8'h00;
            bist_bg      <= 1'b0;
            bist_cmp     <= 1'b0;
            bist_exp     <= 1'b0;
          end
        end

        MARCH: begin
          if (march_end) begin
            state    <= FLUSH;
            flushed  <= 1'b0;
            bist_ce  <= 1'b0;
            bist_we  <= 1'b0;
            bist_cmp <= 1'b0;
          end else begin
            element   <= element_next;
            second    <= second_next;
            bist_addr <= address_next;
            bist_we   <= op_write(element_next, second_next);
            bist_bg   <= op_value(element_next, second_next);
            bist_cmp  <= ~op_write(element_next, second_next);
            bist_exp  <= op_value(element_next, second_next);
          end
        end

        // The last compare arrives two edges after its read
        FLUSH: begin
          flushed <= 1'b1;
          if (flushed) begin
            state        <= FINISH;
            mbist_select <= 1'b0;
            bist_clear   <= 1'b1;
          end
        end

        FINISH: begin
          state        <= IDLE;
          bist_clear   <= 1'b0;
          bist_req     <= 1'b0;
          bist_done    <= 1'b1;
          bist_running <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_sel = mbist_select;

  // ==========================================================================
  // Fail flags
  // ==========================================================================

  // Cleared when the March starts, two or more cycles after done fell, so
  // the TAP never samples them while they move
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_fail <= '0;
    end else if (state == REQUEST && settled && dp_idle) begin
      bist_fail <= '0;
    end else if (state == MARCH || state == FLUSH) begin
      bist_fail <= bist_fail | bist_mismatch;
    end
  end

endmodule
