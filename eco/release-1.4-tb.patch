--- a/tb/cmp_model_pkg.sv
+++ b/tb/cmp_model_pkg.sv
@@ -344,9 +344,11 @@
     // ------------------------------------------------------------------------
     // Input stall count of one lane
     // ------------------------------------------------------------------------
-    // The count is kept without the modulo, so a read is compared in its low
-    // 32 bits. Every clk edge is logged with the count after it, so that a
-    // read can be held to the edges that its transfer spans.
+    // From register map revision 3 the count holds at 2^32 - 1. Stall edges
+    // that find it there are kept in clipped, so that a test can tell how
+    // long a lane has stalled past the limit. Every clk edge is logged with
+    // the count after it, so that a read can be held to the edges that its
+    // transfer spans.
     //
     // The stream may run on for up to eight cycles after rst_n falls, and the
     // clear of the counter is not tied to one of them. A read that the core
@@ -357,8 +359,11 @@
     localparam int STALL_RELEASE = 2;
     localparam int STALL_RUN_ON  = 8;
 
+    localparam longint STALL_LIMIT = 64'hFFFF_FFFF;
+
     class cmp_stall_counter;
         longint count;
+        longint clipped;
         longint run_on;
         longint release_edge;
         bit     in_reset;
@@ -370,6 +375,7 @@
 
         function new();
             count        = 0;
+            clipped      = 0;
             run_on       = 0;
             release_edge = 0;
             in_reset     = 1;
@@ -387,10 +393,11 @@
                     reset_edges = 0;
                 end
                 count       = 0;
+                clipped     = 0;
                 in_reset    = 1;
                 reset_edges = reset_edges + 1;
                 if (reset_edges <= STALL_RUN_ON) begin
-                    if (valid && !ready)
+                    if (valid && !ready && run_on < STALL_LIMIT)
                         run_on = run_on + 1;
                     log_edge(edge_number, run_on, 0);
                 end else begin
@@ -403,7 +410,10 @@
                 in_reset     = 0;
                 release_edge = edge_number;
             end else if (edge_number >= release_edge + STALL_RELEASE && valid && !ready) begin
-                count = count + 1;
+                if (count < STALL_LIMIT)
+                    count = count + 1;
+                else
+                    clipped = clipped + 1;
             end
             log_edge(edge_number, count, 0);
         endfunction
@@ -438,7 +448,8 @@
         // A value written straight into the counter between two edges with
         // no stall near them
         function void deposit(bit [31:0] value);
-            count = longint'(value);
+            count   = longint'(value);
+            clipped = 0;
             if (last_edge >= 0)
                 history_count[int'(last_edge % STALL_HISTORY)] = count;
         endfunction
--- a/tb/kotare_cmp_tb.sv
+++ b/tb/kotare_cmp_tb.sv
@@ -25,7 +25,7 @@
     localparam bit [11:0] ADDR_PAGES_SENT = 12'h10C;
     localparam bit [11:0] ADDR_LANE_BASE  = 12'h110;
     localparam bit [11:0] ADDR_STALLS     = 12'h11C;
-    localparam bit [31:0] ID_VALUE        = 32'h4B43_0002;
+    localparam bit [31:0] ID_VALUE        = 32'h4B43_0003;
 
     localparam int KIND_COMPRESS = 0;
     localparam int KIND_RANDOM   = 1;
@@ -700,7 +700,7 @@
                                  transfer.response_cycle));
         else if (!found)
             bench_fail($sformatf("%s (%h) reads %0d, expected %0d to %0d (clk cycles %0d to %0d)",
-                                 name, transfer.address, transfer.rdata, 32'(low), 32'(high),
+                                 name, transfer.address, transfer.rdata, low, high,
                                  transfer.address_cycle + 1, transfer.response_cycle));
         if (at_rest && any && low != high)
             bench_fail($sformatf("bench: lane %0d still stalled during the read of %s at rest", lane, name));
@@ -2462,12 +2462,31 @@
         finish_run();
     endtask
 
