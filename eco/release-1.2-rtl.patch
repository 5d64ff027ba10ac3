--- a/rtl/cmp_ahb_slave.sv
+++ b/rtl/cmp_ahb_slave.sv
@@ -30,7 +30,7 @@
     input  logic [31:0] core_read_data
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4B43_0002;   // release 1.1
+    localparam logic [31:0] ID_VALUE = 32'h4B43_0002;   // register map revision 2: releases 1.1 and 1.2
     localparam logic [2:0]  WORD     = 3'b010;
 
     localparam logic [9:0] ID      = 10'h000;
--- a/rtl/kotare_cmp.sv
+++ b/rtl/kotare_cmp.sv
@@ -64,8 +64,8 @@
 
     // scan
     input  logic         scan_en,
-    input  logic [19:0]  scan_in,
-    output logic [19:0]  scan_out
+    input  logic [23:0]  scan_in,
+    output logic [23:0]  scan_out
 );
 
     import cmp_pkg::*;
