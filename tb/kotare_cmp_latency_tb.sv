// ============================================================================
// kotare_cmp_latency_tb.sv
// Object-to-bank latency measurement of Kotare-CMP
// ============================================================================

`timescale 1ns / 1ps

module kotare_cmp_latency_tb;

    import cmp_model_pkg::*;
    import cmp_bench_pkg::*;
    import cmp_bank_log_pkg::*;

    bind cmp_bank_mem cmp_bank_watch u_watch (
        .clk   (clk),
        .en    (en),
        .we    (we),
        .addr  (addr),
        .wdata (wdata)
    );

    // ------------------------------------------------------------------------
    // Settings and clocks
    // ------------------------------------------------------------------------
    localparam int LANES       = 4;
    localparam int BANKS       = 8;
    localparam int PHASES      = 5;
    localparam int HELD        = 3;

    real  period_ns      = 1.0;
    int   seed           = 1;
    int   bound          = 20;
    bit   settings_ready = 0;
    cmp_random rng;

    logic clk     = 1'b0;
    logic hclk    = 1'b0;
    logic rst_n   = 1'b0;
    logic hresetn = 1'b0;

    initial begin : settings
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("bound=%d", bound));
        rng            = new(seed);
        settings_ready = 1;
    end

    initial begin : core_clock
        wait (settings_ready);
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin : ahb_clock
        wait (settings_ready);
        #(0.37);
        forever begin
            hclk = 1'b1;
            #2.0;
            hclk = 1'b0;
            #2.0;
        end
    end

    // ------------------------------------------------------------------------
    // Design under test, AHB idle
    // ------------------------------------------------------------------------
    logic         in_valid    [LANES];
    logic         in_ready    [LANES];
    logic [127:0] in_data     [LANES];
    logic [1:0]   in_keep     [LANES];
    logic         in_start    [LANES];
    logic [11:0]  in_crossing [LANES];
    logic         page_valid;
    logic [255:0] page_data;
    logic         page_last;
    logic         hreadyout;
    logic [31:0]  hrdata;
    logic         hresp;
    logic [19:0]  scan_out;

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            in_valid[lane]    = 1'b0;
            in_data[lane]     = 128'd0;
            in_keep[lane]     = 2'b00;
            in_start[lane]    = 1'b0;
            in_crossing[lane] = 12'd0;
        end
    end

    kotare_cmp dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .in0_valid    (in_valid[0]),
        .in0_ready    (in_ready[0]),
        .in0_data     (in_data[0]),
        .in0_keep     (in_keep[0]),
        .in0_start    (in_start[0]),
        .in0_crossing (in_crossing[0]),
        .in1_valid    (in_valid[1]),
        .in1_ready    (in_ready[1]),
        .in1_data     (in_data[1]),
        .in1_keep     (in_keep[1]),
        .in1_start    (in_start[1]),
        .in1_crossing (in_crossing[1]),
        .in2_valid    (in_valid[2]),
        .in2_ready    (in_ready[2]),
        .in2_data     (in_data[2]),
        .in2_keep     (in_keep[2]),
        .in2_start    (in_start[2]),
        .in2_crossing (in_crossing[2]),
        .in3_valid    (in_valid[3]),
        .in3_ready    (in_ready[3]),
        .in3_data     (in_data[3]),
        .in3_keep     (in_keep[3]),
        .in3_start    (in_start[3]),
        .in3_crossing (in_crossing[3]),
        .page_valid   (page_valid),
        .page_ready   (1'b1),
        .page_data    (page_data),
        .page_last    (page_last),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (1'b0),
        .haddr        (12'd0),
        .htrans       (2'b00),
        .hwrite       (1'b0),
        .hsize        (3'b010),
        .hburst       (3'b000),
        .hprot        (4'b0011),
        .hwdata       (32'd0),
        .hready       (1'b1),
        .hreadyout    (hreadyout),
        .hrdata       (hrdata),
        .hresp        (hresp),
        .scan_en      (1'b0),
        .scan_in      (20'd0),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Stimulus state
    // ------------------------------------------------------------------------
    typedef struct {
        int          lane;
        logic [63:0] header;
        int          valid_bits;
        longint      start;
        real         arrival;
    } page_t;

    cmp_lane_check lanes [LANES];
    real           object_time  [LANES][$];
    int            object_phase [LANES][$];
    page_t         pages [$];

    longint        cycle         = 0;
    bit            live          = 0;
    int            phase         = 0;
    int            beats_left    [LANES];
    int            spacing       [LANES];
    int            spacing_count [LANES];
    int            crossing_size = 48;
    int            beat_index    [LANES];
    bit [11:0]     crossing_next [LANES];
    bit            page_half     = 0;
    logic [255:0]  page_low      = '0;

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            lanes[lane]         = new(lane);
            beats_left[lane]    = 0;
            spacing[lane]       = 1;
            spacing_count[lane] = 0;
            beat_index[lane]    = 0;
            crossing_next[lane] = 12'd0;
        end
    end

    // Reference that the next object of a slot will be coded against, with
    // the swap of a start beat taken into account
    function automatic logic [63:0] next_reference(int lane, int slot, bit start);
        cmp_reference references;
        references = lanes[lane].encoder.references;
        if (!start)
            return references.reference(slot);
        if (references.current_count[slot] == 0)
            return 64'd0;
        return references.store_words[references.current_half][slot][0];
    endfunction

    // Copies the reference and sets flags so that the object code ends in a
    // one bit. A write holding that bit is then told apart from a partial
    // write that stops short of it, which carries zeros above its bits.
    function automatic logic [63:0] make_object(int lane, int slot, bit start);
        logic [63:0] object;
        int          k;
        int unsigned flags;
        object = next_reference(lane, slot, start);
        k = lanes[lane].encoder.state.k_of(slot, FIELDS - 1);
        if (k >= 1) begin
            flags = unzigzag(8, 1 << (k - 1), field_of(object, FIELDS - 1));
        end else begin
            flags = 8'h80;
            while (zigzag(8, flags, field_of(object, FIELDS - 1)) < ESCAPE_LIMIT)
                flags = flags + 1;
        end
        return (object & ~(64'hFF << FIELD_LSB[FIELDS - 1])) | (64'(flags) << FIELD_LSB[FIELDS - 1]);
    endfunction

    // ------------------------------------------------------------------------
    // Core clock edge
    // ------------------------------------------------------------------------
    always @(posedge clk) begin : core_edge
        bit       accepted;
        int       objects_before;
        bit       start;
        bit [1:0] keep;
        int       left;
        logic [511:0] page;
        int       lane;

        cycle     = cycle + 1;
        now_cycle = cycle;

        // Pages
        if (live && page_valid === 1'b1) begin
            if (!page_half) begin
                page_low  = page_data;
                page_half = 1;
            end else begin
                page      = {page_data, page_low};
                page_half = 0;
                lane      = int'(page[449:448]);
                pages.push_back('{lane, page[511:448], int'(page[461:453]),
                                  lanes[lane].page_start, $realtime});
                lanes[lane].check_page(cycle, page, 64);
            end
        end

        // Inputs
        for (int lane_index = 0; lane_index < LANES; lane_index++) begin
            accepted = live && in_valid[lane_index] && in_ready[lane_index] === 1'b1;
            if (accepted) begin
                objects_before = lanes[lane_index].object_end.size();
                lanes[lane_index].accept(cycle, in_start[lane_index], in_keep[lane_index],
                                         in_crossing[lane_index], in_data[lane_index]);
                for (int index = objects_before; index < lanes[lane_index].object_end.size(); index++) begin
                    object_time[lane_index].push_back($realtime);
                    object_phase[lane_index].push_back(phase);
                    if (!lanes[lane_index].encoder.stream.get_bit(lanes[lane_index].object_end[index]))
                        bench_fail($sformatf("lane %0d object code does not end in a one bit", lane_index));
                end
            end

            if (!in_valid[lane_index] || accepted) begin
                if (beats_left[lane_index] > 0 && spacing_count[lane_index] == 0) begin
                    left  = crossing_size - 2 * beat_index[lane_index];
                    start = beat_index[lane_index] == 0;
                    keep  = (left >= 2) ? 2'b11 : 2'b01;
                    in_valid[lane_index]    <= 1'b1;
                    in_start[lane_index]    <= start;
                    in_keep[lane_index]     <= keep;
                    in_crossing[lane_index] <= crossing_next[lane_index];
                    in_data[lane_index]     <= {keep[1] ? make_object(lane_index, 1, start) : 64'd0,
                                                make_object(lane_index, 0, start)};
                    beat_index[lane_index]  = beat_index[lane_index] + 1;
                    if (left <= 2) begin
                        beat_index[lane_index]    = 0;
                        crossing_next[lane_index] = crossing_next[lane_index] + 12'd1;
                    end
                    beats_left[lane_index]    = beats_left[lane_index] - 1;
                    spacing_count[lane_index] = spacing[lane_index] - 1;
                end else begin
                    in_valid[lane_index] <= 1'b0;
                    if (spacing_count[lane_index] > 0)
                        spacing_count[lane_index] = spacing_count[lane_index] - 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------
    task automatic wait_quiet(int limit);
        int waited;
        bit busy;
        waited = 0;
        forever begin
            busy = page_half;
            for (int lane = 0; lane < LANES; lane++)
                busy = busy || beats_left[lane] > 0 || in_valid[lane] || !lanes[lane].drained();
            if (!busy)
                break;
            @(posedge clk);
            waited = waited + 1;
            if (waited > limit) begin
                bench_fail("latency run did not deliver every object");
                finish_run();
            end
        end
    endtask

    task automatic run_phase(int number, int first_lane, int last_lane, int beats, int beat_spacing,
                             int objects_per_crossing);
        phase         = number;
        crossing_size = objects_per_crossing;
        for (int lane = 0; lane < LANES; lane++) begin
            beat_index[lane]    = 0;
            spacing[lane]       = beat_spacing;
            spacing_count[lane] = 0;
        end
        for (int lane = first_lane; lane <= last_lane; lane++)
            beats_left[lane] = beats;
        wait_quiet(20000);
        repeat (100) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Analysis
    // ------------------------------------------------------------------------
    task automatic analyse();
        int     word_of_bank [];
        string  names [$];
        int     writes_at [BANKS * 256][$];
        int     header_write [];
        real    close_time [];
        real    window_start [];
        real    last_close [256];
        int     page_addr [];
        int     order [$];
        int     page_index;
        longint position;
        int     word;
        int     bit_index;
        int     address;
        real    found;
        int     latency;
        int     worst [PHASES + 1];
        longint total [PHASES + 1];
        int     count [PHASES + 1];
        longint bits  [PHASES + 1];
        string  note;
        string  phase_name [PHASES + 1] = '{"", "full rate, small codes, one lane", "one beat in four, one lane",
                                            "single object", "full rate, four lanes", "one beat in four, four lanes"};

        // Banks by instance name, which follows the bank number
        if (bank_name.size() != BANKS) begin
            bench_fail($sformatf("%0d page banks found, expected %0d", bank_name.size(), BANKS));
            return;
        end
        names = bank_name;
        names.sort();
        word_of_bank = new[BANKS];
        foreach (bank_name[bank])
            foreach (names[rank])
                if (names[rank] == bank_name[bank])
                    word_of_bank[bank] = rank;
        foreach (write_bank[index])
            writes_at[word_of_bank[write_bank[index]] * 256 + int'(write_addr[index])].push_back(index);

        // Address of each page: the last header write that matches it
        header_write = new[pages.size()];
        close_time   = new[pages.size()];
        window_start = new[pages.size()];
        page_addr    = new[pages.size()];
        foreach (pages[index]) begin
            header_write[index] = -1;
            for (int addr = 0; addr < 256; addr++) begin
                foreach (writes_at[7 * 256 + addr][entry]) begin
                    int write;
                    write = writes_at[7 * 256 + addr][entry];
                    if (write_data[write] === pages[index].header && write_time[write] < pages[index].arrival
                        && (header_write[index] < 0 || write_time[write] > write_time[header_write[index]]))
                        header_write[index] = write;
                end
            end
            if (header_write[index] < 0) begin
                bench_fail($sformatf("no bank write of the header of lane %0d page at stream bit %0d",
                                     pages[index].lane, pages[index].start));
                return;
            end
            page_addr[index]  = int'(write_addr[header_write[index]]);
            close_time[index] = write_time[header_write[index]];
        end

        // Each page owns the writes to its address after the previous close there
        for (int addr = 0; addr < 256; addr++)
            last_close[addr] = -1.0;
        for (int index = 0; index < pages.size(); index++)
            order.push_back(index);
        order.sort() with (close_time[item]);
        foreach (order[rank]) begin
            window_start[order[rank]]   = last_close[page_addr[order[rank]]];
            last_close[page_addr[order[rank]]] = close_time[order[rank]];
        end

        // Every object against the first write that holds its last bit
        for (int index = 0; index <= PHASES; index++) begin
            worst[index] = 0;
            total[index] = 0;
            count[index] = 0;
            bits[index]  = 0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            page_index = 0;
            foreach (lanes[lane].object_end[object]) begin
                position = lanes[lane].object_end[object];
                while (page_index < pages.size()
                       && (pages[page_index].lane != lane
                           || position >= pages[page_index].start + pages[page_index].valid_bits))
                    page_index = page_index + 1;
                if (page_index >= pages.size()) begin
                    bench_fail($sformatf("lane %0d object %0d is in no page", lane, object));
                    return;
                end
                word      = int'(position - pages[page_index].start) / 64;
                bit_index = int'(position - pages[page_index].start) % 64;
                address   = page_addr[page_index];
                found     = -1.0;
                foreach (writes_at[word * 256 + address][entry]) begin
                    int write;
                    write = writes_at[word * 256 + address][entry];
                    if (write_time[write] > window_start[page_index] && write_time[write] <= close_time[page_index]
                        && write_data[write][bit_index] === 1'b1) begin
                        found = write_time[write];
                        break;
                    end
                end
                if (found < 0.0) begin
                    bench_fail($sformatf("lane %0d object %0d: no bank write holds its last bit", lane, object));
                    return;
                end
                latency = int'((found - object_time[lane][object]) / period_ns + 0.5);
                if (latency > worst[object_phase[lane][object]])
                    worst[object_phase[lane][object]] = latency;
                total[object_phase[lane][object]] = total[object_phase[lane][object]] + latency;
                bits[object_phase[lane][object]]  = bits[object_phase[lane][object]] + position
                                                    - ((object > 0) ? lanes[lane].object_end[object - 1] : -1);
                count[object_phase[lane][object]] = count[object_phase[lane][object]] + 1;
            end
        end

        for (int index = 1; index <= PHASES; index++) begin
            if (count[index] == 0) begin
                bench_fail($sformatf("no objects measured at %s", phase_name[index]));
                continue;
            end
            note = "";
            if (index > HELD)
                note = " (lanes compete for bank slots, not held to the bound)";
            $display("latency at %s: %0d objects of %0.1f bits, worst %0d cycles, mean %0.1f%s", phase_name[index],
                     count[index], real'(bits[index]) / real'(count[index]), worst[index],
                     real'(total[index]) / real'(count[index]), note);
            if (index <= HELD && worst[index] > bound)
                bench_fail($sformatf("latency at %s is %0d cycles, above %0d", phase_name[index], worst[index], bound));
        end
    endtask

    task automatic finish_run();
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d mismatches in the latency run", failures);
        $finish;
    endtask

    initial begin : sequencer
        wait (settings_ready);
        fork
            begin
                repeat (32) @(posedge clk);
                #(period_ns / 10.0);
                rst_n = 1'b1;
                @(posedge clk);
                live = 1;
                for (int lane = 0; lane < LANES; lane++)
                    lanes[lane].record_objects = 1;
            end
            begin
                repeat (8) @(posedge hclk);
                #0.1;
                hresetn = 1'b1;
            end
        join
        repeat (20) @(posedge clk);

        run_phase(1, 0, 0, 240, 1, 48);
        run_phase(2, 0, 0, 120, 4, 48);
        for (int lane = 0; lane < LANES; lane++)
            run_phase(3, lane, lane, 1, 1, 1);
        run_phase(4, 0, LANES - 1, 240, 1, 48);
        run_phase(5, 0, LANES - 1, 120, 4, 48);
        analyse();
        finish_run();
    end

    initial begin : watchdog
        wait (settings_ready);
        #(period_ns * 100000.0);
        bench_fail("watchdog: latency run did not finish in 100000 cycles");
        finish_run();
    end

endmodule
