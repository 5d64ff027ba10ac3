--- a/rtl/cmp_reg_block.sv
+++ b/rtl/cmp_reg_block.sv
@@ -129,17 +129,17 @@
     end
 
     // ------------------------------------------------------------------------
-    // Input stall counters (release 1.1)
+    // Input stall counters (release 1.1, saturating from release 1.4)
     // ------------------------------------------------------------------------
     // The stall bit arrives late from the lane's pins, so it only chooses
-    // between the count and its increment.
+    // between the count and its increment. A counter at all ones holds.
     logic [31:0] lane_stalls [LANES];
 
     always_ff @(posedge clk) begin
         for (int lane = 0; lane < LANES; lane++) begin
             if (reset) begin
                 lane_stalls[lane] <= '0;
-            end else if (stat_stall[lane]) begin
+            end else if (stat_stall[lane] && lane_stalls[lane] != '1) begin
                 lane_stalls[lane] <= lane_stalls[lane] + 32'd1;
             end
         end
--- a/rtl/cmp_ahb_slave.sv
+++ b/rtl/cmp_ahb_slave.sv
@@ -30,7 +30,7 @@
     input  logic [31:0] core_read_data
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4B43_0002;   // register map revision 2: releases 1.1 and 1.2
+    localparam logic [31:0] ID_VALUE = 32'h4B43_0003;   // register map revision 3: release 1.4
     localparam logic [2:0]  WORD     = 3'b010;
 
     localparam logic [9:0] ID      = 10'h000;
