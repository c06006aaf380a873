# ----------------------------------------------------------------------------
# rtl.patch - release 1.1 full-scale flags in the RTL
# ----------------------------------------------------------------------------

diff -ru a/rtl/chives_dbf.sv b/rtl/chives_dbf.sv
--- a/rtl/chives_dbf.sv
+++ b/rtl/chives_dbf.sv
@@ -107,7 +107,9 @@
   logic [SHIFT_W-1:0] cfg_shift;
   logic               clr_load_error;
   logic               clr_overflow;
-  logic [6:0]         status;
+  logic               clr_fullscale;
+  logic [BEAMS-1:0]   fullscale;
+  logic [10:0]        status;
 
   logic               mbist_start;
   logic               bist_req;
@@ -138,6 +140,7 @@
     .cfg_shift      (cfg_shift),
     .clr_load_error (clr_load_error),
     .clr_overflow   (clr_overflow),
+    .clr_fullscale  (clr_fullscale),
     .status         (status)
   );
 
@@ -365,18 +368,20 @@
   );
 
   out_round u_out_round (
-    .clk        (core_clk),
-    .rst_n      (core_rst_sync_n),
-    .scan_en    (scan_en),
-    .tree_valid (tree_valid),
-    .tree_first (tree_first),
-    .tree_sum   (tree_sum),
-    .cfg_shift  (cfg_shift),
-    .bm_valid   (bm_valid),
-    .bm_first   (bm_first),
-    .bm_data    (bm_data),
-    .bm_ready   (bm_ready),
-    .bm_pop     (bm_pop)
+    .clk           (core_clk),
+    .rst_n         (core_rst_sync_n),
+    .scan_en       (scan_en),
+    .tree_valid    (tree_valid),
+    .tree_first    (tree_first),
+    .tree_sum      (tree_sum),
+    .cfg_shift     (cfg_shift),
+    .bm_valid      (bm_valid),
+    .bm_first      (bm_first),
+    .bm_data       (bm_data),
+    .bm_ready      (bm_ready),
+    .bm_pop        (bm_pop),
+    .clr_fullscale (clr_fullscale),
+    .fullscale     (fullscale)
   );
 
   // ==========================================================================
@@ -385,6 +390,6 @@
 
   assign dp_idle = bist_req & ~smp_ready & ~ld_ready & smp_empty & load_idle;
 
-  assign status = {|bist_fail, bist_done, active_set, set_valid[1], set_valid[0], overflow, load_error};
+  assign status = {fullscale, |bist_fail, bist_done, active_set, set_valid[1], set_valid[0], overflow, load_error};
 
 endmodule
diff -ru a/rtl/out_round.sv b/rtl/out_round.sv
--- a/rtl/out_round.sv
+++ b/rtl/out_round.sv
@@ -13,13 +13,17 @@
   input  logic                          tree_first,
   input  logic [BEAMS*2*ACC_W-1:0]      tree_sum,
   input  logic [SHIFT_W-1:0]            cfg_shift,
+  input  logic                          clr_fullscale,
 
   // Beam stream
   output logic                          bm_valid,
   output logic                          bm_first,
   output logic [BEAMS*2*BEAM_W-1:0]     bm_data,
   input  logic                          bm_ready,
-  output logic                          bm_pop
+  output logic                          bm_pop,
+
+  // Full-scale flags, one for each beam
+  output logic [BEAMS-1:0]              fullscale
 );
 
   localparam int TERMS   = BEAMS * 2;
@@ -87,6 +91,34 @@
     end
   end
 