-    // The counters are set near 2^32 through the RTL hierarchy, so this run
-    // needs BENCH_RTL and cannot run on a netlist.
+    // ------------------------------------------------------------------------
+    // Stall counter saturation
+    // ------------------------------------------------------------------------
+    // No run can stall for 2^32 cycles, so the counters are placed below the
+    // limit through the design's hierarchy: by their RTL name with BENCH_RTL,
+    // and at the D pins of the counter flops with BENCH_NETLIST. A build with
+    // neither runs the same sequence at small counts and says so.
+    // Stall edges past the limit, within a cycle budget
+    localparam int SAT_PAST   = 400;
+    localparam int SAT_CYCLES = 30000;
+
+    // Phases of the test
+    localparam int SAT_REST    = 0;
+    localparam int SAT_STALLED = 1;
+    localparam int SAT_AHB     = 2;
+    localparam int SAT_CORE    = 3;
+
+    // Counts below the limit, dealt to the lanes in turn
+    localparam int SAT_BELOW [LANES] = '{2, 9, 60, 250};
+
 `ifdef BENCH_RTL
+    localparam bit SAT_PLACED = 1;
     bit [31:0] deposit_value;
 
-    task automatic deposit_stalls(int lane, bit [31:0] value);
+    task automatic place_stall_count(int lane, bit [31:0] value);
         @(posedge clk);
         #(period_ns / 4.0);
         deposit_value = value;
@@ -2486,69 +2505,246 @@
         endcase
         stall_model[lane].deposit(value);
     endtask
+`elsif BENCH_NETLIST
+    localparam bit SAT_PLACED = 1;
+
+    `include "stall_flops.svh"
+
+    // The cell models keep their state in a primitive, which a force cannot
+    // set, so the D pins are forced across one clk edge instead.
+    task automatic place_stall_count(int lane, bit [31:0] value);
+        logic [31:0] state;
+        @(posedge clk);
+        #(period_ns / 4.0);
+        stall_flops_value = value;
+        stall_flops_force(lane);
+        @(posedge clk);
+        #(period_ns / 4.0);
+        stall_flops_release(lane);
+        stall_model[lane].deposit(value);
+        state = stall_flops_state(lane);
+        if (state !== value)
+            bench_fail($sformatf("bench: the flops of LANE%0d_STALLS hold %h after placing %h", lane, state, value));
+    endtask
+`else
+    localparam bit SAT_PLACED = 0;
+
+    task automatic place_stall_count(int lane, bit [31:0] value);
+    endtask
 `endif
 
-    task automatic test_stalls_wrap();
-`ifdef BENCH_RTL
-        bit [31:0] start_value [LANES];
-        bit        seen_high   [LANES];
-        bit        seen_low    [LANES];
-        int        lane;
-        bit        wrapped;
-        longint    top;
-        longint    first_cycle;
+    bit [31:0] sat_placed   [LANES];
+    int        sat_below    [LANES];
+    int        sat_at_limit [LANES];
+    longint    sat_past     [LANES];
+
+    function automatic string saturation_phase(int phase);
+        case (phase)
+            SAT_REST:    return "at rest";
+            SAT_STALLED: return "while stalled";
+            SAT_AHB:     return "after the AHB reset";
+            default:     return "after the core reset";
+        endcase
+    endfunction
 
-        top = longint'(1) << 32;
-        wait_cycles(8);
-        for (int lane = 0; lane < LANES; lane++) begin
-            start_value[lane] = 32'hFFFF_FFFF - 32'(100 + 40 * lane + rng.below(16));
-            deposit_stalls(lane, start_value[lane]);
+    // Each way of missing the limit gets a message of its own. The model
+    // check then runs only on reads that none of them caught, to keep the
+    // first failures readable.
+    function automatic void check_saturation_read(int lane, ahb_t transfer, int phase, bit error_allowed = 0);
+        longint value;
+        longint high;
+        bit     any;
+        bit     saturated;
+        bit     caught;
+        string  name;
+        name = $sformatf("LANE%0d_STALLS %s", lane, saturation_phase(phase));
+        if (!transfer.done || transfer.error) begin
+            check_stall_read(lane, transfer, name, error_allowed);
+            return;
         end
