--- a/tb/kotare_cmp_tb.sv
+++ b/tb/kotare_cmp_tb.sv
@@ -1002,6 +1002,14 @@
         hresetn = 1'b1;
     endtask
 
+    // A fall between two hclk edges is released at the ninth edge after it,
+    // so that hresetn stays low for the specified 8 whole hclk cycles.
+    localparam int AHB_RESET_CYCLES = 8;
+
+    task automatic ahb_reset_release_full();
+        ahb_reset_release_after(AHB_RESET_CYCLES + 1);
+    endtask
+
     // The AHB reset is released first and the core reset 32 clk cycles
     // later, both from time 0. The releases run in sequence because a fork
     // here is split apart by Verilator's function splitting and fails to
@@ -1992,6 +2000,157 @@
     // ------------------------------------------------------------------------
     // AHB reset alone
     // ------------------------------------------------------------------------
+    // AHB reset in each data-phase cycle of a bridged write
+    localparam bit [31:0] CUT_OLD_VALUE = 32'h0000_1234;
+    localparam bit [31:0] CUT_NEW_VALUE = 32'h0000_0F0F;
+    localparam int        CUT_CYCLES    = 7;
+    localparam int        CUT_COVERED   = 4;
+    localparam int        CUT_WORDS     = 4;
+    localparam real       CUT_OFFSET    = 2.0;
+
+    int cut_points   = 0;
+    int cut_abandons = 0;
+    int cut_okay     = 0;
+    int cut_error    = 0;
+    int cut_kept     = 0;
+    int cut_written  = 0;
+    int cut_last     = 0;
+
+    // Word 0 is zero. The others are random words that read as neither value.
+    function automatic bit [31:0] cut_word(int index);
+        bit [31:0] word;
+        if (index == 0)
+            return 32'd0;
+        do
+            word = 32'(rng.next());
+        while (word[15:0] == CUT_OLD_VALUE[15:0] || word[15:0] == CUT_NEW_VALUE[15:0]);
+        return word;
+    endfunction
+
+    // hresetn falls half an hclk cycle after the edge that starts data-phase
+    // cycle data_cycle of the write, and hwdata changes at the same moment,
+    // as AHB-Lite allows of a master in reset. The fall meets the bench's
+    // sampling at the falling edge of hclk, but either order gives the same
+    // abandoned transfer.
+    task automatic cut_write(int data_cycle, bit [31:0] fall_word);
+        bit [31:0] data;
+        bit        error;
+        bit        in_write;
+        string     where;
+
+        write_okay(ADDR_IDLE_LIMIT, CUT_OLD_VALUE, "IDLE_LIMIT");
+        read_expect(ADDR_IDLE_LIMIT, CUT_OLD_VALUE, "IDLE_LIMIT before the cut write");
+
+        // Write and fall
+        in_write = 0;
+        fork
+            ahb_single(ADDR_IDLE_LIMIT, 1, CUT_NEW_VALUE, 3'b010, data, error);
+            begin
+                repeat (data_cycle + 1) @(posedge hclk);
+                #(CUT_OFFSET);
+                in_write = !ahb_list[0].done;
+                hresetn  = 1'b0;
+                hwdata   = fall_word;
+                ahb_reset_release_full();
+            end
+        join
+        where = $sformatf("hresetn fell %.1f ns after the edge that starts data-phase cycle %0d of the IDLE_LIMIT write of %h, with hwdata then %h",
+                          CUT_OFFSET, data_cycle, CUT_NEW_VALUE, fall_word);
+        cut_points = cut_points + 1;
+        if (in_write) begin
+            cut_abandons = cut_abandons + 1;
+            cut_last     = (data_cycle > cut_last) ? data_cycle : cut_last;
+        end else if (error) begin
+            cut_error = cut_error + 1;
+            bench_fail($sformatf("%s: the write ended with ERROR before the fall", where));
+        end else begin
+            cut_okay = cut_okay + 1;
+        end
+        if (!in_write && data_cycle <= CUT_COVERED)
+            bench_fail($sformatf("bench: the IDLE_LIMIT write ended before data-phase cycle %0d", data_cycle));
+
+        // Old or written value, never the late hwdata
+        reg_read(ADDR_IDLE_LIMIT, data, error);
+        if (error) begin
+            bench_fail($sformatf("%s: the read of IDLE_LIMIT after the AHB reset ended with ERROR", where));
+        end else if (data == CUT_OLD_VALUE) begin
+            cut_kept = cut_kept + 1;
+        end else if (data == CUT_NEW_VALUE) begin
+            cut_written = cut_written + 1;
+        end else if (data == {16'h0000, fall_word[15:0]}) begin
+            bench_fail($sformatf("%s: IDLE_LIMIT reads %h, the hwdata driven after the fall, expected %h or %h",
+                                 where, data, CUT_OLD_VALUE, CUT_NEW_VALUE));
+        end else begin
+            bench_fail($sformatf("%s: IDLE_LIMIT reads %h, expected %h or %h",
+                                 where, data, CUT_OLD_VALUE, CUT_NEW_VALUE));
+        end
+        if (!error)
+            idle_limit_now = int'(data[15:0]);
+    endtask
+
+    task automatic test_write_cut();
+        for (int data_cycle = 1; data_cycle <= CUT_CYCLES; data_cycle++)
+            for (int index = 0; index < CUT_WORDS; index++)
+                cut_write(data_cycle, cut_word(index));
+        if (cut_last == CUT_CYCLES)
+            bench_fail($sformatf("bench: the IDLE_LIMIT write was still in its data phase in cycle %0d", CUT_CYCLES));
+        $display("run %s seed %0d write cut: %0d points in data-phase cycles 1 to %0d, %0d abandoned in cycles 1 to %0d, %0d ended OKAY and %0d with ERROR before the fall, IDLE_LIMIT kept %h in %0d and took %h in %0d",
+                 test_name, seed, cut_points, CUT_CYCLES, cut_abandons, cut_last, cut_okay, cut_error,
+                 CUT_OLD_VALUE, cut_kept, CUT_NEW_VALUE, cut_written);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // No bridge request repeated by an AHB reset
+    // ------------------------------------------------------------------------
+    // Each AHB reset follows a completed CTRL flush, with no bridged transfer
+    // between them, while every lane holds an open page and the idle close is
+    // off. A request toggle that the reset leaves set would repeat the flush.
+    // The second pass makes exactly one bridged transfer after an AHB reset,
+    // so one of the two leaves the toggle set whatever its parity at the first.
+    localparam int REPEAT_PASSES = 2;
+    localparam int REPEAT_WAIT   = 300;
+
+    task automatic test_flush_repeat();
+        longint pages_before;
+        int     pages_after;
+
+        write_okay(ADDR_IDLE_LIMIT, 32'd0, "IDLE_LIMIT");
+        pages_after = 0;
+        for (int pass = 0; pass < REPEAT_PASSES; pass++) begin
+            request_flush(4'hF);
+            wait_drained(3000, "flush before the AHB reset");
+            for (int lane = 0; lane < LANES; lane++)
+                lanes[lane].flush_requests = 0;
+
+            // Open pages
+            for (int lane = 0; lane < LANES; lane++)
+                queue_crossing(lane, 6, KIND_COMPRESS);
+            wait_inputs_idle();
+            wait_cycles(40);
+
+            // AHB reset with no transfer after the flush
+            pages_before = pages_seen;
+            ahb_reset_assert(0.9);
+            ahb_reset_release_full();
+            wait_cycles(REPEAT_WAIT);
+            if (pages_seen != pages_before)
+                bench_fail($sformatf("%0d pages closed in the %0d clk cycles after AHB reset %0d of %0d, which followed a completed CTRL flush, with the idle close off and no flush asked for",
+                                     pages_seen - pages_before, REPEAT_WAIT, pass + 1, REPEAT_PASSES));
+            pages_after = pages_after + int'(pages_seen - pages_before);
+        end
+
+        read_expect(ADDR_PAGES_SENT, 32'(pages_sent), "PAGES_SENT after the AHB reset that followed a flush");
+        request_flush(4'hF);
+        wait_drained(3000, "flush after the AHB reset");
+        for (int lane = 0; lane < LANES; lane++) begin
+            if (!lanes[lane].last_flush)
+                bench_fail($sformatf("lane %0d open page after the AHB reset was not closed by the flush that followed", lane));
+            lanes[lane].flush_requests = 0;
+        end
+        $display("run %s seed %0d flush repeat: %0d AHB resets after a CTRL flush with an open page in each of %0d lanes, %0d pages closed in the %0d clk cycles after them",
+                 test_name, seed, REPEAT_PASSES, LANES, pages_after, REPEAT_WAIT);
+    endtask
+
     task automatic test_ahb_reset();
         bit [31:0] data;
         bit        error;
@@ -2075,6 +2234,8 @@
         wait_drained(6000, "after the flush requests abandoned by the AHB reset");
         for (int lane = 0; lane < LANES; lane++)
             lanes[lane].flush_requests = 0;
+        test_write_cut();
+        test_flush_repeat();
         write_okay(ADDR_IDLE_LIMIT, 32'd80, "IDLE_LIMIT");
 
         traffic(10, KIND_COMPRESS);
@@ -2158,11 +2319,129 @@
                 read_expect(ADDR_IDLE_LIMIT, 32'(IDLE_DEFAULT), "IDLE_LIMIT after a core reset in a transfer");
             end
         end
+        test_late_write();
         traffic(6, KIND_MIXED);
         finish_run();
     endtask
 
     // ------------------------------------------------------------------------
+    // Write just after hresetn rises, with the core still in reset
+    // ------------------------------------------------------------------------
+    // The address phase is at edge H1 + address_edge, where H1 is the first
+    // hclk edge with hresetn high. rst_n rises just after clk edge
+    // release_edge, counted from 0 at the first clk edge after hresetn rises,
+    // at every clk edge of the six hclk cycles (24 ns) that follow.
+    localparam int        LATE_EDGES   = 4;
+    localparam real       LATE_SPAN_NS = 24.0;
+    localparam bit [31:0] LATE_PRIOR   = 32'h0000_0077;
+    localparam bit [31:0] LATE_BASE    = 32'h0000_0100;
+
+    int late_points  = 0;
+    int late_okay    = 0;
+    int late_error   = 0;
+    int late_kept    = 0;
+    int late_written = 0;
+    int late_twice   = 0;
+
+    // Core-side writes of IDLE_LIMIT, counted by RTL name. A write that acts
+    // twice carries the same value both times and shows at no port, so this
+    // count needs BENCH_RTL.
+    int idle_limit_writes = 0;
+
+`ifdef BENCH_RTL
+    localparam bit WRITES_COUNTED = 1;
+
+    always @(posedge clk) begin : idle_limit_watch
+        if (dut.core_reset === 1'b0 && dut.u_bridge_core.access === 1'b1
+            && dut.u_bridge_core.access_write === 1'b1
+            && dut.u_bridge_core.access_address === ADDR_IDLE_LIMIT[11:2])
+            idle_limit_writes = idle_limit_writes + 1;
+    end
+`else
+    localparam bit WRITES_COUNTED = 0;
+`endif
+
+    task automatic late_write(int address_edge, int release_edge, bit [31:0] value);
+        bit [31:0] unused;
+        bit [31:0] data;
+        bit        error;
+        bit        read_error;
+        int        writes_before;
+        int        writes;
+        string     where;
+
+        // Both resets, the core first
+        write_okay(ADDR_IDLE_LIMIT, LATE_PRIOR, "IDLE_LIMIT");
+        core_reset_assert(0.43);
+        ahb_reset_assert(0.9);
+        ahb_reset_release_full();
+
+        // Write against the release of rst_n
+        writes_before = idle_limit_writes;
+        fork
+            begin
+                if (address_edge == 0) begin
+                    ahb_single(ADDR_IDLE_LIMIT, 1, value, 3'b010, unused, error, 1);
+                end else begin
+                    repeat (address_edge - 1) @(posedge hclk);
+                    ahb_single(ADDR_IDLE_LIMIT, 1, value, 3'b010, unused, error);
+                end
+            end
+            begin
+                repeat (release_edge + 1) @(posedge clk);
+                #(period_ns / 10.0);
+                rst_n = 1'b1;
+            end
+        join
+
+        // No effect with ERROR, one with OKAY
+        wait_bridge_ready();
+        reg_read(ADDR_IDLE_LIMIT, data, read_error);
+        writes      = idle_limit_writes - writes_before;
+        late_points = late_points + 1;
+        where = $sformatf("write of %h to IDLE_LIMIT at H1+%0d, rst_n released after clk edge %0d from the rise of hresetn",
+                          value, address_edge, release_edge);
+        if (read_error) begin
+            bench_fail($sformatf("%s: the read of IDLE_LIMIT after both resets ended with ERROR", where));
+        end else if (error) begin
+            late_error = late_error + 1;
+            if (data == 32'(IDLE_DEFAULT)) begin
+                late_kept = late_kept + 1;
+            end else begin
+                bench_fail($sformatf("%s: ended with ERROR, yet IDLE_LIMIT reads %h, expected the reset value %h",
+                                     where, data, 32'(IDLE_DEFAULT)));
+            end
+        end else begin
+            late_okay = late_okay + 1;
+            if (data == value) begin
+                late_written = late_written + 1;
+            end else begin
+                bench_fail($sformatf("%s: ended with OKAY, yet IDLE_LIMIT reads %h, expected %h", where, data, value));
+            end
+        end
+        if (WRITES_COUNTED && writes > 1) begin
+            late_twice = late_twice + 1;
+            bench_fail($sformatf("%s: ended with %s, and the core side wrote IDLE_LIMIT %0d times",
+                                 where, error ? "ERROR" : "OKAY", writes));
+        end
+        if (!read_error)
+            idle_limit_now = int'(data[15:0]);
+    endtask
+
+    task automatic test_late_write();
+        int offsets;
+        offsets = int'($ceil(LATE_SPAN_NS / period_ns));
+        for (int address_edge = 0; address_edge < LATE_EDGES; address_edge++)
+            for (int release_edge = 0; release_edge < offsets; release_edge++)
+                late_write(address_edge, release_edge, LATE_BASE + 32'(late_points));
+        write_okay(ADDR_IDLE_LIMIT, 32'(IDLE_DEFAULT), "IDLE_LIMIT");
+        $display("run %s seed %0d write after hresetn: %0d points at H1 to H1+%0d and %0d rst_n offsets, %0d ended OKAY and %0d with ERROR, IDLE_LIMIT kept %h in %0d and took the written value in %0d%s",
+                 test_name, seed, late_points, LATE_EDGES - 1, offsets, late_okay, late_error,
+                 32'(IDLE_DEFAULT), late_kept, late_written,
+                 WRITES_COUNTED ? $sformatf(", %0d written more than once", late_twice) : "");
+    endtask
+
+    // ------------------------------------------------------------------------
     // Mixed traffic
     // ------------------------------------------------------------------------
     task automatic test_mixed();
@@ -2748,6 +3027,270 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Page stream after page_ready rises
+    // ------------------------------------------------------------------------
+    // Edges are numbered from the first one with page_ready high, and the
+    // beats of the first rise_window edges are counted. While drop_watch is
+    // set, every edge with page_ready high must also have pages shown
+    // waiting by the last STATUS read.
+    localparam int WAITING_MIN = 3;
+
+    int     rise_edge        = 0;
+    int     rise_window      = 0;
+    int     rise_beats       = 0;
+    int     rise_first_empty = 0;
+    bit     drop_watch       = 0;
+    int     drop_rises       = 0;
+    int     drop_rises_empty = 0;
+    int     drop_empty       = 0;
+    int     drop_unproven    = 0;
+    bit     drop_rise_empty  = 0;
+    int     queued_floor     = 0;
+    int     queued_lowest    = 256;
+    longint floor_cycle      = 0;
+
+    // A STATUS read is taken at a clk edge after its address phase and lags
+    // by up to two edges, and a page leaves in two beats, so QUEUED_PAGES
+    // can fall by at most one page every two edges from the address phase
+    // on. The cycle count is taken one high because this block and core_edge
+    // run in either order.
+    function automatic int pages_shown_waiting();
+        return queued_floor - int'((cycle + 1 - floor_cycle + 3) / 2);
+    endfunction
+
+    always @(posedge clk) begin : rise_watch
+        if (page_ready !== 1'b1) begin
+            rise_edge        = 0;
+            rise_beats       = 0;
+            rise_first_empty = 0;
+        end else begin
+            rise_edge = rise_edge + 1;
+            if (rise_edge <= rise_window) begin
+                if (page_valid === 1'b1)
+                    rise_beats = rise_beats + 1;
+                else if (rise_first_empty == 0)
+                    rise_first_empty = rise_edge;
+            end
+
+            if (drop_watch) begin
+                if (rise_edge == 1) begin
+                    drop_rises      = drop_rises + 1;
+                    drop_rise_empty = 0;
+                end
+                if (pages_shown_waiting() < WAITING_MIN) begin
+                    drop_unproven = drop_unproven + 1;
+                end else if (page_valid !== 1'b1) begin
+                    drop_empty = drop_empty + 1;
+                    if (!drop_rise_empty)
+                        drop_rises_empty = drop_rises_empty + 1;
+                    drop_rise_empty = 1;
+                end
+            end
+        end
+    end
+
+    // Lowers page_ready for low_cycles edges, if any, and raises it so that
+    // the first edge with page_ready high has the given parity of the cycle
+    // count. page_hold is changed a quarter period after an edge, clear of
+    // the edge at which page_ready is driven.
+    task automatic release_page_ready(int parity, int low_cycles = 0);
+        @(posedge clk);
+        #(period_ns / 4.0);
+        if ((cycle + low_cycles) % 2 != parity) begin
+            @(posedge clk);
+            #(period_ns / 4.0);
+        end
+        if (low_cycles > 0) begin
+            page_hold = 1;
+            repeat (low_cycles) @(posedge clk);
+            #(period_ns / 4.0);
+        end
+        page_hold = 0;
+    endtask
+
+    // Raises page_ready for one edge, which takes beat 0 of the page on
+    // offer, then holds its beat 1 for held_cycles edges and raises
+    // page_ready again on the given parity, as release_page_ready does.
+    task automatic hold_beat_one(int parity, int held_cycles);
+        @(posedge clk);
+        #(period_ns / 4.0);
+        if ((cycle + held_cycles + 1) % 2 != parity) begin
+            @(posedge clk);
+            #(period_ns / 4.0);
+        end
+        page_hold = 0;
+        @(posedge clk);
+        #(period_ns / 4.0);
+        page_hold = 1;
+        repeat (held_cycles) @(posedge clk);
+        #(period_ns / 4.0);
+        if (page_valid !== 1'b1 || page_last !== 1'b1)
+            bench_fail("bench: no beat 1 on offer after page_ready was high for one edge");
+        page_hold = 0;
+    endtask
+
+    function automatic void queue_short_pages(int lane, int beats);
+        for (int beat = 0; beat < beats; beat++)
+            queue_crossing(lane, 2, KIND_COMPRESS, 100, 2);
+    endfunction
+
+    task automatic read_queued(output int queued);
+        bit [31:0] data;
+        ahb_list.delete();
+        ahb_list.push_back(make_transfer(ADDR_STATUS, 0, 32'd0));
+        ahb_execute();
+        data   = ahb_list[0].rdata;
+        queued = int'(data[24:16]);
+        if (ahb_list[0].error) begin
+            bench_fail("read of STATUS ended with ERROR");
+            queued = -1;
+        end else if (data[8:0] + data[24:16] > 9'd256) begin
+            bench_fail($sformatf("STATUS reads %h, more than 256 pages", data));
+        end
+        queued_floor = queued;
+        floor_cycle  = ahb_list[0].address_cycle;
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Waiting pages after page_ready rises, in both read parities
+    // ------------------------------------------------------------------------
+    task automatic test_ready_phase();
+        int    queued;
+        int    pages;
+        int    parity;
+        int    waited;
+        bit    held;
+        int    held_cycles;
+        int    beats;
+        string side;
+        string rise;
+
+        write_okay(ADDR_IDLE_LIMIT, 32'd4, "IDLE_LIMIT");
+        for (int round = 0; round < 12; round++) begin
+            held        = round >= 4;
+            held_cycles = 3 + round / 8;
+            pages       = 3 + (round / 2) % 2;
+            parity      = round % 2;
+            if (parity)
+                side = "odd";
+            else
+                side = "even";
+
+            // One idle-closed page on each of the first lanes
+            page_hold = 1;
+            wait_cycles(4);
+            for (int lane = 0; lane < pages; lane++) begin
+                queue_crossing(lane, 2, KIND_COMPRESS);
+                wait_cycles(40);
+            end
+            wait_cycles(60);
+            if (!inputs_idle())
+                bench_fail("bench: the single beats were not taken with page_ready low");
+            read_queued(queued);
+            if (queued != pages)
+                bench_fail($sformatf("bench: STATUS reads QUEUED_PAGES %0d with the lanes at rest, expected %0d",
+                                     queued, pages));
+
+            // Beat 1 is held for three edges in rounds 4 to 7 and for four
+            // in rounds 8 to 11, to place its first held edge and the rise
+            // on the bank read slots in all four combinations.
+            if (held) begin
+                beats = 2 * pages - 1;
+                rise  = $sformatf("onto a held beat 1 after %0d edges on an %s cycle with %0d more pages waiting",
+                                  held_cycles, side, pages - 1);
+                hold_beat_one(parity, held_cycles);
+            end else begin
+                beats = 2 * pages;
+                rise  = $sformatf("on an %s cycle with %0d pages waiting", side, pages);
+                release_page_ready(parity);
+            end
+
+            // Every edge from the rise carries a beat
+            rise_window = beats;
+            waited = 0;
+            while (rise_edge < rise_window && waited < 100) begin
+                @(negedge clk);
+                waited = waited + 1;
+            end
+            if (rise_edge < rise_window)
+                bench_fail("bench: page_ready did not stay high after its rise");
+            else if (rise_beats != beats)
+                bench_fail($sformatf("ready_phase round %0d: %0d beats in the first %0d edges after page_ready rose %s, page_valid low at edge %0d",
+                                     round, rise_beats, rise_window, rise, rise_first_empty));
+            else
+                $display("ready_phase round %0d: %0d beats in the first %0d edges, rise %s",
+                         round, rise_beats, rise_window, rise);
+            rise_window = 0;
+            wait_drained(2000, "pages after the rise");
+        end
+        finish_run();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Short drops of page_ready in a saturated stream
+    // ------------------------------------------------------------------------
+    localparam int DROP_PERIOD    = 64;
+    localparam int DROP_SINGLE    = 20;
+    localparam int DROP_TRIPLE    = 8;
+    localparam int DROP_SATURATED = 240;
+
+    task automatic test_ready_drops();
+        int     queued;
+        int     low;
+        longint period_start;
+        int     polls;
+
+        write_okay(ADDR_IDLE_LIMIT, 32'd1, "IDLE_LIMIT");
+
+        // Buffer filled with short pages from every lane
+        page_hold = 1;
+        for (int lane = 0; lane < LANES; lane++)
+            queue_short_pages(lane, 120);
+        queued = 0;
+        polls  = 0;
+        while (queued < DROP_SATURATED && polls < 200) begin
+            read_queued(queued);
+            polls = polls + 1;
+        end
+        if (queued < DROP_SATURATED)
+            bench_fail($sformatf("bench: QUEUED_PAGES reached only %0d with page_ready low", queued));
+
+        // Drops of one edge, then of three, one in every period
+        drop_watch = 1;
+        for (int drop = 0; drop < DROP_SINGLE + DROP_TRIPLE; drop++) begin
+            low = (drop < DROP_SINGLE) ? 1 : 3;
+            period_start = cycle;
+            for (int lane = 0; lane < LANES; lane++)
+                if (beat_queue[lane].size() < 32)
+                    queue_short_pages(lane, 32);
+
+            // Pages waiting until after the next drop
+            read_queued(queued);
+            if (queued < queued_lowest)
+                queued_lowest = queued;
+
+            while (cycle < period_start + DROP_PERIOD - low - 2)
+                @(posedge clk);
+            release_page_ready(drop % 2, low);
+        end
+        wait_cycles(DROP_PERIOD);
+        drop_watch = 0;
+
+        $display("ready_drops: %0d rises of page_ready, %0d followed by cycles with page_valid low, %0d such cycles, %0d edges without pages shown waiting, QUEUED_PAGES at least %0d",
+                 drop_rises, drop_rises_empty, drop_empty, drop_unproven, queued_lowest);
+        if (drop_rises < DROP_SINGLE + DROP_TRIPLE)
+            bench_fail($sformatf("bench: %0d rises of page_ready watched, expected %0d",
+                                 drop_rises, DROP_SINGLE + DROP_TRIPLE));
+        if (drop_unproven > 0)
+            bench_fail($sformatf("bench: %0d edges with page_ready high and fewer than %0d pages shown waiting",
+                                 drop_unproven, WAITING_MIN));
+        if (drop_empty > 0)
+            bench_fail($sformatf("ready_drops: %0d cycles with page_valid low while page_ready was high and pages were waiting, after %0d of %0d rises of page_ready",
+                                 drop_empty, drop_rises_empty, drop_rises));
+        finish_run();
+    endtask
+
+    // ------------------------------------------------------------------------
     // Assertion window
     // ------------------------------------------------------------------------
     // The design's assertions are held off until both power-on resets have
@@ -2786,6 +3329,8 @@
             "mixed":         test_mixed();
             "stalls":        test_stalls();
             "saturation":    test_saturation();
+            "ready_phase":   test_ready_phase();
+            "ready_drops":   test_ready_drops();
             default: begin
                 bench_fail($sformatf("no run named %s", test_name));
                 end_run();
--- /dev/null
+++ b/tb/ahb_reset_split_tb.sv
@@ -0,0 +1,379 @@
+// ============================================================================
+// ahb_reset_split_tb.sv
+// AHB reset split across the transfer state bits
+// ============================================================================
+
+`timescale 1ns / 1ps
+
+module ahb_reset_split_tb;
+
+    import cmp_bench_pkg::*;
+
+    // ------------------------------------------------------------------------
+    // Run settings
+    // ------------------------------------------------------------------------
+    localparam bit [11:0] ADDR_BRIDGE     = 12'h008;
+    localparam bit [11:0] ADDR_IDLE_LIMIT = 12'h104;
+    localparam bit [31:0] OLD_VALUE       = 32'h0000_0033;
+    localparam bit [31:0] NEW_VALUE       = 32'h0000_0055;
+
+    localparam int  MAX_EDGES    = 16;
+    localparam int  MAX_BITS     = 8;
+    localparam int  RESET_CYCLES = 10;
+    localparam real DRIVE_DELAY  = 0.2;
+    localparam real FALL_DELAY   = 0.05;
+
+    int  seed           = 1;
+    real period_ns      = 1.0;
+    real hclk_phase_ns  = 0.137;
+    bit  settings_ready = 0;
+
+    initial begin : settings
+        void'($value$plusargs("seed=%d", seed));
+        void'($value$plusargs("period_ns=%f", period_ns));
+        hclk_phase_ns  = 0.137 + 0.389 * real'(seed % 9);
+        settings_ready = 1;
+    end
+
+    // ------------------------------------------------------------------------
+    // Clocks
+    // ------------------------------------------------------------------------
+    logic clk     = 1'b0;
+    logic hclk    = 1'b0;
+    logic rst_n   = 1'b0;
+    logic hresetn = 1'b0;
+
+    initial begin : core_clock
+        wait (settings_ready);
+        forever begin
+            #(period_ns / 2.0);
+            clk = ~clk;
+        end
+    end
+
+    initial begin : ahb_clock
+        wait (settings_ready);
+        #(hclk_phase_ns);
+        forever begin
+            hclk = 1'b1;
+            #2.0;
+            hclk = 1'b0;
+            #2.0;
+        end
+    end
+
+    longint hclk_cycle = 0;
+
+    always @(posedge hclk) begin
+        hclk_cycle = hclk_cycle + 1;
+        now_cycle  = hclk_cycle;
+    end
+
+    // ------------------------------------------------------------------------
+    // Design under test
+    // ------------------------------------------------------------------------
+    logic         page_valid;
+    logic [255:0] page_data;
+    logic         page_last;
+    logic         in_ready [4];
+
+    logic         hsel   = 1'b0;
+    logic [11:0]  haddr  = 12'd0;
+    logic [1:0]   htrans = 2'b00;
+    logic         hwrite = 1'b0;
+    logic [31:0]  hwdata = 32'd0;
+    logic         hreadyout;
+    logic [31:0]  hrdata;
+    logic         hresp;
+
+    logic [TOP_SCAN_CHAINS-1:0] scan_out;
+
+    kotare_cmp dut (
+        .clk          (clk),
+        .rst_n        (rst_n),
+        .in0_valid    (1'b0),
+        .in0_ready    (in_ready[0]),
+        .in0_data     (128'd0),
+        .in0_keep     (2'b00),
+        .in0_start    (1'b0),
+        .in0_crossing (12'd0),
+        .in1_valid    (1'b0),
+        .in1_ready    (in_ready[1]),
+        .in1_data     (128'd0),
+        .in1_keep     (2'b00),
+        .in1_start    (1'b0),
+        .in1_crossing (12'd0),
+        .in2_valid    (1'b0),
+        .in2_ready    (in_ready[2]),
+        .in2_data     (128'd0),
+        .in2_keep     (2'b00),
+        .in2_start    (1'b0),
+        .in2_crossing (12'd0),
+        .in3_valid    (1'b0),
+        .in3_ready    (in_ready[3]),
+        .in3_data     (128'd0),
+        .in3_keep     (2'b00),
+        .in3_start    (1'b0),
+        .in3_crossing (12'd0),
+        .page_valid   (page_valid),
+        .page_ready   (1'b1),
+        .page_data    (page_data),
+        .page_last    (page_last),
+        .hclk         (hclk),
+        .hresetn      (hresetn),
+        .hsel         (hsel),
+        .haddr        (haddr),
+        .htrans       (htrans),
+        .hwrite       (hwrite),
+        .hsize        (3'b010),
+        .hburst       (3'b000),
+        .hprot        (4'b0011),
+        .hwdata       (hwdata),
+        .hready       (hreadyout),
+        .hreadyout    (hreadyout),
+        .hrdata       (hrdata),
+        .hresp        (hresp),
+        .scan_en      (1'b0),
+        .scan_in      ({TOP_SCAN_CHAINS{1'b0}}),
+        .scan_out     (scan_out)
+    );
+
+    // ------------------------------------------------------------------------
+    // AHB master
+    // ------------------------------------------------------------------------
+    // Inputs are driven just after the rising edge of hclk and outputs are
+    // sampled at the falling edge.
+    task automatic address_phase(bit [11:0] address, bit write);
+        @(posedge hclk);
+        #(DRIVE_DELAY);
+        hsel   = 1'b1;
+        haddr  = address;
+        htrans = 2'b10;
+        hwrite = write;
+        @(negedge hclk);
+        if (hreadyout !== 1'b1)
+            bench_fail($sformatf("bench: hreadyout is %b in the address phase at %h", hreadyout, address));
+        @(posedge hclk);
+        #(DRIVE_DELAY);
+        hsel   = 1'b0;
+        htrans = 2'b00;
+    endtask
+
+    task automatic data_phase(input bit [31:0] wdata, output bit [31:0] rdata, output bit error);
+        int waits;
+        hwdata = wdata;
+        waits  = 0;
+        forever begin
+            @(negedge hclk);
+            if (hreadyout === 1'b1) begin
+                rdata = hrdata;
+                error = hresp;
+                @(posedge hclk);
+                #(DRIVE_DELAY);
+                return;
+            end
+            waits = waits + 1;
+            if (waits > 64) begin
+                bench_fail("bench: a transfer had more than 64 wait states");
+                error = 1;
+                return;
+            end
+        end
+    endtask
+
+    task automatic reg_write(bit [11:0] address, bit [31:0] data);
+        bit [31:0] unused;
+        bit        error;
+        address_phase(address, 1);
+        data_phase(data, unused, error);
+        if (error)
+            bench_fail($sformatf("write of %h to %h ended with ERROR", data, address));
+    endtask
+
+    task automatic reg_read(input bit [11:0] address, output bit [31:0] data, output bit error);
+        address_phase(address, 0);
+        data_phase(32'd0, data, error);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Requests after the fall of hresetn
+    // ------------------------------------------------------------------------
+    bit watch_requests = 0;
+    int trial_requests = 0;
+
+    always @(posedge hclk) begin : request_watch
+        if (watch_requests && dut.u_ahb_slave.send !== 1'b0)
+            trial_requests = trial_requests + 1;
+    end
+
+    // ------------------------------------------------------------------------
+    // One cut write
+    // ------------------------------------------------------------------------
+    // hresetn falls just after edge 'cut' of the write's data phase, so the
+    // state register takes its next value cleanly. The mix that a reset
+    // edge split across its bits could leave is then deposited at once.
+    int                  state_bits;
+    logic [MAX_BITS-1:0] reset_code;
+    logic [MAX_BITS-1:0] deposit_code;
+    int                  trials  = 0;
+    int                  kept    = 0;
+    int                  written = 0;
+
+    function automatic string state_text(logic [MAX_BITS-1:0] value);
+        string text;
+        text = "";
+        for (int bit_index = state_bits - 1; bit_index >= 0; bit_index--)
+            text = {text, value[bit_index] === 1'b1 ? "1" : (value[bit_index] === 1'b0 ? "0" : "x")};
+        return text;
+    endfunction
+
+    task automatic cut_write(int cut, int mask, output bit in_wait);
+        bit [31:0]           data;
+        bit                  error;
+        logic [MAX_BITS-1:0] next_code;
+        logic [MAX_BITS-1:0] select;
+
+        // Old value
+        reg_write(ADDR_IDLE_LIMIT, OLD_VALUE);
+        reg_read(ADDR_IDLE_LIMIT, data, error);
+        if (error || data !== OLD_VALUE)
+            bench_fail($sformatf("bench: IDLE_LIMIT reads %h (error %0d) before the cut write, expected %h",
+                                 data, error, OLD_VALUE));
+
+        // Write held in its wait states up to the cut edge
+        address_phase(ADDR_IDLE_LIMIT, 1);
+        hwdata  = NEW_VALUE;
+        in_wait = 1;
+        for (int edge_number = 1; edge_number <= cut; edge_number++) begin
+            @(negedge hclk);
+            if (hreadyout !== 1'b0 || hresp !== 1'b0)
+                in_wait = 0;
+            @(posedge hclk);
+        end
+        if (!in_wait) begin
+            #(DRIVE_DELAY);
+            repeat (8) @(posedge hclk);
+            return;
+        end
+
+        // Fall of hresetn and the deposited mix. The cast to the register's
+        // own type keeps its codes out of the bench. The force is released
+        // before the next edge, so the mix stays until the reset acts on it.
+        #(FALL_DELAY);
+        hresetn      = 1'b0;
+        hwdata       = 32'd0;
+        next_code    = MAX_BITS'(dut.u_ahb_slave.state);
+        select       = MAX_BITS'(mask);
+        deposit_code = (next_code & ~select) | (reset_code & select);
+        force dut.u_ahb_slave.state = type(dut.u_ahb_slave.state)'(deposit_code);
+        trial_requests = 0;
+        watch_requests = 1;
+        #(FALL_DELAY);
+        release dut.u_ahb_slave.state;
+
+        repeat (RESET_CYCLES) @(posedge hclk);
+        #(DRIVE_DELAY / 2.0);
+        hresetn = 1'b1;
+        repeat (8) @(posedge hclk);
+        #(DRIVE_DELAY);
+        watch_requests = 0;
+
+        // IDLE_LIMIT holds one of the two written values
+        trials = trials + 1;
+        if (trial_requests > 0)
+            bench_fail($sformatf("edge %0d mask %s (state %s after the edge, %s deposited): a bridge request followed the fall of hresetn",
+                                 cut, state_text(select), state_text(next_code), state_text(deposit_code)));
+        reg_read(ADDR_IDLE_LIMIT, data, error);
+        if (error)
+            bench_fail($sformatf("edge %0d mask %s: the read of IDLE_LIMIT after the AHB reset ended with ERROR",
+                                 cut, state_text(select)));
+        else if (data === NEW_VALUE)
+            written = written + 1;
+        else if (data === OLD_VALUE)
+            kept = kept + 1;
+        else
+            bench_fail($sformatf("edge %0d mask %s (state %s after the edge, %s deposited): IDLE_LIMIT reads %h after the AHB reset, expected %h or %h",
+                                 cut, state_text(select), state_text(next_code), state_text(deposit_code),
+                                 data, NEW_VALUE, OLD_VALUE));
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Sequencer
+    // ------------------------------------------------------------------------
+    initial begin : sequencer
+        bit [31:0] data;
+        bit        error;
+        bit        in_wait;
+        int        edges;
+        int        cut_trials;
+        bit        finished;
+
+        wait (settings_ready);
+
+        // Reset code, read while hresetn is low
+        repeat (4) @(posedge hclk);
+        #(DRIVE_DELAY);
+        state_bits = $bits(dut.u_ahb_slave.state);
+        reset_code = MAX_BITS'(dut.u_ahb_slave.state);
+        if (state_bits > MAX_BITS || $isunknown(reset_code & MAX_BITS'((1 << state_bits) - 1)))
+            bench_fail($sformatf("bench: the state register has %0d bits and reads %b in AHB reset",
+                                 state_bits, reset_code));
+
+        // Power-on resets, the AHB side first
+        repeat (4) @(posedge hclk);
+        #(DRIVE_DELAY / 2.0);
+        hresetn = 1'b1;
+        repeat (32) @(posedge clk);
+        #(period_ns / 10.0);
+        rst_n = 1'b1;
+        for (int poll = 0; poll < 64; poll++) begin
+            reg_read(ADDR_BRIDGE, data, error);
+            if (!error && data == 32'd0)
+                break;
+        end
+        if (error || data != 32'd0)
+            bench_fail($sformatf("bench: BRIDGE reads %h (error %0d) after the power-on resets", data, error));
+
+        // Every mask at each edge that the write spends in its wait states
+        edges    = 0;
+        finished = 0;
+        for (int cut = 1; cut <= MAX_EDGES && !finished; cut++) begin
+            cut_trials = 0;
+            for (int mask = 0; mask < (1 << state_bits); mask++) begin
+                cut_write(cut, mask, in_wait);
+                if (in_wait)
+                    cut_trials = cut_trials + 1;
+                else if (cut == 1)
+                    bench_fail("bench: the write was not in a wait state at its first data-phase edge");
+            end
+            if (cut_trials == 0)
+                finished = 1;
+            else
+                edges = edges + 1;
+        end
+        if (!finished)
+            bench_fail($sformatf("bench: the write still had wait states after %0d edges", MAX_EDGES));
+        if (edges < 2)
+            bench_fail($sformatf("bench: the write was cut at %0d edges, expected the request edge and at least one more",
+                                 edges));
+
+        $display("run ahb_reset_split seed %0d: %0d edges of the write, %0d masks over %0d state bits (reset code %s), %0d trials, IDLE_LIMIT kept in %0d and written in %0d",
+                 seed, edges, 1 << state_bits, state_bits, state_text(reset_code), trials, kept, written);
+        if (failures == 0)
+            $display("BENCH PASS");
+        else
+            $display("BENCH FAIL: %0d mismatches in run ahb_reset_split", failures);
+        $finish;
+    end
+
+    // ------------------------------------------------------------------------
+    // Watchdog
+    // ------------------------------------------------------------------------
+    initial begin : watchdog
+        #200000.0;
+        bench_fail("watchdog: run ahb_reset_split did not finish in 200 us");
+        $display("BENCH FAIL: %0d mismatches in run ahb_reset_split", failures);
+        $finish;
+    end
+
+endmodule
