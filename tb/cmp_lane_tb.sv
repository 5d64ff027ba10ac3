// ============================================================================
// cmp_lane_tb.sv
// Lane testbench at the link to the page merger
// ============================================================================

`timescale 1ns / 1ps

module cmp_lane_tb;

    import cmp_model_pkg::*;
    import cmp_bench_pkg::*;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    localparam int CREDITS = 4;

    // Link timing, in cycles after a beat is accepted. The beat reaches the
    // accumulator in cycle 8, so a pair driven on the link in cycle 10 or
    // later can hold it. Its bits leave the accumulator by cycle 12, in a
    // complete pair or in a partial pair once they have waited four cycles,
    // and are on the link in cycle 13 unless the lane waits for credits. A
    // partial pair is never driven before cycle 13.
    localparam int ACCUMULATOR_CYCLE = 8;
    localparam int PARTIAL_WAIT      = 4;
    localparam int HOLD_DELAY        = ACCUMULATOR_CYCLE + 2;
    localparam int PARTIAL_DELAY     = ACCUMULATOR_CYCLE + PARTIAL_WAIT + 1;

    string     test_name      = "link";
    int        seed           = 1;
    real       period_ns      = 1.0;
    bit        settings_ready = 0;
    cmp_random rng;
    cmp_random credit_rng;

    initial begin : settings
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        rng            = new(seed);
        credit_rng     = new(seed + 1000);
        settings_ready = 1;
    end

    // ------------------------------------------------------------------------
    // Clock and design under test
    // ------------------------------------------------------------------------
    logic         clk   = 1'b0;
    logic         rst_n = 1'b0;

    logic         in_valid    = 1'b0;
    logic         in_ready;
    logic [127:0] in_data     = '0;
    logic [1:0]   in_keep     = 2'b00;
    logic         in_start    = 1'b0;
    logic [11:0]  in_crossing = '0;

    logic         lane_valid;
    logic         lane_ready  = 1'b0;
    logic [127:0] lane_data;
    logic [1:0]   lane_pair;
    logic         lane_close;

    logic         cfg_flush      = 1'b0;
    logic [15:0]  cfg_idle_limit = '0;
    logic [31:0]  stat_objects;
    logic [31:0]  stat_bits;
    logic [31:0]  stat_escapes;

    logic         scan_en = 1'b0;
    logic [3:0]   scan_in = '0;
    logic [3:0]   scan_out;

    initial begin : core_clock
        wait (settings_ready);
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    cmp_lane dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .in_keep        (in_keep),
        .in_start       (in_start),
        .in_crossing    (in_crossing),
        .lane_valid     (lane_valid),
        .lane_ready     (lane_ready),
        .lane_data      (lane_data),
        .lane_pair      (lane_pair),
        .lane_close     (lane_close),
        .cfg_flush      (cfg_flush),
        .cfg_idle_limit (cfg_idle_limit),
        .stat_objects   (stat_objects),
        .stat_bits      (stat_bits),
        .stat_escapes   (stat_escapes),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    typedef struct {
        bit         start;
        bit [1:0]   keep;
        bit [11:0]  crossing;
        bit [127:0] data;
        int         gap;
        bit         flush;
    } beat_t;

    typedef struct {
        longint       cycle;
        int           position;
        logic [127:0] data;
    } send_t;

    cmp_lane_check lane;
    beat_t         beat_queue [$];

    longint        cycle            = 0;
    bit            live             = 0;
    int            idle_limit       = 0;
    int            credits          = CREDITS;
    int            credit_delay_max = 2;
    longint        release_due [$];

    logic [127:0]  page_pairs [4];
    bit            pair_sent [4];
    int            held_before [4];
    int            position_now     = -1;
    send_t         last_send;
    bit            last_send_open   = 0;

    longint        sent_end         = 0;
    longint        last_contended   = 0;
    longint        latency_max      = 0;
    longint        latency_checked  = 0;

    longint        partial_sends    = 0;
    longint        partial_regrow   = 0;
    longint        sends            = 0;
    longint        pages_closed     = 0;

    initial lane = new(0);

    // ------------------------------------------------------------------------
    // Stream positions
    // ------------------------------------------------------------------------
    // Stream length after every beat accepted up to cycle 'last_cycle'.
    function automatic longint stream_until(longint last_cycle);
        longint length;
        length = lane.page_start;
        foreach (lane.beat_end[index]) begin
            if (lane.beat_cycle[index] > last_cycle)
                break;
            length = lane.beat_end[index];
        end
        return length;
    endfunction

    // Cycle in which the beat holding stream bit 'position' was accepted.
    function automatic longint beat_of_bit(longint position);
        foreach (lane.beat_end[index]) begin
            if (lane.beat_end[index] > position)
                return lane.beat_cycle[index];
        end
        return -1;
    endfunction

    function automatic int pair_bits(int position);
        return (position == 3) ? 64 : 128;
    endfunction

    // Stream bits from 'first', zero above 'count' of them.
    function automatic logic [127:0] stream_bits(longint first, int count);
        logic [127:0] bits;
        int           size;
        bits = '0;
        for (int offset = 0; offset < count; offset += 64) begin
            size = (count - offset < 64) ? count - offset : 64;
            bits[offset +: 64] = 64'(lane.encoder.stream.get_bits(first + offset, size));
        end
        return bits;
    endfunction

    // Bits that a partial pair holds. A pair holds whole beats, and at most
    // those accepted HOLD_DELAY cycles before it is driven (fewer when the
    // stages were held), so the count is the largest such beat end at which
    // the data equals the stream with zeros above. -1 when none fits.
    function automatic int held_bits(int position, longint when, logic [127:0] data);
        longint first;
        longint limit;
        longint ends [$];
        int     count;
        first = lane.page_start + 128 * position;
        limit = stream_until(when - HOLD_DELAY);
        if (limit > first + pair_bits(position))
            limit = first + pair_bits(position);
        ends.push_back(first);
        foreach (lane.beat_end[index]) begin
            if (lane.beat_end[index] > first && lane.beat_end[index] <= limit)
                ends.push_back(lane.beat_end[index]);
        end
        for (int index = ends.size() - 1; index >= 0; index--) begin
            count = int'(ends[index] - first);
            if (data === stream_bits(first, count))
                return count;
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Partial pairs
    // ------------------------------------------------------------------------
    // A send that is followed by another at the same position was a partial
    // pair. It must hold the stream's bits up to the end of a beat and zero
    // above them, bits that the earlier sends at that position did not hold,
    // and its oldest new bits must have waited four cycles in the
    // accumulator.
    function automatic void judge_partial(send_t send);
        longint first;
        longint oldest;
        int     held;
        int     held_earlier;
        string  where;

        where         = $sformatf("partial pair %0d of page %0d sent in cycle %0d", send.position,
                                  lane.next_sequence, send.cycle);
        first         = lane.page_start + 128 * send.position;
        held          = held_bits(send.position, send.cycle, send.data);
        held_earlier  = held_before[send.position];
        partial_sends = partial_sends + 1;
        if (held_earlier > 0)
            partial_regrow = partial_regrow + 1;

        if (held < 0) begin
            bench_fail($sformatf("%s: data %h is not the stream from bit %0d up to the end of a beat accepted by cycle %0d",
                                 where, send.data, first, send.cycle - HOLD_DELAY));
            return;
        end
        if (held <= held_earlier) begin
            bench_fail($sformatf("%s: holds no new bits (%0d bits, %0d sent earlier at this position)",
                                 where, held, held_earlier));
            return;
        end

        oldest = beat_of_bit(first + held_earlier);
        if (oldest < 0 || send.cycle - oldest < PARTIAL_DELAY)
            bench_fail($sformatf("%s: its oldest new bits were accepted in cycle %0d, %0d cycles earlier, under %0d",
                                 where, oldest, send.cycle - oldest, PARTIAL_DELAY));

        held_before[send.position] = held;
    endfunction

    // ------------------------------------------------------------------------
    // Page assembly
    // ------------------------------------------------------------------------
    function automatic void new_page();
        for (int position = 0; position < 4; position++) begin
            page_pairs[position]  = '0;
            pair_sent[position]   = 0;
            held_before[position] = 0;
        end
        position_now   = -1;
        last_send_open = 0;
    endfunction

    // The merger fills in LANE (0 here) and SEQUENCE.
    function automatic void close_page();
        logic [511:0] page;
        logic [63:0]  header;
        for (int position = 0; position < 4; position++) begin
            if (!pair_sent[position])
                bench_fail($sformatf("page %0d closed without pair %0d", lane.next_sequence, position));
        end
        header        = page_pairs[3][127:64];
        header[1:0]   = 2'd0;
        header[50:35] = 16'(lane.next_sequence);
        page          = {header, page_pairs[3][63:0], page_pairs[2], page_pairs[1], page_pairs[0]};
        if ($isunknown(page))
            bench_fail($sformatf("page %0d holds unknown bits", lane.next_sequence));
        else
            lane.check_page(cycle, page, idle_limit);
        pages_closed = pages_closed + 1;
        new_page();
    endfunction

    function automatic void link_send(int position, bit close, logic [127:0] data);
        send_t send;
        string where;

        where = $sformatf("pair %0d of page %0d", position, lane.next_sequence);
        sends = sends + 1;
        if (credits == 0)
            bench_fail($sformatf("%s sent without a credit", where));
        else
            credits = credits - 1;
        release_due.push_back(cycle + 1 + credit_rng.below(credit_delay_max + 1));

        if (close && position != 3)
            bench_fail($sformatf("%s marked closing", where));
        if (position_now < 0 ? position != 0 : (position != position_now && position != position_now + 1))
            bench_fail($sformatf("%s sent after pair %0d", where, position_now));

        // The send before, at the same position, was partial.
        if (last_send_open && last_send.position == position)
            judge_partial(last_send);

        send.cycle           = cycle;
        send.position        = position;
        send.data            = data;
        last_send            = send;
        last_send_open       = !close;
        position_now         = position;
        page_pairs[position] = data;
        pair_sent[position]  = 1;
        note_sent(position, data);
        if (close) begin
            close_page();
            last_contended = cycle;
        end
        if (sent_end < lane.page_start)
            sent_end = lane.page_start;
    endfunction

    // Stream position up to which the link has carried the bits. Zero pairs
    // after an early close carry none.
    function automatic void note_sent(int position, logic [127:0] data);
        longint first;
        int     held;
        first = lane.page_start + 128 * position;
        if (stream_until(cycle) >= first + pair_bits(position)
            && data === stream_bits(first, pair_bits(position))) begin
            held = pair_bits(position);
        end else begin
            held = held_bits(position, cycle, data);
        end
        if (held > 0 && first + held > sent_end)
            sent_end = first + held;
    endfunction

    // Without contention for credits or the link, every bit is on the link
    // by cycle 13 after its beat is accepted.
    function automatic void check_latency();
        longint waited;
        foreach (lane.beat_end[index]) begin
            if (lane.beat_end[index] <= sent_end)
                continue;
            waited = cycle - lane.beat_cycle[index];
            if (last_contended < lane.beat_cycle[index] && waited > latency_max)
                latency_max = waited;
            if (last_contended < lane.beat_cycle[index] && waited == PARTIAL_DELAY - 1)
                latency_checked = latency_checked + 1;
            if (last_contended < lane.beat_cycle[index] && waited >= PARTIAL_DELAY)
                bench_fail($sformatf("stream bits %0d to %0d, accepted in cycle %0d, not on the link in cycle %0d",
                                     sent_end, lane.beat_end[index] - 1, lane.beat_cycle[index], cycle));
            break;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Clock edge: handshakes, link and credits
    // ------------------------------------------------------------------------
    always @(posedge clk) begin : core_edge
        beat_t beat;
        bit    accepted;

        cycle     = cycle + 1;
        now_cycle = cycle;

        if (live) begin
            if ($isunknown({in_ready, lane_valid}))
                bench_fail($sformatf("in_ready %b lane_valid %b unknown", in_ready, lane_valid));

            // Link
            if (lane_valid === 1'b1) begin
                if ($isunknown({lane_pair, lane_close, lane_data}))
                    bench_fail("lane_pair, lane_close or lane_data unknown on a send");
                else
                    link_send(int'(lane_pair), lane_close, lane_data);
            end
            if (lane_ready)
                credits = credits + 1;
            if (credits < 3)
                last_contended = cycle;
            check_latency();
            if (credits > CREDITS)
                bench_fail($sformatf("the merger model holds %0d credits", credits));
            if (release_due.size() > 0 && release_due[0] <= cycle) begin
                void'(release_due.pop_front());
                lane_ready <= 1'b1;
            end else begin
                lane_ready <= 1'b0;
            end

            // Input stream
            accepted = in_valid && in_ready === 1'b1;
            if (accepted)
                lane.accept(cycle, in_start, in_keep, in_crossing, in_data);
            if ((in_valid && in_ready !== 1'b1) || credits == 0)
                lane.disturbance = lane.disturbance + 1;
            cfg_flush <= 1'b0;
            if (!in_valid || accepted) begin
                if (beat_queue.size() > 0 && beat_queue[0].gap > 0) begin
                    beat_queue[0].gap = beat_queue[0].gap - 1;
                    in_valid <= 1'b0;
                end else if (beat_queue.size() > 0) begin
                    beat = beat_queue.pop_front();
                    in_valid    <= !beat.flush;
                    in_start    <= beat.start;
                    in_keep     <= beat.keep;
                    in_crossing <= beat.crossing;
                    in_data     <= beat.data;
                    if (beat.flush) begin
                        cfg_flush <= 1'b1;
                        lane.flush_requests = lane.flush_requests + 1;
                    end
                end else begin
                    in_valid <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    logic [63:0] template_object [64];
    bit [11:0]   crossing_next = 12'd0;

    function automatic logic [63:0] set_field(logic [63:0] object, int field, int unsigned value);
        logic [63:0] mask;
        mask = ((64'd1 << FIELD_WIDTH[field]) - 1) << FIELD_LSB[field];
        return (object & ~mask) | ((64'(value) << FIELD_LSB[field]) & mask);
    endfunction

    function automatic logic [63:0] make_object(int rank);
        logic [63:0] object;
        if (rng.chance(8))
            return rng.next();
        object = template_object[rank % 64];
        for (int field = 0; field < FIELDS - 1; field++)
            object = set_field(object, field, field_of(object, field) + rng.between(-3, 3));
        return object;
    endfunction

    function automatic void push_beat(bit start, bit [1:0] keep, bit [11:0] crossing, logic [127:0] data, int gap);
        beat_t beat;
        beat.start    = start;
        beat.keep     = keep;
        beat.crossing = crossing;
        beat.data     = data;
        beat.gap      = gap;
        beat.flush    = 0;
        beat_queue.push_back(beat);
    endfunction

    // A flush request takes the place of a beat in the queue.
    function automatic void push_flush(int gap);
        beat_t beat;
        beat.start    = 0;
        beat.keep     = 2'b00;
        beat.crossing = '0;
        beat.data     = '0;
        beat.gap      = gap;
        beat.flush    = 1;
        beat_queue.push_back(beat);
    endfunction

    // An empty beat carries junk, which the lane must ignore. The random
    // draws are made one by one, because simulators evaluate the arguments
    // of a call in different orders.
    function automatic void push_empty(int gap);
        logic [11:0]  crossing;
        logic [127:0] data;
        crossing      = 12'(rng.next());
        data[63:0]    = rng.next();
        data[127:64]  = rng.next();
        push_beat(0, 2'b00, crossing, data, gap);
    endfunction

    // Beats of one crossing, each after a random gap of up to max_gap.
    function automatic void queue_crossing(int objects, int max_gap, int empty_percent);
        int           beats;
        int           left;
        int           gap;
        bit [1:0]     keep;
        bit [11:0]    number;
        logic [11:0]  crossing;
        logic [127:0] data;
        number        = crossing_next;
        crossing_next = crossing_next + 12'd1;
        beats         = (objects == 0) ? 1 : (objects + 1) / 2;
        for (int beat = 0; beat < beats; beat++) begin
            left = objects - 2 * beat;
            keep = (left >= 2) ? 2'b11 : (left == 1 ? 2'b01 : 2'b00);
            if (beat > 0 && rng.chance(empty_percent))
                push_empty(rng.below(max_gap + 1));
            crossing     = (beat == 0) ? number : 12'(rng.next());
            data[63:0]   = keep[0] ? make_object(2 * beat) : rng.next();
            data[127:64] = keep[1] ? make_object(2 * beat + 1) : rng.next();
            gap          = rng.below(max_gap + 1);
            push_beat(beat == 0, keep, crossing, data, gap);
        end
    endfunction

    // A run of empty beats, one a cycle, with a flush request among them, so
    // that the early close meets a beat without bits.
    function automatic void queue_empty_flush(int leading, int trailing);
        for (int index = 0; index < leading; index++)
            push_empty(0);
        push_flush(0);
        for (int index = 0; index < trailing; index++)
            push_empty(0);
    endfunction

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_queue_empty(int limit = 200000);
        int waited;
        waited = 0;
        while (beat_queue.size() > 0 || in_valid) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > limit) begin
                bench_fail("the lane never took all queued beats");
                end_run();
            end
        end
    endtask

    task automatic set_idle_limit(int limit);
        idle_limit     = limit;
        cfg_idle_limit = 16'(limit);
        wait_cycles(4);
    endtask

    // Flushes the open page until the link has carried every coded bit. A
    // flush can fall before beats that slow credits still hold in the lane,
    // so it is repeated while bits remain.
    task automatic drain(string what);
        int waited;
        wait_queue_empty();
        waited = 0;
        while (lane.page_start != lane.encoder.stream.length || release_due.size() > 0) begin
            if (waited % 200 == 30 && lane.page_start != lane.encoder.stream.length)
                push_flush(0);
            @(posedge clk);
            waited = waited + 1;
            if (waited > 4000) begin
                bench_fail($sformatf("%s: %0d coded bits never closed in a page", what, lane.undelivered_bits()));
                end_run();
            end
        end
        lane.flush_requests = 0;
    endtask

    task automatic end_run();
        $display("run %s seed %0d: %0d cycles, %0d objects, %0d pages, %0d sends, %0d partial pairs (%0d grown)",
                 test_name, seed, cycle, lane.encoder.objects, pages_closed, sends, partial_sends, partial_regrow);
        $display("run %s seed %0d: %0d beats waited for the link without contention, %0d cycles at most",
                 test_name, seed, latency_checked, latency_max);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d mismatches in run %s", failures, test_name);
        $finish;
    endtask

    task automatic check_counters();
        wait_cycles(8);
        if (stat_objects !== 32'(lane.encoder.objects) || stat_bits !== 32'(lane.encoder.stream.length)
            || stat_escapes !== 32'(lane.encoder.escapes))
            bench_fail($sformatf("stat_objects %0d stat_bits %0d stat_escapes %0d, expected %0d %0d %0d",
                                 stat_objects, stat_bits, stat_escapes, lane.encoder.objects,
                                 lane.encoder.stream.length, lane.encoder.escapes));
    endtask

    // ------------------------------------------------------------------------
    // Link test
    // ------------------------------------------------------------------------
    // Sparse beats make partial pairs, which grow and are sent again. Runs of
    // empty beats meet flush closes, and slow credits stall the lane.
    task automatic run_link();
        int objects;
        int leading;

        // Sparse crossings, no idle close
        repeat (60)
            queue_crossing(rng.between(0, 5), 14, 20);
        drain("sparse crossings");

        // Sparse crossings with idle closes
        set_idle_limit(rng.between(12, 30));
        repeat (60)
            queue_crossing(rng.between(0, 5), 40, 20);
        drain("idle closes");
        set_idle_limit(0);

        // Flush closes that meet empty beats
        repeat (12) begin
            queue_crossing(rng.between(1, 6), 6, 0);
            leading = rng.between(4, 12);
            queue_empty_flush(leading, 24);
        end
        drain("flushes among empty beats");

        // Dense crossings with slow credits
        credit_delay_max = 12;
        repeat (16) begin
            objects = rng.between(20, 48);
            queue_crossing(objects, rng.chance(50) ? 0 : 2, 10);
        end
        drain("dense crossings");

        // Idle closes behind slow credits
        credit_delay_max = 40;
        set_idle_limit(rng.between(12, 30));
        repeat (12) begin
            objects = rng.between(8, 30);
            queue_crossing(objects, 1, 10);
            push_empty(rng.between(20, 60));
        end
        drain("idle closes behind slow credits");
        set_idle_limit(0);
        credit_delay_max = 2;

        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    initial begin : main
        logic [63:0] object;
        int          offset;
        wait (settings_ready);
        for (int rank = 0; rank < 64; rank++) begin
            object = rng.next();
            offset = rng.below(800);
            template_object[rank] = set_field(object, 0, 16'hF000 - rank * 900 - offset);
        end
        new_page();

        // The lane needs two cycles of reset, for its reset register and its
        // clock gates, and gets sixteen.
        rst_n = 1'b0;
        wait_cycles(16);
        #(period_ns / 10.0);
        rst_n = 1'b1;
        live  = 1;

        case (test_name)
            "link":  run_link();
            default: bench_fail($sformatf("no test named %s", test_name));
        endcase
        end_run();
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------
    initial begin : watchdog
        wait (settings_ready);
        #(period_ns * 100000.0);
        bench_fail($sformatf("watchdog: run %s did not finish in 100000 cycles", test_name));
        end_run();
    end

endmodule
