--- a/rtl/cmp_ahb_slave.sv
+++ b/rtl/cmp_ahb_slave.sv
@@ -30,7 +30,7 @@
     input  logic [31:0] core_read_data
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4B43_0001;
+    localparam logic [31:0] ID_VALUE = 32'h4B43_0002;   // release 1.1
     localparam logic [2:0]  WORD     = 3'b010;
 
     localparam logic [9:0] ID      = 10'h000;
--- a/rtl/cmp_reg_block.sv
+++ b/rtl/cmp_reg_block.sv
@@ -27,7 +27,8 @@
     output logic [15:0] cfg_idle_limit,
     input  logic [31:0] stat_objects [LANES],
     input  logic [31:0] stat_bits    [LANES],
-    input  logic [31:0] stat_escapes [LANES]
+    input  logic [31:0] stat_escapes [LANES],
+    input  logic        stat_stall   [LANES]
 );
 
     // ------------------------------------------------------------------------
@@ -128,30 +129,61 @@
     end
 
     // ------------------------------------------------------------------------
+    // Input stall counters (release 1.1)
+    // ------------------------------------------------------------------------
+    // The stall bit arrives late from the lane's pins, so it only chooses
+    // between the count and its increment.
+    logic [31:0] lane_stalls [LANES];
+
+    always_ff @(posedge clk) begin
+        for (int lane = 0; lane < LANES; lane++) begin
+            if (reset) begin
+                lane_stalls[lane] <= '0;
+            end else if (stat_stall[lane]) begin
+                lane_stalls[lane] <= lane_stalls[lane] + 32'd1;
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Read multiplexer
     // ------------------------------------------------------------------------
+    // The 1.0 multiplexer keeps a net of its own, so that the release 1.1
+    // change, made as an ECO on the routed 1.0 top, leaves its gates in place.
+    (* keep *) logic [31:0] read_base;
+
     always_comb begin
-        read_value = '0;
+        read_base = '0;
         case (register)
-            IDLE_LIMIT: read_value = {16'h0000, cfg_idle_limit};
-            STATUS:     read_value = {7'h00, queued_pages, 7'h00, free_pages};
-            PAGES_SENT: read_value = pages_sent;
+            IDLE_LIMIT: read_base = {16'h0000, cfg_idle_limit};
+            STATUS:     read_base = {7'h00, queued_pages, 7'h00, free_pages};
+            PAGES_SENT: read_base = pages_sent;
             default: begin
                 for (int lane = 0; lane < LANES; lane++) begin
                     if (register == LANE_FIRST + 6'(4 * lane)) begin
-                        read_value = lane_objects[lane];
+                        read_base = lane_objects[lane];
                     end
                     if (register == LANE_FIRST + 6'(4 * lane + 1)) begin
-                        read_value = lane_bits[lane];
+                        read_base = lane_bits[lane];
                     end
                     if (register == LANE_FIRST + 6'(4 * lane + 2)) begin
-                        read_value = lane_escapes[lane];
+                        read_base = lane_escapes[lane];
                     end
                 end
             end
         endcase
         if (!core_page) begin
-            read_value = '0;
+            read_base = '0;
+        end
+    end
+
+    // Stall counters, selected after the base multiplexer
+    always_comb begin
+        read_value = read_base;
+        for (int lane = 0; lane < LANES; lane++) begin
+            if (core_page && register == LANE_FIRST + 6'(4 * lane + 3)) begin
+                read_value = lane_stalls[lane];
+            end
         end
     end
 
--- a/rtl/kotare_cmp.sv
+++ b/rtl/kotare_cmp.sv
@@ -97,6 +97,27 @@
     end
 
     // ------------------------------------------------------------------------
+    // Input stall indications (release 1.1)
+    // ------------------------------------------------------------------------
+    // One register per lane, placed at the lane's input pins, so that only
+    // this registered bit travels to the register block. A cycle counts
+    // where the stream offers a beat that the lane does not take.
+    logic in_stall [LANES];
+
+    always_ff @(posedge clk) begin
+        if (core_reset) begin
+            for (int lane = 0; lane < LANES; lane++) begin
+                in_stall[lane] <= 1'b0;
+            end
+        end else begin
+            in_stall[0] <= in0_valid && !in0_ready;
+            in_stall[1] <= in1_valid && !in1_ready;
+            in_stall[2] <= in2_valid && !in2_ready;
+            in_stall[3] <= in3_valid && !in3_ready;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Lanes
     // ------------------------------------------------------------------------
     logic         lane_valid     [LANES];
@@ -331,7 +352,8 @@
         .cfg_idle_limit (cfg_idle_limit),
         .stat_objects   (stat_objects),
         .stat_bits      (stat_bits),
-        .stat_escapes   (stat_escapes)
+        .stat_escapes   (stat_escapes),
+        .stat_stall     (in_stall)
     );
 
     // ------------------------------------------------------------------------
