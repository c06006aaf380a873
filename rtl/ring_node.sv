// ----------------------------------------------------------------------------
// ring_node.sv - register ring node and register file
// ----------------------------------------------------------------------------
module ring_node (
  // Ring
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  // Core
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       cfg_enable,
  output logic [3:0] cfg_shift,
  output logic       clr_load_error,
  output logic       clr_overflow,
  input  logic [6:0] status
);

  // Register map
  localparam logic [6:0] ADDR_ID     = 7'h00;
  localparam logic [6:0] ADDR_CTRL   = 7'h01;
  localparam logic [6:0] ADDR_SHIFT  = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_CLEAR  = 7'h04;

  localparam logic [7:0] NODE_ID     = 8'hDB;
  localparam logic [3:0] SHIFT_RESET = 4'd10;

  // Config word: {clear overflow, clear load error, shift, enable}.
  // The core copy of enable resets to 0, so the core waits for the ring's
  // value after its own reset.
  localparam logic [6:0] CONFIG_RESET = {2'b00, SHIFT_RESET, 1'b0};

  logic       idle_seen;
  logic       accept;
  logic [1:0] position;
  logic       in_valid;
  logic [7:0] in_data;
  logic [1:0] in_position;

  logic       is_header;
  logic       is_command;
  logic       is_data;
  logic       response;
  logic [6:0] hop;
  logic       hit;
  logic       selected;
  logic       write;
  logic [6:0] address;
  logic       register_write;
  logic [7:0] read_data;
  logic [7:0] out_byte;

  logic       enable;
  logic [3:0] shift;
  logic [1:0] clear_pending;
  logic [6:0] status_ring;

  logic [6:0] config_send;
  logic       config_launch;
  logic [6:0] config_core;
  logic       config_event;

  // ==========================================================================
  // Byte pipeline
  // ==========================================================================

  // After a reset the node waits for ring_in_valid low, so the tail of a
  // frame cut by the reset is neither executed nor forwarded
  assign accept = ring_in_valid & idle_seen;

  // Input stage and byte position
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      idle_seen   <= 1'b0;
      position    <= 2'd0;
      in_valid    <= 1'b0;
      in_data     <= 8'h00;
      in_position <= 2'd0;
    end else begin
      idle_seen   <= idle_seen | ~ring_in_valid;
      in_valid    <= accept;
      in_data     <= ring_in_data;
      in_position <= position;
      if (!accept || position == 2'd2) begin
        position <= 2'd0;
      end else begin
        position <= position + 2'd1;
      end
    end
  end

  // Frame decode
  assign is_header  = in_valid & (in_position == 2'd0);
  assign is_command = in_valid & (in_position == 2'd1);
  assign is_data    = in_valid & (in_position == 2'd2);
  assign response   = in_data[7];
  assign hop        = in_data[6:0];
  assign hit        = ~response & (hop == 7'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      selected <= 1'b0;
      write    <= 1'b0;
      address  <= 7'd0;
    end else begin
      if (is_header) begin
        selected <= hit;
      end
      if (is_command) begin
        write   <= in_data[7];
        address <= in_data[6:0];
      end
    end
  end

  assign register_write = is_data & selected & write;

  // Read mux
  always_comb begin
    case (address)
      ADDR_ID:     read_data = NODE_ID;
      ADDR_CTRL:   read_data = {7'd0, enable};
      ADDR_SHIFT:  read_data = {4'd0, shift};
      ADDR_STATUS: read_data = {1'b0, status_ring};
      default:     read_data = 8'h00;
    endcase
  end

  // Outgoing byte
  always_comb begin
    out_byte = in_data;
    if (is_header && !response && hop != 7'd0) begin
      out_byte = {1'b0, hop - 7'd1};
    end else if (is_header && hit) begin
      out_byte = 8'h80;
    end else if (is_data && selected && !write) begin
      out_byte = read_data;
    end
  end

  // Output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data  <= out_byte;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // A clear request waits for the next launch and rides on it exactly once
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable        <= 1'b1;
      shift         <= SHIFT_RESET;
      clear_pending <= 2'b00;
    end else begin
      if (register_write && address == ADDR_CTRL) begin
        enable <= in_data[0];
      end
      if (register_write && address == ADDR_SHIFT) begin
        shift <= in_data[3:0];
      end
      if (register_write && address == ADDR_CLEAR) begin
        clear_pending <= in_data[1:0] | (config_launch ? 2'b00 : clear_pending);
      end else if (config_launch) begin
        clear_pending <= 2'b00;
      end
    end
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================

  assign config_send = {clear_pending, shift, enable};

  ring_cdc #(
    .WIDTH (7),
    .RESET (CONFIG_RESET)
  ) u_config_cdc (
    .send_clk      (ring_clk),
    .send_rst_n    (ring_rst_n),
    .send_data     (config_send),
    .send_launch   (config_launch),
    .receive_clk   (core_clk),
    .receive_rst_n (core_rst_n),
    .receive_data  (config_core),
    .receive_event (config_event)
  );

  ring_cdc #(
    .WIDTH (7),
    .RESET (7'd0)
  ) u_status_cdc (
    .send_clk      (core_clk),
    .send_rst_n    (core_rst_n),
    .send_data     (status),
    .send_launch   (),
    .receive_clk   (ring_clk),
    .receive_rst_n (ring_rst_n),
    .receive_data  (status_ring),
    .receive_event ()
  );

  // Clear requests act only on a new launch. The first transfer after a core
  // reset is not one, and that reset has cleared both flags anyway.
  assign cfg_enable     = config_core[0];
  assign cfg_shift      = config_core[4:1];
  assign clr_load_error = config_event & config_core[5];
  assign clr_overflow   = config_event & config_core[6];

endmodule
