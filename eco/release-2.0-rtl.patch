--- a/rtl/cmp_ahb_slave.sv
+++ b/rtl/cmp_ahb_slave.sv
@@ -22,6 +22,8 @@
 
     // register bridge
     output logic        send,
+    output logic        load_request,
+    output logic        load_wdata,
     output logic [9:0]  send_address,
     output logic        send_write,
     output logic [31:0] send_wdata,
@@ -37,13 +39,20 @@
     localparam logic [9:0] SCRATCH = 10'h001;
     localparam logic [9:0] BRIDGE  = 10'h002;
 
+    // hresetn resets the transfer state straight from the pin, and its
+    // assertion is asynchronous, so at that edge each bit may take either its
+    // reset value or its next value. SEND is the one code with bits 2 and 1
+    // both set, so no such mix makes a request unless SEND was the next state.
+    // A mix that gives LOAD loads nothing, since the pin is still low at the
+    // following edge.
     typedef enum logic [2:0] {
-        READY,
-        ERROR_FIRST,
-        ERROR_SECOND,
-        HOLD,
-        SEND,
-        WAIT
+        READY        = 3'b000,
+        ERROR_FIRST  = 3'b001,
+        ERROR_SECOND = 3'b010,
+        HOLD         = 3'b011,
+        LOAD         = 3'b100,
+        WAIT         = 3'b101,
+        SEND         = 3'b110
     } state_t;
 
     state_t state;
@@ -87,6 +96,8 @@
             dispatch_state = READY;
         end else if (core_in_reset) begin
             dispatch_state = ERROR_FIRST;
+        end else if (decode_write) begin
+            dispatch_state = LOAD;
         end else begin
             dispatch_state = SEND;
         end
@@ -124,6 +135,9 @@
                 ERROR_FIRST: begin
                     state <= ERROR_SECOND;
                 end
+                LOAD: begin
+                    state <= core_in_reset ? ERROR_FIRST : SEND;
+                end
                 SEND: begin
                     state <= core_in_reset ? ERROR_FIRST : WAIT;
                 end
@@ -147,7 +161,19 @@
     // ------------------------------------------------------------------------
     // Bridge request
     // ------------------------------------------------------------------------
-    assign send         = (state == SEND) && !core_in_reset;
+    // A write's data is loaded at the first data-phase edge, in LOAD, and its
+    // request is made one edge later, in SEND. hresetn stops both straight
+    // from the pin, so a request that an edge still makes carries data taken
+    // a whole cycle before, when hwdata was the master's write data.
+    //
+    // At the request edge the pin reaches only the request toggle. The
+    // request's address and direction are loaded in SEND whatever the pin,
+    // so a fall of hresetn at that edge, which may reach each flop before or
+    // after its setup time, either stops the toggle or lets it flip with the
+    // transfer's own address, direction and data.
+    assign load_wdata   = (state == LOAD) && !core_in_reset && hresetn;
+    assign load_request = (state == SEND) && !core_in_reset;
+    assign send         = load_request && hresetn;
     assign send_address = captured_address;
     assign send_write   = captured_write;
     assign send_wdata   = hwdata;
@@ -155,12 +181,14 @@
     // ------------------------------------------------------------------------
     // Local registers
     // ------------------------------------------------------------------------
+    // hresetn low at the writing edge stops a local write straight from the
+    // pin, as it stops a bridge request.
     logic [31:0] scratch;
 
     always_ff @(posedge hclk) begin
         if (ahb_reset) begin
             scratch <= '0;
-        end else if (local_write && captured_address == SCRATCH) begin
+        end else if (local_write && hresetn && captured_address == SCRATCH) begin
             scratch <= hwdata;
         end
     end
--- a/rtl/cmp_bridge_ahb.sv
+++ b/rtl/cmp_bridge_ahb.sv
@@ -17,6 +17,8 @@
 
     // slave
     input  logic        send,
+    input  logic        load_request,
+    input  logic        load_wdata,
     input  logic [9:0]  send_address,
     input  logic        send_write,
     input  logic [31:0] send_wdata,
@@ -29,9 +31,12 @@
     // ------------------------------------------------------------------------
     logic bridge_reset;
 