-        wait_cycles(4);
+        any       = 0;
+        saturated = 1;
+        high      = 0;
+        for (longint taken = transfer.address_cycle + 1; taken <= transfer.response_cycle; taken++) begin
+            if (!stall_model[lane].held_at(taken, value))
+                continue;
+            any       = 1;
+            saturated = saturated && value == STALL_LIMIT;
+            high      = (value > high) ? value : high;
+        end
+        saturated = saturated && any;
+
+        caught = 1;
+        if (saturated && transfer.rdata == 32'hFFFF_FFFE)
+            bench_fail($sformatf("%s stopped one short of the limit", name));
+        else if (saturated && transfer.rdata != 32'hFFFF_FFFF && phase == SAT_AHB)
+            bench_fail($sformatf("%s left the limit across the AHB reset, reads %h", name, transfer.rdata));
+        else if (high == STALL_LIMIT && transfer.rdata < sat_placed[lane])
+            bench_fail($sformatf("%s wrapped past the limit to %0d", name, transfer.rdata));
+        else if (any && high < STALL_LIMIT && transfer.rdata == 32'hFFFF_FFFF && phase == SAT_CORE)
+            bench_fail($sformatf("%s still at the limit after the core reset", name));
+        else if (any && high < STALL_LIMIT && transfer.rdata == 32'hFFFF_FFFF)
+            bench_fail($sformatf("%s at the limit %0d counts early", name, STALL_LIMIT - high));
+        else
+            caught = 0;
+        if (caught)
+            stall_reads = stall_reads + 1;
+        else
+            check_stall_read(lane, transfer, name, error_allowed);
+
+        if (transfer.rdata == 32'hFFFF_FFFF && phase != SAT_CORE) begin
+            sat_at_limit[lane] = sat_at_limit[lane] + 1;
+            sat_past[lane]     = stall_model[lane].clipped;
+        end else if (phase == SAT_STALLED && transfer.rdata > sat_placed[lane]) begin
+            sat_below[lane] = sat_below[lane] + 1;
+        end
+    endfunction
+
+    task automatic read_saturation(int phase, bit error_allowed = 0);
+        int order [LANES];
+        int pick;
+        int swap;
         for (int lane = 0; lane < LANES; lane++)
-            read_stalls(lane, $sformatf("LANE%0d_STALLS after the deposit", lane), 0, 0, 1);
+            order[lane] = lane;
+        for (int lane = LANES - 1; lane > 0; lane--) begin
+            pick        = rng.below(lane + 1);
+            swap        = order[lane];
+            order[lane] = order[pick];
+            order[pick] = swap;
+        end
+        ahb_list.delete();
+        foreach (order[index])
+            ahb_list.push_back(make_transfer(stalls_address(order[index]), 0, 32'd0));
+        ahb_execute();
+        foreach (order[index])
+            check_saturation_read(order[index], ahb_list[index], phase, error_allowed);
+    endtask
 
-        page_hold = 1;
-        for (int crossing = 0; crossing < 30; crossing++)
-            for (int lane = 0; lane < LANES; lane++)
-                queue_crossing(lane, 48, KIND_RANDOM);
-        for (lane = 0; lane < LANES; lane++) begin
-            seen_high[lane] = 0;
-            seen_low[lane]  = 0;
+    task automatic read_one_saturation(int lane, int phase, bit start_now = 0, bit error_allowed = 0);
+        ahb_list.delete();
+        ahb_list.push_back(make_transfer(stalls_address(lane), 0, 32'd0));
+        ahb_execute(start_now);
+        if (!ahb_abandoned && !ahb_list[0].done)
+            bench_fail($sformatf("transfer at %h never completed", ahb_list[0].address));
+        check_saturation_read(lane, ahb_list[0], phase, error_allowed);
+    endtask
+
+    function automatic bit saturation_done();
+        for (int lane = 0; lane < LANES; lane++) begin
+            if (SAT_PLACED && (stall_model[lane].clipped < SAT_PAST || sat_past[lane] < SAT_PAST))
+                return 0;
+            if (!SAT_PLACED && stall_model[lane].count < SAT_PAST)
+                return 0;
         end
+        return 1;
+    endfunction
+
+    task automatic test_saturation();
+        bit [31:0] data;
+        bit        error;
+        longint    first_cycle;
+        int        lane;
+        int        shift;
+        bit        okay;
+        int        tries;
+
+        // Revision 3
+        read_expect(ADDR_ID, ID_VALUE, "ID");
+
+        // Counters placed below the limit at rest
+        shift = rng.below(LANES);
+        wait_cycles(8);
+        for (lane = 0; lane < LANES; lane++) begin
+            sat_placed[lane]   = 32'hFFFF_FFFF - 32'(SAT_BELOW[(lane + shift) % LANES] + rng.below(4));
+            sat_below[lane]    = 0;
+            sat_at_limit[lane] = 0;
+            sat_past[lane]     = 0;
+            place_stall_count(lane, sat_placed[lane]);
+        end
+        if (!SAT_PLACED)
+            for (lane = 0; lane < LANES; lane++)
+                sat_placed[lane] = 32'd0;
+        wait_cycles(4);
+        for (lane = 0; lane < LANES; lane++)
+            read_one_saturation(lane, SAT_REST);
+
+        // Every lane held through the limit by a full page buffer
+        page_hold   = 1;
         first_cycle = cycle;
-        wrapped     = 0;
-        while (!wrapped) begin
-            read_all_stalls("across the wrap");
-            foreach (ahb_list[index]) begin
-                lane = int'(ahb_list[index].address - ADDR_STALLS) / 16;
-                if (ahb_list[index].done && !ahb_list[index].error && ahb_list[index].rdata >= 32'hFFFF_0000)
-                    seen_high[lane] = 1;
-                if (ahb_list[index].done && !ahb_list[index].error && ahb_list[index].rdata < 32'd1000)
-                    seen_low[lane] = 1;
-            end
+        while (!saturation_done()) begin
+            for (lane = 0; lane < LANES; lane++)
+                if (beat_queue[lane].size() < 64)
+                    queue_crossing(lane, 48, KIND_COMPRESS);
+            read_saturation(SAT_STALLED);
             settle();
-            wrapped = 1;
-            for (int lane = 0; lane < LANES; lane++)
-                if (stall_model[lane].count < top + 200)
-                    wrapped = 0;
-            if (cycle - first_cycle > 20000) begin
-                bench_fail("bench: the counters did not pass 2^32 within 20000 cycles");
+            if (cycle - first_cycle > SAT_CYCLES) begin
+                bench_fail($sformatf("bench: the lanes were not held %0d cycles past the limit within %0d cycles",
+                                     SAT_PAST, SAT_CYCLES));
                 break;
             end
         end
-        print_stall_counts("past the wrap");
-        for (lane = 0; lane < LANES; lane++)
-            if (!seen_high[lane] || !seen_low[lane])
-                bench_fail($sformatf("bench: no LANE%0d_STALLS read on %s side of the wrap", lane,
-                                     seen_high[lane] ? "the far" : "the near"));
+        print_stall_counts("held through the limit");
+
+        // The held lanes leave no free page
+        reg_read(ADDR_STATUS, data, error);
+        if (error || data[8:0] != 9'd0 || data[24:16] < 9'd248 || data[24:16] > 9'd256)
+            bench_fail($sformatf("STATUS reads %h (error %0d) with every lane held", data, error));
+
+        // AHB reset with the counters at the limit and the lanes still held
+        lane = rng.below(LANES);
+        fork
+            read_one_saturation(lane, SAT_AHB);
+            begin
+                @(posedge hclk);
+                ahb_reset_assert(1.3);
+            end
+        join
+        if (!ahb_abandoned)
+            bench_fail("bench: the read in flight at the AHB reset was not caught by it");
+        ahb_reset_release_after(8);
+        ahb_allow_waits = 1;
+        read_one_saturation((lane + 1) % LANES, SAT_AHB, 1);
+        ahb_allow_waits = 0;
+        read_saturation(SAT_AHB);
+        read_saturation(SAT_AHB);
+
+        // Core reset of the minimum length with every input valid held
+        core_reset_hold_beats(0.37);
         page_hold = 0;
-        $display("stalls_wrap: %0d reads of LANEn_STALLS, %0d OKAY", stall_reads, stall_reads_okay);
+        core_reset_release_after(32, 1);
+        read_one_saturation(lane, SAT_CORE, 1, 1);
+        okay  = !ahb_list[0].error;
+        tries = 0;
+        while (!okay && tries < 64) begin
+            read_one_saturation((lane + 1 + tries) % LANES, SAT_CORE, 0, 1);
+            okay  = !ahb_list[0].error;
+            tries = tries + 1;
+        end
+        if (!okay)
+            bench_fail("LANEn_STALLS reads still end with ERROR 64 reads after the core reset");
+        wait_bridge_ready();
+        read_saturation(SAT_CORE);
+
+        // Results
+        if (SAT_PLACED) begin
+            for (lane = 0; lane < LANES; lane++)
+                $display("saturation: lane %0d placed at %h, %0d reads on the way up, %0d at the limit, the last with %0d stall cycles past it",
+                         lane, sat_placed[lane], sat_below[lane], sat_at_limit[lane], sat_past[lane]);
+            okay = 0;
+            for (lane = 0; lane < LANES; lane++) begin
+                if (sat_at_limit[lane] < 2)
+                    bench_fail($sformatf("bench: LANE%0d_STALLS was read at the limit %0d times", lane, sat_at_limit[lane]));
+                else if (sat_past[lane] < SAT_PAST)
+                    bench_fail($sformatf("bench: LANE%0d_STALLS was last read at the limit %0d stall cycles past it",
+                                         lane, sat_past[lane]));
+                okay = okay || sat_below[lane] > 0;
+            end
+            if (!okay)
+                bench_fail("bench: no read fell between a placed count and the limit");
+        end else begin
+            $display("saturation: this build places no count, so the limit was not reached; the BENCH_RTL and BENCH_NETLIST builds reach it");
+        end
         finish_run();
-`else
-        bench_fail("stalls_wrap sets the counters through the RTL hierarchy and needs BENCH_RTL, so the wrap at 2^32 was not checked");
-        end_run();
-`endif
     endtask
 
     // ------------------------------------------------------------------------
@@ -2589,7 +2785,7 @@
             "both_resets":   test_both_resets();
             "mixed":         test_mixed();
             "stalls":        test_stalls();
-            "stalls_wrap":   test_stalls_wrap();
+            "saturation":    test_saturation();
             default: begin
                 bench_fail($sformatf("no run named %s", test_name));
                 end_run();