+  // ==========================================================================
+  // Full-scale flags
+  // ==========================================================================
+
+  // Every clipped value is one of the two extremes, so a flag also marks clipping
+  function automatic logic at_full_scale(logic [BEAM_W-1:0] value);
+    return (value == 16'h7FFF) || (value == 16'h8000);
+  endfunction
+
+  logic [BEAMS-1:0] fullscale_hit;
+
+  always_comb begin
+    for (int b = 0; b < BEAMS; b++) begin
+      fullscale_hit[b] = round_valid & (at_full_scale(round_data[BEAM_W*(2*b) +: BEAM_W]) |
+                                        at_full_scale(round_data[BEAM_W*(2*b+1) +: BEAM_W]));
+    end
+  end
+
+  // The free-running clock, since a clear must act while no beat moves. A
+  // beat that sets a flag in the cycle of a clear leaves it set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fullscale <= '0;
+    end else begin
+      fullscale <= (clr_fullscale ? '0 : fullscale) | fullscale_hit;
+    end
+  end
+
   // ==========================================================================
   // Output buffer
   // ==========================================================================
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -3,67 +3,69 @@
 // ----------------------------------------------------------------------------
 module ring_node (
   // Ring
-  input  logic       ring_clk,
-  input  logic       ring_rst_n,
-  input  logic       ring_in_valid,
-  input  logic [7:0] ring_in_data,
-  output logic       ring_out_valid,
-  output logic [7:0] ring_out_data,
+  input  logic        ring_clk,
+  input  logic        ring_rst_n,
+  input  logic        ring_in_valid,
+  input  logic [7:0]  ring_in_data,
+  output logic        ring_out_valid,
+  output logic [7:0]  ring_out_data,
 
   // Core
-  input  logic       core_clk,
-  input  logic       core_rst_n,
-  output logic       cfg_enable,
-  output logic [3:0] cfg_shift,
-  output logic       clr_load_error,
-  output logic       clr_overflow,
-  input  logic [6:0] status
+  input  logic        core_clk,
+  input  logic        core_rst_n,
+  output logic        cfg_enable,
+  output logic [3:0]  cfg_shift,
+  output logic        clr_load_error,
+  output logic        clr_overflow,
+  output logic        clr_fullscale,
+  input  logic [10:0] status
 );
 
   // Register map
-  localparam logic [6:0] ADDR_ID     = 7'h00;
-  localparam logic [6:0] ADDR_CTRL   = 7'h01;
-  localparam logic [6:0] ADDR_SHIFT  = 7'h02;
-  localparam logic [6:0] ADDR_STATUS = 7'h03;
-  localparam logic [6:0] ADDR_CLEAR  = 7'h04;
+  localparam logic [6:0] ADDR_ID        = 7'h00;
+  localparam logic [6:0] ADDR_CTRL      = 7'h01;
+  localparam logic [6:0] ADDR_SHIFT     = 7'h02;
+  localparam logic [6:0] ADDR_STATUS    = 7'h03;
+  localparam logic [6:0] ADDR_CLEAR     = 7'h04;
+  localparam logic [6:0] ADDR_FULLSCALE = 7'h05;
 
-  localparam logic [7:0] NODE_ID     = 8'hDB;
-  localparam logic [3:0] SHIFT_RESET = 4'd10;
+  localparam logic [7:0] NODE_ID        = 8'hDB;
+  localparam logic [3:0] SHIFT_RESET    = 4'd10;
 
-  // Config word: {clear overflow, clear load error, shift, enable}.
+  // Config word: {clear full scale, clear overflow, clear load error, shift, enable}.
   // The core copy of enable resets to 0, so the core waits for the ring's
   // value after its own reset.
-  localparam logic [6:0] CONFIG_RESET = {2'b00, SHIFT_RESET, 1'b0};
+  localparam logic [7:0] CONFIG_RESET = {3'b000, SHIFT_RESET, 1'b0};
 
-  logic       idle_seen;
-  logic       accept;
-  logic [1:0] position;
-  logic       in_valid;
-  logic [7:0] in_data;
-  logic [1:0] in_position;
-
-  logic       is_header;
-  logic       is_command;
-  logic       is_data;
-  logic       response;
-  logic [6:0] hop;
-  logic       hit;
-  logic       selected;
-  logic       write;
-  logic [6:0] address;
-  logic       register_write;
-  logic [7:0] read_data;
-  logic [7:0] out_byte;
-
-  logic       enable;
-  logic [3:0] shift;
-  logic [1:0] clear_pending;
-  logic [6:0] status_ring;
-
-  logic [6:0] config_send;
-  logic       config_launch;
-  logic [6:0] config_core;
-  logic       config_event;
+  logic         idle_seen;
+  logic         accept;
+  logic [1:0]   position;
+  logic         in_valid;
+  logic [7:0]   in_data;
+  logic [1:0]   in_position;
+
+  logic         is_header;
+  logic         is_command;
+  logic         is_data;
+  logic         response;
+  logic [6:0]   hop;
+  logic         hit;
+  logic         selected;
+  logic         write;
+  logic [6:0]   address;
+  logic         register_write;
+  logic [7:0]   read_data;
+  logic [7:0]   out_byte;
+
+  logic         enable;
+  logic [3:0]   shift;
+  logic [2:0]   clear_pending;
+  logic [10:0]  status_ring;
+
+  logic [7:0]   config_send;
+  logic         config_launch;
+  logic [7:0]   config_core;
+  logic         config_event;
 
   // ==========================================================================
   // Byte pipeline
@@ -123,11 +125,12 @@
   // Read mux
   always_comb begin
     case (address)
-      ADDR_ID:     read_data = NODE_ID;
-      ADDR_CTRL:   read_data = {7'd0, enable};
-      ADDR_SHIFT:  read_data = {4'd0, shift};
-      ADDR_STATUS: read_data = {1'b0, status_ring};
-      default:     read_data = 8'h00;
+      ADDR_ID:        read_data = NODE_ID;
+      ADDR_CTRL:      read_data = {7'd0, enable};
+      ADDR_SHIFT:     read_data = {4'd0, shift};
+      ADDR_STATUS:    read_data = {1'b0, status_ring[6:0]};
+      ADDR_FULLSCALE: read_data = {4'd0, status_ring[10:7]};
+      default:        read_data = 8'h00;
     endcase
   end
 
@@ -163,7 +166,7 @@
     if (!ring_rst_n) begin
       enable        <= 1'b1;
       shift         <= SHIFT_RESET;
-      clear_pending <= 2'b00;
+      clear_pending <= 3'b000;
     end else begin
       if (register_write && address == ADDR_CTRL) begin
         enable <= in_data[0];
@@ -172,9 +175,9 @@
         shift <= in_data[3:0];
       end
       if (register_write && address == ADDR_CLEAR) begin
-        clear_pending <= in_data[1:0] | (config_launch ? 2'b00 : clear_pending);
+        clear_pending <= in_data[2:0] | (config_launch ? 3'b000 : clear_pending);
       end else if (config_launch) begin
-        clear_pending <= 2'b00;
+        clear_pending <= 3'b000;
       end
     end
   end
@@ -186,7 +189,7 @@
   assign config_send = {clear_pending, shift, enable};
 
   ring_cdc #(
-    .WIDTH (7),
+    .WIDTH (8),
     .RESET (CONFIG_RESET)
   ) u_config_cdc (
     .send_clk      (ring_clk),
@@ -200,8 +203,8 @@
   );
 
   ring_cdc #(
-    .WIDTH (7),
-    .RESET (7'd0)
+    .WIDTH (11),
+    .RESET (11'd0)
   ) u_status_cdc (
     .send_clk      (core_clk),
     .send_rst_n    (core_rst_n),
@@ -214,10 +217,11 @@
   );
 
   // Clear requests act only on a new launch. The first transfer after a core
-  // reset is not one, and that reset has cleared both flags anyway.
+  // reset is not one, and that reset has cleared the flags anyway.
   assign cfg_enable     = config_core[0];
   assign cfg_shift      = config_core[4:1];
   assign clr_load_error = config_event & config_core[5];
   assign clr_overflow   = config_event & config_core[6];
+  assign clr_fullscale  = config_event & config_core[7];
 
 endmodule