+    // Not reset by the AHB reset: the core reset is sampled through it, so
+    // that the slave's first decision after hresetn rises sees the core
+    // reset as it is, no older than in any other cycle.
     cmp_sync u_core_reset_sync (
         .clk (hclk),
-        .rst (ahb_reset),
+        .rst (1'b0),
         .d   (core_reset),
         .q   (core_in_reset)
     );
@@ -49,11 +54,18 @@
         end
     end
 
+    // The address and direction are loaded without the hresetn term that
+    // send carries, so the pin decides only the toggle at the request edge.
     always_ff @(posedge hclk) begin
-        if (send) begin
+        if (load_request) begin
             request_address <= send_address;
             request_write   <= send_write;
-            request_wdata   <= send_wdata;
+        end
+    end
+
+    always_ff @(posedge hclk) begin
+        if (load_wdata) begin
+            request_wdata <= send_wdata;
         end
     end
 
--- a/rtl/cmp_page_reader.sv
+++ b/rtl/cmp_page_reader.sv
@@ -15,6 +15,7 @@
     input  logic         queue_valid,
     input  logic [7:0]   queue_page,
     output logic         read_issue,
+    output logic         read_commit,
 
     input  logic [63:0]  bank_rdata [BANKS],
 
@@ -34,23 +35,33 @@
     // ------------------------------------------------------------------------
     // Read issue
     // ------------------------------------------------------------------------
-    // Two page registers hold four beats. A page is read only into an empty
-    // register. Its data can then be taken in the cycle after the read,
-    // whatever page_ready does.
+    // Two page registers hold four beats. A read is issued on a read slot
+    // when the register that it fills is empty, or when that register is
+    // offering its beat 1. The read commits, and takes the page from the
+    // queue, if the register is empty or beat 1 is accepted in that cycle.
+    // A read that does not commit leaves the page at the head of the queue,
+    // and its data, which would come in the next cycle, is not taken. The
+    // banks' enables therefore never depend on page_ready, which reaches
+    // only the commit.
     logic       slot_full [SLOTS];
     logic       fill_slot;
     logic       send_slot;
     logic       send_beat;
     logic       read_pending;
     logic [7:0] read_index;
+    logic       fill_empty;
+    logic       fill_leaving;
 
-    assign read_issue = read_slot && queue_valid && !slot_full[fill_slot];
+    assign fill_empty   = !slot_full[fill_slot];
+    assign fill_leaving = slot_full[fill_slot] && send_slot == fill_slot && send_beat;
+    assign read_issue   = read_slot && queue_valid && (fill_empty || fill_leaving);
+    assign read_commit  = read_slot && queue_valid && (fill_empty || (fill_leaving && page_ready));
 
     always_ff @(posedge clk) begin
         if (reset) begin
             read_pending <= 1'b0;
         end else begin
-            read_pending <= read_issue;
+            read_pending <= read_commit;
         end
     end
 
@@ -162,5 +173,6 @@
     end
 
     capture_into_empty: assert property (@(posedge clk) disable iff (reset) read_pending |-> !slot_full[fill_slot]);
+    commit_is_issued:   assert property (@(posedge clk) disable iff (reset) read_commit |-> read_issue);
 
 endmodule
--- a/rtl/kotare_cmp.sv
+++ b/rtl/kotare_cmp.sv
@@ -237,6 +237,7 @@
     logic [7:0]  closed_page;
     logic        read_slot;
     logic        read_issue;
+    logic        read_commit;
     logic        queue_valid;
     logic [7:0]  queue_page;
     logic        bank_en      [BANKS];
@@ -304,7 +305,7 @@
         .push_page  (closed_page),
         .head_valid (queue_valid),
         .head_page  (queue_page),
-        .pop        (read_issue)
+        .pop        (read_commit)
     );
 
     // ------------------------------------------------------------------------
@@ -318,6 +319,7 @@
         .queue_valid (queue_valid),
         .queue_page  (queue_page),
         .read_issue  (read_issue),
+        .read_commit (read_commit),
         .bank_rdata  (bank_rdata),
         .page_valid  (page_valid),
         .page_ready  (page_ready),
@@ -366,6 +368,8 @@
     logic        acknowledge_toggle;
     logic [31:0] core_read_data;
     logic        send;
+    logic        load_request;
+    logic        load_wdata;
     logic [9:0]  send_address;
     logic        send_write;
     logic [31:0] send_wdata;
@@ -399,6 +403,8 @@
         .request_write      (request_write),
         .request_wdata      (request_wdata),
         .send               (send),
+        .load_request       (load_request),
+        .load_wdata         (load_wdata),
         .send_address       (send_address),
         .send_write         (send_write),
         .send_wdata         (send_wdata),
@@ -424,6 +430,8 @@
         .hrdata         (hrdata),
         .hresp          (hresp),
         .send           (send),
+        .load_request   (load_request),
+        .load_wdata     (load_wdata),
         .send_address   (send_address),
         .send_write     (send_write),
         .send_wdata     (send_wdata),
