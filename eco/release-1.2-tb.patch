diff --git a/tb/cmp_bench_pkg.sv b/tb/cmp_bench_pkg.sv
index 83ff875..18e0e9c 100644
--- a/tb/cmp_bench_pkg.sv
+++ b/tb/cmp_bench_pkg.sv
@@ -7,6 +7,11 @@ package cmp_bench_pkg;
 
     import cmp_model_pkg::*;
 
+    // ------------------------------------------------------------------------
+    // Top-level ports
+    // ------------------------------------------------------------------------
+    localparam int TOP_SCAN_CHAINS = 24;
+
     // ------------------------------------------------------------------------
     // Failure reporting
     // ------------------------------------------------------------------------
diff --git a/tb/kotare_cmp_latency_tb.sv b/tb/kotare_cmp_latency_tb.sv
index 57d70fb..5cd8592 100644
--- a/tb/kotare_cmp_latency_tb.sv
+++ b/tb/kotare_cmp_latency_tb.sv
@@ -80,7 +80,8 @@ module kotare_cmp_latency_tb;
     logic         hreadyout;
     logic [31:0]  hrdata;
     logic         hresp;
-    logic [19:0]  scan_out;
+
+    logic [TOP_SCAN_CHAINS-1:0] scan_out;
 
     initial begin
         for (int lane = 0; lane < LANES; lane++) begin
@@ -138,7 +139,7 @@ module kotare_cmp_latency_tb;
         .hrdata       (hrdata),
         .hresp        (hresp),
         .scan_en      (1'b0),
-        .scan_in      (20'd0),
+        .scan_in      ('0),
         .scan_out     (scan_out)
     );
 
diff --git a/tb/kotare_cmp_tb.sv b/tb/kotare_cmp_tb.sv
index 7a2f2b5..96e3d5e 100644
--- a/tb/kotare_cmp_tb.sv
+++ b/tb/kotare_cmp_tb.sv
@@ -111,9 +111,9 @@ module kotare_cmp_tb;
     logic [31:0]  hrdata;
     logic         hresp;
 
-    logic         scan_en = 1'b0;
-    logic [19:0]  scan_in = 20'd0;
-    logic [19:0]  scan_out;
+    logic                       scan_en = 1'b0;
+    logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
+    logic [TOP_SCAN_CHAINS-1:0] scan_out;
 
     initial begin
         for (int lane = 0; lane < LANES; lane++) begin
@@ -365,6 +365,29 @@ module kotare_cmp_tb;
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Scan outputs in functional mode
+    // ------------------------------------------------------------------------
+    // The RTL ties every scan output low, but in a netlist they are the ends
+    // of the chains and follow the flops, so this check needs BENCH_RTL.
+`ifdef BENCH_RTL
+    longint scan_checks = 0;
+
+    initial begin : scan_width
+        if ($bits(dut.scan_in) != TOP_SCAN_CHAINS || $bits(dut.scan_out) != TOP_SCAN_CHAINS)
+            bench_fail($sformatf("the design has %0d scan inputs and %0d scan outputs, the bench %0d",
+                                 $bits(dut.scan_in), $bits(dut.scan_out), TOP_SCAN_CHAINS));
+    end
+
+    always @(posedge clk) begin : scan_idle
+        if (scan_en === 1'b0) begin
+            scan_checks = scan_checks + 1;
+            if (scan_out !== '0)
+                bench_fail($sformatf("scan_out is %b with scan_en low", scan_out));
+        end
+    end
+`endif
+
     // ------------------------------------------------------------------------
     // AHB bus: other slaves, idle checks
     // ------------------------------------------------------------------------
@@ -1004,6 +1027,9 @@ module kotare_cmp_tb;
         end
         $display("run %s seed %0d: %0d cycles, %0d objects coded, %0d pages checked since the last core reset, %0d stall count reads",
                  test_name, seed, cycle, objects, pages, stall_reads);
+`ifdef BENCH_RTL
+        $display("scan: scan_out checked in %0d clk cycles with scan_en low", scan_checks);
+`endif
         if (failures == 0)
             $display("BENCH PASS");
         else
diff --git a/tb/xprop_tb.sv b/tb/xprop_tb.sv
index 6fe4a1f..824d847 100644
--- a/tb/xprop_tb.sv
+++ b/tb/xprop_tb.sv
@@ -26,8 +26,9 @@ module xprop_tb;
     localparam string CONTROL_NAME [CONTROLS] = '{"in_ready", "lane_valid", "lane_pair", "lane_close"};
     localparam string DATA_NAME [DATA] = '{"lane_data", "stat_objects", "stat_bits", "stat_escapes", "scan_out"};
 `else
-    localparam int CONTROLS = 24;
-    localparam int DATA     = 3;
+    localparam int CONTROLS    = 24;
+    localparam int DATA        = 3;
+    localparam int SCAN_CHAINS = 24;
     localparam string CONTROL_NAME [CONTROLS] = '{
         "in0_ready", "in1_ready", "in2_ready", "in3_ready",
         "page_valid", "page_last", "hreadyout", "hresp",
@@ -112,7 +113,8 @@ module xprop_tb;
     logic         hreadyout;
     logic [31:0]  hrdata;
     logic         hresp;
-    logic [19:0]  scan_out;
+
+    logic [SCAN_CHAINS-1:0] scan_out;
 
     kotare_cmp dut (
         .clk          (clk),
