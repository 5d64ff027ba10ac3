diff --git a/tb/cmp_model_pkg.sv b/tb/cmp_model_pkg.sv
index 01ba082..26f5414 100644
--- a/tb/cmp_model_pkg.sv
+++ b/tb/cmp_model_pkg.sv
@@ -341,6 +341,109 @@ package cmp_model_pkg;
         endfunction
     endclass
 
+    // ------------------------------------------------------------------------
+    // Input stall count of one lane
+    // ------------------------------------------------------------------------
+    // The count is kept without the modulo, so a read is compared in its low
+    // 32 bits. Every clk edge is logged with the count after it, so that a
+    // read can be held to the edges that its transfer spans.
+    //
+    // The stream may run on for up to eight cycles after rst_n falls, and the
+    // clear of the counter is not tied to one of them. A read that the core
+    // side takes in those cycles may therefore still see the count running
+    // on, and one that it takes later in the reset has no valid count.
+    localparam int STALL_HISTORY = 8192;
+    localparam int STALL_LAG     = 2;
+    localparam int STALL_RELEASE = 2;
+    localparam int STALL_RUN_ON  = 8;
+
+    class cmp_stall_counter;
+        longint count;
+        longint run_on;
+        longint release_edge;
+        bit     in_reset;
+        int     reset_edges;
+        longint last_edge;
+        longint history_edge  [STALL_HISTORY];
+        longint history_count [STALL_HISTORY];
+        bit     history_reset [STALL_HISTORY];
+
+        function new();
+            count        = 0;
+            run_on       = 0;
+            release_edge = 0;
+            in_reset     = 1;
+            reset_edges  = STALL_RUN_ON;
+            last_edge    = -1;
+            for (int index = 0; index < STALL_HISTORY; index++)
+                history_edge[index] = -1;
+        endfunction
+
+        // One rising edge of clk, with rst_n and the handshake sampled at it
+        function void clock_edge(longint edge_number, bit reset_high, bit valid, bit ready);
+            if (!reset_high) begin
+                if (!in_reset) begin
+                    run_on      = count;
+                    reset_edges = 0;
+                end
+                count       = 0;
+                in_reset    = 1;
+                reset_edges = reset_edges + 1;
+                if (reset_edges <= STALL_RUN_ON) begin
+                    if (valid && !ready)
+                        run_on = run_on + 1;
+                    log_edge(edge_number, run_on, 0);
+                end else begin
+                    log_edge(edge_number, 0, 1);
+                end
+                return;
+            end
+
+            if (in_reset) begin
+                in_reset     = 0;
+                release_edge = edge_number;
+            end else if (edge_number >= release_edge + STALL_RELEASE && valid && !ready) begin
+                count = count + 1;
+            end
+            log_edge(edge_number, count, 0);
+        endfunction
+
+        function void log_edge(longint edge_number, longint value, bit no_count);
+            int index;
+            index                = int'(edge_number % STALL_HISTORY);
+            history_edge[index]  = edge_number;
+            history_count[index] = value;
+            history_reset[index] = no_count;
+            last_edge            = edge_number;
+        endfunction
+
+        // Count that the core side holds when it takes the value at edge
+        // taken_at. Returns 0 where that edge has no valid count or is no
+        // longer logged.
+        function bit held_at(longint taken_at, output longint value);
+            int taken_index;
+            int index;
+            value = 0;
+            if (taken_at < STALL_LAG || taken_at > last_edge)
+                return 0;
+            taken_index = int'(taken_at % STALL_HISTORY);
+            index       = int'((taken_at - STALL_LAG) % STALL_HISTORY);
+            if (history_edge[taken_index] != taken_at || history_reset[taken_index]
+                || history_edge[index] != taken_at - STALL_LAG)
+                return 0;
+            value = history_count[index];
+            return 1;
+        endfunction
+
+        // A value written straight into the counter between two edges with
+        // no stall near them
+        function void deposit(bit [31:0] value);
+            count = longint'(value);
+            if (last_edge >= 0)
+                history_count[int'(last_edge % STALL_HISTORY)] = count;
+        endfunction
+    endclass
+
     // ------------------------------------------------------------------------
     // Decoder of one lane
     // ------------------------------------------------------------------------
diff --git a/tb/kotare_cmp_tb.sv b/tb/kotare_cmp_tb.sv
index 05d3545..7a2f2b5 100644
--- a/tb/kotare_cmp_tb.sv
+++ b/tb/kotare_cmp_tb.sv
@@ -24,7 +24,8 @@ module kotare_cmp_tb;
     localparam bit [11:0] ADDR_STATUS     = 12'h108;
     localparam bit [11:0] ADDR_PAGES_SENT = 12'h10C;
     localparam bit [11:0] ADDR_LANE_BASE  = 12'h110;
-    localparam bit [31:0] ID_VALUE        = 32'h4B43_0001;
+    localparam bit [11:0] ADDR_STALLS     = 12'h11C;
+    localparam bit [31:0] ID_VALUE        = 32'h4B43_0002;
 
     localparam int KIND_COMPRESS = 0;
     localparam int KIND_RANDOM   = 1;
@@ -213,9 +214,14 @@ module kotare_cmp_tb;
     logic [63:0]   template_object [LANES][64];
     bit [11:0]     crossing_next [LANES];
 
+    cmp_stall_counter stall_model [LANES];
+    longint        held_after_release [LANES];
+
     initial begin
         for (int lane = 0; lane < LANES; lane++) begin
             lanes[lane]          = new(lane);
+            stall_model[lane]    = new();
+            held_after_release[lane] = 0;
             ready_seen[lane]     = 0;
             beats_accepted[lane] = 0;
             crossing_next[lane]  = 12'd0;
@@ -256,6 +262,10 @@ module kotare_cmp_tb;
         cycle     = cycle + 1;
         now_cycle = cycle;
 
+        // Stall counts
+        for (int lane = 0; lane < LANES; lane++)
+            stall_model[lane].clock_edge(cycle, rst_n === 1'b1, in_valid[lane], in_ready[lane] === 1'b1);
+
         // Reset tracking
         if (!rst_n)
             reset_low = reset_low + 1;
@@ -279,8 +289,10 @@ module kotare_cmp_tb;
             for (int lane = 0; lane < LANES; lane++) begin
                 if ($isunknown(in_ready[lane]))
                     bench_fail($sformatf("in%0d_ready is unknown", lane));
-                if (in_ready[lane] === 1'b1)
-                    ready_seen[lane] = 1;
+                if (in_ready[lane] === 1'b1 && !ready_seen[lane]) begin
+                    ready_seen[lane]         = 1;
+                    held_after_release[lane] = stall_model[lane].count;
+                end
                 if (since_release == 8 && !ready_seen[lane])
                     bench_fail($sformatf("in%0d_ready not high within 8 cycles of the core reset release", lane));
             end
@@ -316,8 +328,9 @@ module kotare_cmp_tb;
             end
         end
 
-        // Page stream
-        if (core_live && page_stalled) begin
+        // Page stream. The design may drop page_valid at once when rst_n
+        // falls, so a held beat is only checked outside a reset.
+        if (core_live && page_stalled && rst_n) begin
             if (page_valid !== 1'b1 || page_data !== stalled_data || page_last !== stalled_last)
                 bench_fail("page stream changed while page_ready was low");
         end
@@ -398,6 +411,8 @@ module kotare_cmp_tb;
         bit         done;
         int         data_cycles;
         int         address_age;
+        longint     address_cycle;
+        longint     response_cycle;
     } ahb_t;
 
     ahb_t ahb_list [$];
@@ -420,6 +435,8 @@ module kotare_cmp_tb;
         transfer.done          = 0;
         transfer.data_cycles   = 0;
         transfer.address_age   = 0;
+        transfer.address_cycle  = 0;
+        transfer.response_cycle = 0;
         return transfer;
     endfunction
 
@@ -444,7 +461,9 @@ module kotare_cmp_tb;
     // Runs ahb_list as back-to-back pipelined transfers. Outputs are sampled
     // at the falling edge and inputs driven just after the rising edge, so no
     // simulator can order the master against the slave within one edge. With
-    // start_now the first address phase is driven at once.
+    // start_now the first address phase is driven at once. When that falls
+    // in the low half of hclk, the falling edge has already passed, and the
+    // wait for it is skipped so that the next rising edge takes the phase.
     localparam real DRIVE_DELAY = 0.2;
 
     task automatic ahb_execute(bit start_now = 0);
@@ -453,6 +472,8 @@ module kotare_cmp_tb;
         bit          bus_ready;
         bit          error_first;
         int          waits_left;
+        bit          low_half;
+        longint      edge_cycle;
         logic        sample_readyout;
         logic        sample_resp;
         logic [31:0] sample_rdata;
@@ -469,15 +490,19 @@ module kotare_cmp_tb;
             @(posedge hclk);
             #(DRIVE_DELAY);
         end
+        low_half = start_now && hclk === 1'b0;
         ahb_present(issue);
 
         while (issue < ahb_list.size() || active >= 0) begin
-            @(negedge hclk);
+            if (!low_half)
+                @(negedge hclk);
+            low_half        = 0;
             bus_ready       = hready;
             sample_readyout = hreadyout;
             sample_resp     = hresp;
             sample_rdata    = hrdata;
             @(posedge hclk);
+            edge_cycle = cycle;
             if (!hresetn) begin
                 #(DRIVE_DELAY);
                 ahb_abandoned = 1;
@@ -499,6 +524,7 @@ module kotare_cmp_tb;
                                              ahb_list[active].address));
                     if (sample_readyout === 1'b1) begin
                         ahb_list[active].done  = 1;
+                        ahb_list[active].response_cycle = edge_cycle;
                         ahb_list[active].error = sample_resp;
                         ahb_list[active].rdata = sample_rdata;
                         if (sample_resp && !error_first)
@@ -531,6 +557,7 @@ module kotare_cmp_tb;
                     active = issue;
                     issue  = issue + 1;
                     ahb_list[active].address_age   = hreset_since;
+                    ahb_list[active].address_cycle = edge_cycle;
                     hwdata      = ahb_list[active].wdata;
                     owner_us    = ahb_list[active].ours;
                     owner_other = !ahb_list[active].ours;
@@ -603,6 +630,98 @@ module kotare_cmp_tb;
             bench_fail($sformatf("%s reads %0d (error %0d), expected %0d to %0d", name, data, error, low, pages_sent));
     endtask
 
+    // LANEn_STALLS: the value must be the model's count at one edge that the
+    // transfer spans, less the lag. At rest that range holds one count.
+    int stall_reads      = 0;
+    int stall_reads_rest = 0;
+    int stall_reads_okay = 0;
+
+    function automatic bit [11:0] stalls_address(int lane);
+        return ADDR_STALLS + 12'(16 * lane);
+    endfunction
+
+    function automatic void check_stall_read(int lane, ahb_t transfer, string name,
+                                             bit error_allowed = 0, bit at_rest = 0);
+        longint value;
+        longint low;
+        longint high;
+        bit     any;
+        bit     found;
+        if (!transfer.done)
+            return;
+        stall_reads = stall_reads + 1;
+        if (transfer.error) begin
+            if (!error_allowed)
+                bench_fail($sformatf("read of %s (%h) ended with ERROR", name, transfer.address));
+            return;
+        end
+        stall_reads_okay = stall_reads_okay + 1;
+        any   = 0;
+        found = 0;
+        low   = 0;
+        high  = 0;
+        for (longint taken = transfer.address_cycle + 1; taken <= transfer.response_cycle; taken++) begin
+            if (!stall_model[lane].held_at(taken, value))
+                continue;
+            if (!any || value < low)
+                low = value;
+            if (!any || value > high)
+                high = value;
+            any = 1;
+            if (32'(value) == transfer.rdata)
+                found = 1;
+        end
+        if (!any)
+            bench_fail($sformatf("%s (%h) reads %0d with OKAY, but the core domain was in reset through clk cycles %0d to %0d",
+                                 name, transfer.address, transfer.rdata, transfer.address_cycle + 1,
+                                 transfer.response_cycle));
+        else if (!found)
+            bench_fail($sformatf("%s (%h) reads %0d, expected %0d to %0d (clk cycles %0d to %0d)",
+                                 name, transfer.address, transfer.rdata, 32'(low), 32'(high),
+                                 transfer.address_cycle + 1, transfer.response_cycle));
+        if (at_rest && any && low != high)
+            bench_fail($sformatf("bench: lane %0d still stalled during the read of %s at rest", lane, name));
+        if (any && low == high)
+            stall_reads_rest = stall_reads_rest + 1;
+    endfunction
+
+    task automatic read_stalls(int lane, string name, bit start_now = 0, bit error_allowed = 0,
+                               bit at_rest = 0, int byte_offset = 0);
+        ahb_list.delete();
+        ahb_list.push_back(make_transfer(stalls_address(lane) + 12'(byte_offset), 0, 32'd0));
+        ahb_execute(start_now);
+        if (!ahb_abandoned && !ahb_list[0].done)
+            bench_fail($sformatf("transfer at %h never completed", ahb_list[0].address));
+        check_stall_read(lane, ahb_list[0], name, error_allowed, at_rest);
+    endtask
+
+    // Back-to-back reads of every lane's counter, in a new lane order each round
+    task automatic read_all_stalls(string what, int rounds = 1, bit error_allowed = 0);
+        int order [$];
+        int lane_order [LANES];
+        int pick;
+        int swap;
+        for (int round = 0; round < rounds; round++) begin
+            for (int lane = 0; lane < LANES; lane++)
+                lane_order[lane] = lane;
+            for (int lane = LANES - 1; lane > 0; lane--) begin
+                pick             = rng.below(lane + 1);
+                swap             = lane_order[lane];
+                lane_order[lane] = lane_order[pick];
+                lane_order[pick] = swap;
+            end
+            for (int lane = 0; lane < LANES; lane++)
+                order.push_back(lane_order[lane]);
+        end
+        ahb_list.delete();
+        foreach (order[index])
+            ahb_list.push_back(make_transfer(stalls_address(order[index]), 0, 32'd0));
+        ahb_execute();
+        foreach (order[index])
+            check_stall_read(order[index], ahb_list[index],
+                             $sformatf("LANE%0d_STALLS %s", order[index], what), error_allowed);
+    endtask
+
     task automatic request_flush(bit [3:0] mask);
         bit error;
         for (int lane = 0; lane < LANES; lane++) begin
@@ -883,8 +1002,8 @@ module kotare_cmp_tb;
             pages   = pages + lanes[lane].pages;
             objects = objects + lanes[lane].encoder.objects;
         end
-        $display("run %s seed %0d: %0d cycles, %0d objects coded, %0d pages checked since the last core reset",
-                 test_name, seed, cycle, objects, pages);
+        $display("run %s seed %0d: %0d cycles, %0d objects coded, %0d pages checked since the last core reset, %0d stall count reads",
+                 test_name, seed, cycle, objects, pages, stall_reads);
         if (failures == 0)
             $display("BENCH PASS");
         else
@@ -900,6 +1019,7 @@ module kotare_cmp_tb;
                         $sformatf("LANE%0d_BITS", lane));
             read_expect(ADDR_LANE_BASE + 12'(16 * lane) + 12'h8, 32'(lanes[lane].encoder.escapes),
                         $sformatf("LANE%0d_ESCAPES", lane));
+            read_stalls(lane, $sformatf("LANE%0d_STALLS", lane), 0, 0, 1);
         end
         read_expect(ADDR_PAGES_SENT, 32'(pages_sent), "PAGES_SENT");
     endtask
@@ -1635,8 +1755,8 @@ module kotare_cmp_tb;
         bit [31:0] data;
         bit        error;
         bit [31:0] scratch;
-        bit [11:0] unmapped [] = '{12'h00C, 12'h010, 12'h0FC, 12'h11C, 12'h12C, 12'h13C, 12'h14C,
-                                   12'h150, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
+        bit [11:0] unmapped [] = '{12'h00C, 12'h010, 12'h0FC, 12'h150, 12'h154, 12'h15C, 12'h1FC,
+                                   12'h200, 12'h21C, 12'h800, 12'hFFC};
 
         // Reset values
         read_expect(ADDR_ID, ID_VALUE, "ID");
@@ -1664,6 +1784,13 @@ module kotare_cmp_tb;
         read_expect(ADDR_ID, ID_VALUE, "ID after a write");
         reg_write(ADDR_PAGES_SENT, 32'h55, error);
         read_expect(ADDR_PAGES_SENT, 32'd0, "PAGES_SENT after a write");
+        for (int lane = 0; lane < LANES; lane++) begin
+            reg_write(stalls_address(lane), 32'hFFFF_FFFF, error);
+            if (error)
+                bench_fail($sformatf("write of LANE%0d_STALLS ended with ERROR", lane));
+            read_stalls(lane, $sformatf("LANE%0d_STALLS after a write", lane), 0, 0, 1);
+        end
+        read_stalls(2, "LANE2_STALLS at byte offset 2", 0, 0, 1, 2);
 
         // Unmapped addresses
         foreach (unmapped[index]) begin
@@ -1709,8 +1836,10 @@ module kotare_cmp_tb;
             ahb_list.push_back(make_transfer(ADDR_ID, 0, 0));
             ahb_list.push_back(make_transfer(ADDR_STATUS, 0, 0));
             ahb_list.push_back(make_transfer(ADDR_SCRATCH, 0, 0));
+            ahb_list.push_back(make_transfer(stalls_address(round % LANES), 0, 0));
             ahb_list[1].trans = 2'b11;
             ahb_execute();
+            check_stall_read(round % LANES, ahb_list[9], $sformatf("back-to-back LANE%0d_STALLS", round % LANES));
             if (ahb_list[1].error || ahb_list[1].rdata != scratch)
                 bench_fail($sformatf("back-to-back SCRATCH read gives %h", ahb_list[1].rdata));
             if (ahb_list[4].error || ahb_list[4].rdata != 32'(200 + round))
@@ -2039,6 +2168,363 @@ module kotare_cmp_tb;
         finish_run();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Input stall counters
+    // ------------------------------------------------------------------------
+    // The bench and the core clock wake on the same edge, so the model is
+    // read a quarter cycle after it.
+    task automatic settle();
+        #(period_ns / 4.0);
+    endtask
+
+    // Waits until every lane has been held on each of span edges in a row.
+    // Lanes whose data codes well are fed until the page buffer fills.
+    int feed_kind [LANES];
+
+    task automatic wait_all_held(int span, int limit, string what);
+        longint start [LANES];
+        int     waited;
+        bit     held;
+        waited = 0;
+        forever begin
+            for (int lane = 0; lane < LANES; lane++)
+                if (beat_queue[lane].size() < 64)
+                    queue_crossing(lane, 48, feed_kind[lane]);
+            settle();
+            for (int lane = 0; lane < LANES; lane++)
+                start[lane] = stall_model[lane].count;
+            wait_cycles(span);
+            settle();
+            waited = waited + span;
+            held   = 1;
+            for (int lane = 0; lane < LANES; lane++)
+                if (stall_model[lane].count - start[lane] != span)
+                    held = 0;
+            if (held)
+                return;
+            if (waited > limit) begin
+                bench_fail($sformatf("bench: %s: the lanes were not all held within %0d cycles", what, limit));
+                return;
+            end
+        end
+    endtask
+
+    // A core reset that leaves every input valid high. Each lane gets a fresh
+    // crossing behind its current beat, so that it keeps offering beats
+    // through the cycles in which the design may still take them.
+    task automatic core_reset_hold_beats(real offset_ns);
+        @(posedge clk);
+        #(offset_ns);
+        rst_n = 1'b0;
+        reset_assert_cycle = cycle;
+        for (int lane = 0; lane < LANES; lane++) begin
+            beat_queue[lane].delete();
+            queue_crossing(lane, 40, KIND_COMPRESS);
+        end
+    endtask
+
+    task automatic print_stall_counts(string what);
+        settle();
+        for (int lane = 0; lane < LANES; lane++)
+            $display("stalls: %s: lane %0d count %0d", what, lane, stall_model[lane].count);
+    endtask
+
+    task automatic test_stalls();
+        int        slow;
+        int        steady;
+        int        kinds [4];
+        longint    count_before [LANES];
+        longint    done_cycle [LANES];
+        longint    value;
+        int        offset;
+        int        first_taken;
+        int        last_taken;
+        bit        okay;
+        int        tries;
+
+        // Reset values and ID
+        read_expect(ADDR_ID, ID_VALUE, "ID");
+        for (int lane = 0; lane < LANES; lane++)
+            read_stalls(lane, $sformatf("LANE%0d_STALLS after power-on", lane), 0, 0, 1);
+
+        // One lane on data that codes worse than 5:2 while the others flow
+        slow = seed % LANES;
+        for (int crossing = 0; crossing < 24; crossing++)
+            for (int lane = 0; lane < LANES; lane++)
+                queue_crossing(lane, 48, (lane == slow) ? KIND_RANDOM : KIND_COMPRESS);
+        for (int lane = 0; lane < LANES; lane++)
+            done_cycle[lane] = 0;
+        while (!inputs_idle()) begin
+            read_all_stalls("beside a slow lane");
+            for (int lane = 0; lane < LANES; lane++)
+                if (done_cycle[lane] == 0 && beat_queue[lane].size() == 0 && !in_valid[lane])
+                    done_cycle[lane] = cycle;
+            wait_cycles(rng.between(0, 20));
+        end
+        for (int lane = 0; lane < LANES; lane++)
+            if (done_cycle[lane] == 0)
+                done_cycle[lane] = cycle;
+        wait_drained(6000, "after the slow lane");
+        print_stall_counts($sformatf("lane %0d on incompressible data", slow));
+        for (int lane = 0; lane < LANES; lane++)
+            $display("stalls: lane %0d sent its last beat by cycle %0d", lane, done_cycle[lane]);
+        if (stall_model[slow].count < 200)
+            bench_fail($sformatf("bench: lane %0d was held only %0d cycles on incompressible data",
+                                 slow, stall_model[slow].count));
+        for (int lane = 0; lane < LANES; lane++)
+            if (lane != slow && done_cycle[lane] >= done_cycle[slow])
+                bench_fail($sformatf("bench: lane %0d did not finish ahead of the slow lane %0d", lane, slow));
+        for (int lane = 0; lane < LANES; lane++)
+            read_stalls(lane, $sformatf("LANE%0d_STALLS after the slow lane", lane), 0, 0, 1);
+
+        // page_ready held low, each lane on its own kind of data
+        kinds = '{KIND_RANDOM, KIND_MIXED, KIND_COMPRESS, KIND_REPEAT};
+        for (int lane = 0; lane < LANES; lane++)
+            feed_kind[lane] = kinds[(lane + seed) % LANES];
+        page_hold = 1;
+        wait_all_held(16, 6000, "page_ready low");
+        read_all_stalls("with page_ready low", 3);
+        settle();
+        for (int lane = 0; lane < LANES; lane++)
+            count_before[lane] = stall_model[lane].count;
+        wait_cycles(150);
+        settle();
+        for (int lane = 0; lane < LANES; lane++)
+            if (stall_model[lane].count - count_before[lane] != 150)
+                bench_fail($sformatf("bench: lane %0d held on %0d of 150 cycles with page_ready low", lane,
+                                     stall_model[lane].count - count_before[lane]));
+
+        // One counter read back to back while it rises on every edge
+        steady = (seed + 1) % LANES;
+        ahb_list.delete();
+        for (int index = 0; index < 12; index++)
+            ahb_list.push_back(make_transfer(stalls_address(steady), 0, 32'd0));
+        ahb_execute();
+        for (int index = 0; index < 12; index++) begin
+            check_stall_read(steady, ahb_list[index], $sformatf("LANE%0d_STALLS read %0d of 12", steady, index));
+            if (index > 0 && ahb_list[index].rdata <= ahb_list[index - 1].rdata)
+                bench_fail($sformatf("LANE%0d_STALLS did not rise between reads %0d and %0d with page_ready low",
+                                     steady, index - 1, index));
+        end
+
+        // The count rises on every edge here, so each read shows the edge at
+        // which the core side took it
+        first_taken = 1000;
+        last_taken  = -1;
+        for (int index = 0; index < 12; index++) begin
+            for (longint taken = ahb_list[index].address_cycle + 1; taken <= ahb_list[index].response_cycle; taken++) begin
+                if (stall_model[steady].held_at(taken, value) && 32'(value) == ahb_list[index].rdata) begin
+                    offset      = int'(taken - ahb_list[index].address_cycle);
+                    first_taken = (offset < first_taken) ? offset : first_taken;
+                    last_taken  = (offset > last_taken) ? offset : last_taken;
+                    break;
+                end
+            end
+        end
+        $display("stalls: the core side took the counts %0d to %0d clk cycles after the address phase, for a lag of %0d",
+                 first_taken, last_taken, STALL_LAG);
+        print_stall_counts("page_ready low");
+
+        // AHB reset while the counts run
+        fork
+            read_stalls(slow, $sformatf("LANE%0d_STALLS cut by the AHB reset", slow));
+            begin
+                @(posedge hclk);
+                ahb_reset_assert(1.3);
+            end
+        join
+        if (!ahb_abandoned)
+            bench_fail("the read in flight at the AHB reset was not caught by it");
+        settle();
+        for (int lane = 0; lane < LANES; lane++)
+            count_before[lane] = stall_model[lane].count;
+        ahb_reset_release_after(8);
+        ahb_allow_waits = 1;
+        read_stalls((slow + 2) % LANES, $sformatf("LANE%0d_STALLS in the first cycle after the AHB reset",
+                                                  (slow + 2) % LANES), 1);
+        ahb_allow_waits = 0;
+        read_all_stalls("after the AHB reset");
+        settle();
+        for (int lane = 0; lane < LANES; lane++)
+            if (stall_model[lane].count <= count_before[lane])
+                bench_fail($sformatf("bench: lane %0d was not held across the AHB reset", lane));
+
+        // AHB resets that cut a run of reads at a random point
+        for (int round = 0; round < 3; round++) begin
+            fork
+                read_all_stalls("cut by an AHB reset", 2);
+                begin
+                    repeat (rng.between(1, 16)) @(posedge hclk);
+                    ahb_reset_assert(0.7);
+                end
+            join
+            ahb_reset_release_after(8);
+            read_all_stalls("after an AHB reset");
+        end
+
+        // Core reset in mid-count, with every input valid held across the
+        // release and a read in each phase of the reset. The reset is longer
+        // than its minimum to make room for a read inside it.
+        wait_all_held(16, 6000, "page_ready low before the core reset");
+        read_all_stalls("before the core reset");
+        fork
+            begin
+                wait_cycles(rng.between(0, 12));
+                core_reset_hold_beats(0.37);
+                page_hold = 0;
+                core_reset_release_after(56, 1);
+            end
+            begin
+                read_stalls(slow, $sformatf("LANE%0d_STALLS over the core reset assertion", slow), 0, 1);
+                wait (rst_n == 1'b0);
+                while (!rst_n && cycle - reset_assert_cycle < 32)
+                    read_stalls(steady, $sformatf("LANE%0d_STALLS in the core reset", steady), 0, 1);
+                if (rst_n)
+                    bench_fail("bench: the read after the core reset could not be placed in its first cycle");
+                wait (rst_n == 1'b1);
+                read_stalls(slow, $sformatf("LANE%0d_STALLS in the first cycle after the core reset", slow), 1, 1);
+                okay  = !ahb_list[0].error;
+                tries = 0;
+                while (!okay && tries < 64) begin
+                    read_stalls((slow + 1 + tries) % LANES, "LANEn_STALLS just after the core reset", 0, 1);
+                    okay  = !ahb_list[0].error;
+                    tries = tries + 1;
+                end
+                if (!okay)
+                    bench_fail("LANEn_STALLS reads still end with ERROR 64 reads after the core reset");
+            end
+        join
+        wait_bridge_ready();
+        read_all_stalls("once the bridge is out of the core reset");
+        for (int lane = 0; lane < LANES; lane++) begin
+            $display("stalls: lane %0d counted %0d held cycles after the core reset release", lane,
+                     held_after_release[lane]);
+            if (held_after_release[lane] == 0)
+                $display("stalls: lane %0d was ready by the second cycle after the release, so no held cycle was counted",
+                         lane);
+        end
+        print_stall_counts("after the core reset");
+
+        // The same at the minimum reset length, read from the first cycle
+        // after the release until the first OKAY
+        for (int lane = 0; lane < LANES; lane++)
+            feed_kind[lane] = KIND_RANDOM;
+        page_hold = 1;
+        wait_all_held(16, 6000, "page_ready low before the short core reset");
+        read_all_stalls("before the short core reset");
+        core_reset_hold_beats(0.53);
+        page_hold = 0;
+        core_reset_release_after(32, 1);
+        read_stalls(steady, $sformatf("LANE%0d_STALLS in the first cycle after the short core reset", steady), 1, 1);
+        okay  = !ahb_list[0].error;
+        tries = 0;
+        while (!okay && tries < 64) begin
+            read_stalls((steady + 1 + tries) % LANES, "LANEn_STALLS just after the short core reset", 0, 1);
+            okay  = !ahb_list[0].error;
+            tries = tries + 1;
+        end
+        if (!okay)
+            bench_fail("LANEn_STALLS reads still end with ERROR 64 reads after the short core reset");
+        wait_bridge_ready();
+        read_all_stalls("after the short core reset", 2);
+        for (int lane = 0; lane < LANES; lane++)
+            $display("stalls: lane %0d counted %0d held cycles after the short core reset release", lane,
+                     held_after_release[lane]);
+
+        $display("stalls: %0d reads of LANEn_STALLS, %0d OKAY, %0d of them at rest", stall_reads,
+                 stall_reads_okay, stall_reads_rest);
+        finish_run();
+    endtask
+
+    // The counters are set near 2^32 through the RTL hierarchy, so this run
+    // needs BENCH_RTL and cannot run on a netlist.
+`ifdef BENCH_RTL
+    bit [31:0] deposit_value;
+
+    task automatic deposit_stalls(int lane, bit [31:0] value);
+        @(posedge clk);
+        #(period_ns / 4.0);
+        deposit_value = value;
+        case (lane)
+            0: force dut.u_reg_block.lane_stalls[0] = deposit_value;
+            1: force dut.u_reg_block.lane_stalls[1] = deposit_value;
+            2: force dut.u_reg_block.lane_stalls[2] = deposit_value;
+            default: force dut.u_reg_block.lane_stalls[3] = deposit_value;
+        endcase
+        #(period_ns / 4.0);
+        case (lane)
+            0: release dut.u_reg_block.lane_stalls[0];
+            1: release dut.u_reg_block.lane_stalls[1];
+            2: release dut.u_reg_block.lane_stalls[2];
+            default: release dut.u_reg_block.lane_stalls[3];
+        endcase
+        stall_model[lane].deposit(value);
+    endtask
+`endif
+
+    task automatic test_stalls_wrap();
+`ifdef BENCH_RTL
+        bit [31:0] start_value [LANES];
+        bit        seen_high   [LANES];
+        bit        seen_low    [LANES];
+        int        lane;
+        bit        wrapped;
+        longint    top;
+        longint    first_cycle;
+
+        top = longint'(1) << 32;
+        wait_cycles(8);
+        for (int lane = 0; lane < LANES; lane++) begin
+            start_value[lane] = 32'hFFFF_FFFF - 32'(100 + 40 * lane + rng.below(16));
+            deposit_stalls(lane, start_value[lane]);
+        end
+        wait_cycles(4);
+        for (int lane = 0; lane < LANES; lane++)
+            read_stalls(lane, $sformatf("LANE%0d_STALLS after the deposit", lane), 0, 0, 1);
+
+        page_hold = 1;
+        for (int crossing = 0; crossing < 30; crossing++)
+            for (int lane = 0; lane < LANES; lane++)
+                queue_crossing(lane, 48, KIND_RANDOM);
+        for (lane = 0; lane < LANES; lane++) begin
+            seen_high[lane] = 0;
+            seen_low[lane]  = 0;
+        end
+        first_cycle = cycle;
+        wrapped     = 0;
+        while (!wrapped) begin
+            read_all_stalls("across the wrap");
+            foreach (ahb_list[index]) begin
+                lane = int'(ahb_list[index].address - ADDR_STALLS) / 16;
+                if (ahb_list[index].done && !ahb_list[index].error && ahb_list[index].rdata >= 32'hFFFF_0000)
+                    seen_high[lane] = 1;
+                if (ahb_list[index].done && !ahb_list[index].error && ahb_list[index].rdata < 32'd1000)
+                    seen_low[lane] = 1;
+            end
+            settle();
+            wrapped = 1;
+            for (int lane = 0; lane < LANES; lane++)
+                if (stall_model[lane].count < top + 200)
+                    wrapped = 0;
+            if (cycle - first_cycle > 20000) begin
+                bench_fail("bench: the counters did not pass 2^32 within 20000 cycles");
+                break;
+            end
+        end
+        print_stall_counts("past the wrap");
+        for (lane = 0; lane < LANES; lane++)
+            if (!seen_high[lane] || !seen_low[lane])
+                bench_fail($sformatf("bench: no LANE%0d_STALLS read on %s side of the wrap", lane,
+                                     seen_high[lane] ? "the far" : "the near"));
+        page_hold = 0;
+        $display("stalls_wrap: %0d reads of LANEn_STALLS, %0d OKAY", stall_reads, stall_reads_okay);
+        finish_run();
+`else
+        bench_fail("stalls_wrap sets the counters through the RTL hierarchy and needs BENCH_RTL, so the wrap at 2^32 was not checked");
+        end_run();
+`endif
+    endtask
+
     // ------------------------------------------------------------------------
     // Assertion window
     // ------------------------------------------------------------------------
@@ -2076,6 +2562,8 @@ module kotare_cmp_tb;
             "ahb_reset":     test_ahb_reset();
             "both_resets":   test_both_resets();
             "mixed":         test_mixed();
+            "stalls":        test_stalls();
+            "stalls_wrap":   test_stalls_wrap();
             default: begin
                 bench_fail($sformatf("no run named %s", test_name));
                 end_run();
