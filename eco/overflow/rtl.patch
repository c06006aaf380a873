# ----------------------------------------------------------------------------
# rtl.patch - release 1.3 overflow rule and IDCODE in the RTL
# ----------------------------------------------------------------------------

diff -u a/rtl/smp_stage.sv b/rtl/smp_stage.sv
--- a/rtl/smp_stage.sv
+++ b/rtl/smp_stage.sv
@@ -61,13 +61,18 @@
   logic                 resync;
   logic                 move;
   logic                 move_real;
+  logic                 k_last;
+  logic                 overflow_beat;
   logic [K_W-1:0]       count_k;
   logic [SLOT_BITS-1:0] since;
   logic [2:0]           credit;
 
-  assign move      = smp_valid & smp_ready;
-  assign move_real = move & (smp_first | ~resync);
-  assign beat_swap = move_real & smp_first & swap_ready;
+  // A beat without smp_first at k = 4,095 is discarded and starts resynchronisation
+  assign move          = smp_valid & smp_ready;
+  assign k_last        = (count_k == '1);
+  assign move_real     = move & (smp_first | ~(resync | k_last));
+  assign overflow_beat = move & ~smp_first & ~resync & k_last;
+  assign beat_swap     = move_real & smp_first & swap_ready;
 
   // Subcarrier count and resynchronisation
   logic [K_W-1:0] count_inc;
@@ -81,13 +86,15 @@
     end else if (move_real) begin
       count_k <= smp_first ? '0 : count_inc;
       resync  <= 1'b0;
+    end else if (overflow_beat) begin
+      resync  <= 1'b1;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       overflow <= 1'b0;
-    end else if (move_real && !smp_first && count_k == '1) begin
+    end else if (overflow_beat) begin
       overflow <= 1'b1;
     end else if (clr_overflow) begin
       overflow <= 1'b0;
diff -u a/rtl/tap_ctrl.sv b/rtl/tap_ctrl.sv
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -43,7 +43,7 @@
   localparam logic [3:0]  INSTR_MBIST_CTRL   = 4'b1000;
   localparam logic [3:0]  INSTR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE         = 4'b0001;
-  localparam logic [31:0] IDCODE             = 32'h0DB4_0001;
+  localparam logic [31:0] IDCODE             = 32'h1DB4_0001;
 
   localparam int          STATUS_W           = NMEM + 2;
 
