// ============================================================================
// kotare_cmp_tb.sv
// Self-checking top-level testbench of Kotare-CMP
// ============================================================================

`timescale 1ns / 1ps

module kotare_cmp_tb;

    import cmp_model_pkg::*;
    import cmp_bench_pkg::*;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    localparam int LANES        = 4;
    localparam int IDLE_DEFAULT = 64;

    localparam bit [11:0] ADDR_ID         = 12'h000;
    localparam bit [11:0] ADDR_SCRATCH    = 12'h004;
    localparam bit [11:0] ADDR_BRIDGE     = 12'h008;
    localparam bit [11:0] ADDR_CTRL       = 12'h100;
    localparam bit [11:0] ADDR_IDLE_LIMIT = 12'h104;
    localparam bit [11:0] ADDR_STATUS     = 12'h108;
    localparam bit [11:0] ADDR_PAGES_SENT = 12'h10C;
    localparam bit [11:0] ADDR_LANE_BASE  = 12'h110;
    localparam bit [31:0] ID_VALUE        = 32'h4B43_0001;

    localparam int KIND_COMPRESS = 0;
    localparam int KIND_RANDOM   = 1;
    localparam int KIND_BURST    = 2;
    localparam int KIND_REPEAT   = 3;
    localparam int KIND_MIXED    = 4;
    localparam int KIND_EDGE     = 5;

    string     test_name      = "workload";
    int        seed           = 1;
    real       period_ns      = 1.0;
    real       hclk_phase_ns  = 0.137;
    bit        settings_ready = 0;
    cmp_random rng;
    cmp_random page_rng;
    cmp_random ahb_rng;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    logic clk     = 1'b0;
    logic hclk    = 1'b0;
    logic rst_n   = 1'b0;
    logic hresetn = 1'b0;

    // The AHB clock phase depends on the seed and never lines up with a core
    // clock edge.
    initial begin : settings
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        hclk_phase_ns = 0.137 + 0.389 * real'(seed % 9);
        rng           = new(seed);
        page_rng      = new(seed + 1000);
        ahb_rng       = new(seed + 2000);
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
        #(hclk_phase_ns);
        forever begin
            hclk = 1'b1;
            #2.0;
            hclk = 1'b0;
            #2.0;
        end
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic         in_valid    [LANES];
    logic         in_ready    [LANES];
    logic [127:0] in_data     [LANES];
    logic [1:0]   in_keep     [LANES];
    logic         in_start    [LANES];
    logic [11:0]  in_crossing [LANES];

    logic         page_valid;
    logic         page_ready = 1'b1;
    logic [255:0] page_data;
    logic         page_last;

    logic         hsel   = 1'b0;
    logic [11:0]  haddr  = 12'd0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize  = 3'b010;
    logic [2:0]   hburst = 3'b000;
    logic [3:0]   hprot  = 4'b0011;
    logic [31:0]  hwdata = 32'd0;
    logic         hready;
    logic         hreadyout;
    logic [31:0]  hrdata;
    logic         hresp;

    logic         scan_en = 1'b0;
    logic [19:0]  scan_in = 20'd0;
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
        .page_ready   (page_ready),
        .page_data    (page_data),
        .page_last    (page_last),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hburst       (hburst),
        .hprot        (hprot),
        .hwdata       (hwdata),
        .hready       (hready),
        .hreadyout    (hreadyout),
        .hrdata       (hrdata),
        .hresp        (hresp),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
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
    } beat_t;

    cmp_lane_check lanes [LANES];
    beat_t         beat_queue [LANES][$];

    longint        cycle            = 0;
    int            reset_low        = 0;
    bit            core_live        = 0;
    int            since_release    = 0;
    bit            ready_seen [LANES];
    longint        objects_accepted = 0;
    longint        beats_accepted [LANES];
    longint        pages_sent       = 0;
    longint        pages_seen       = 0;
    int            idle_limit_now   = IDLE_DEFAULT;
    longint        reset_assert_cycle = 0;

    bit            page_half        = 0;
    logic [255:0]  page_low         = '0;
    bit            page_stalled     = 0;
    logic [255:0]  stalled_data     = '0;
    logic          stalled_last     = 1'b0;
    bit            page_hold        = 0;
    int            page_stall_percent = 0;
    int            page_burst_percent = 0;
    int            page_burst_left  = 0;

    logic [63:0]   template_object [LANES][64];
    bit [11:0]     crossing_next [LANES];

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            lanes[lane]          = new(lane);
            ready_seen[lane]     = 0;
            beats_accepted[lane] = 0;
            crossing_next[lane]  = 12'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Core clock edge: handshakes, drivers and page checks
    // ------------------------------------------------------------------------
    function automatic void start_epoch();
        for (int lane = 0; lane < LANES; lane++) begin
            lanes[lane].clear();
            ready_seen[lane] = 0;
        end
        page_half      = 0;
        page_stalled   = 0;
        pages_sent     = 0;
        idle_limit_now = IDLE_DEFAULT;
        core_live      = 1;
        since_release  = 0;
    endfunction

    function automatic void deliver_page(logic [511:0] page);
        int lane;
        if ($isunknown(page)) begin
            bench_fail("page holds unknown bits");
            return;
        end
        lane       = int'(page[449:448]);
        pages_seen = pages_seen + 1;
        lanes[lane].check_page(cycle, page, idle_limit_now);
    endfunction

    always @(posedge clk) begin : core_edge
        bit    accepted;
        beat_t beat;

        cycle     = cycle + 1;
        now_cycle = cycle;

        // Reset tracking
        if (!rst_n)
            reset_low = reset_low + 1;
        if (rst_n && reset_low > 0) begin
            start_epoch();
            reset_low = 0;
        end
        if (!rst_n && reset_low >= 8) begin
            core_live = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (in_ready[lane] !== 1'b0)
                    bench_fail($sformatf("in%0d_ready is %b in core reset", lane, in_ready[lane]));
            end
            if (page_valid !== 1'b0)
                bench_fail($sformatf("page_valid is %b in core reset", page_valid));
        end

        // Ready after the release
        if (core_live && rst_n) begin
            since_release = since_release + 1;
            for (int lane = 0; lane < LANES; lane++) begin
                if ($isunknown(in_ready[lane]))
                    bench_fail($sformatf("in%0d_ready is unknown", lane));
                if (in_ready[lane] === 1'b1)
                    ready_seen[lane] = 1;
                if (since_release == 8 && !ready_seen[lane])
                    bench_fail($sformatf("in%0d_ready not high within 8 cycles of the core reset release", lane));
            end
            if ($isunknown(page_valid))
                bench_fail("page_valid is unknown");
        end

        // Input streams
        for (int lane = 0; lane < LANES; lane++) begin
            accepted = core_live && in_valid[lane] && in_ready[lane] === 1'b1;
            if (accepted) begin
                lanes[lane].accept(cycle, in_start[lane], in_keep[lane], in_crossing[lane], in_data[lane]);
                objects_accepted     = objects_accepted + in_keep[lane][0] + in_keep[lane][1];
                beats_accepted[lane] = beats_accepted[lane] + 1;
            end
            if (core_live && ((in_valid[lane] && in_ready[lane] !== 1'b1) || !page_ready))
                lanes[lane].disturbance = lanes[lane].disturbance + 1;

            if (!in_valid[lane] || accepted) begin
                if (beat_queue[lane].size() > 0 && beat_queue[lane][0].gap > 0) begin
                    beat_queue[lane][0].gap = beat_queue[lane][0].gap - 1;
                    in_valid[lane] <= 1'b0;
                end else if (beat_queue[lane].size() > 0) begin
                    beat = beat_queue[lane].pop_front();
                    in_valid[lane]    <= 1'b1;
                    in_start[lane]    <= beat.start;
                    in_keep[lane]     <= beat.keep;
                    in_crossing[lane] <= beat.crossing;
                    in_data[lane]     <= beat.data;
                end else begin
                    in_valid[lane] <= 1'b0;
                end
            end
        end

        // Page stream
        if (core_live && page_stalled) begin
            if (page_valid !== 1'b1 || page_data !== stalled_data || page_last !== stalled_last)
                bench_fail("page stream changed while page_ready was low");
        end
        if (core_live && page_valid === 1'b1 && page_ready) begin
            if (!page_half) begin
                if (page_last !== 1'b0)
                    bench_fail("page_last high on beat 0");
                page_low  = page_data;
                page_half = 1;
            end else begin
                if (page_last !== 1'b1)
                    bench_fail("page_last low on beat 1");
                page_half  = 0;
                pages_sent = pages_sent + 1;
                deliver_page({page_data, page_low});
            end
        end
        page_stalled = core_live && page_valid === 1'b1 && !page_ready;
        stalled_data = page_data;
        stalled_last = page_last;

        if (page_hold) begin
            page_ready <= 1'b0;
        end else if (page_burst_left > 0) begin
            page_burst_left = page_burst_left - 1;
            page_ready <= 1'b0;
        end else if (page_burst_percent > 0 && page_rng.below(1000) < page_burst_percent) begin
            page_burst_left = page_rng.between(8, 48);
            page_ready <= 1'b0;
        end else begin
            page_ready <= !page_rng.chance(page_stall_percent);
        end
    end

    // ------------------------------------------------------------------------
    // AHB bus: other slaves, idle checks
    // ------------------------------------------------------------------------
    // The bench stands for the interconnect: hready follows the slave that
    // owns the data phase, which may be another slave with wait states.
    logic owner_us    = 1'b0;
    logic owner_other = 1'b0;
    logic other_ready = 1'b1;
    int   hreset_low  = 0;
    int   hreset_since = 0;
    bit   ahb_live    = 0;

    assign hready = owner_other ? other_ready : (owner_us ? hreadyout : 1'b1);

    always @(posedge hclk) begin : ahb_edge
        if (!hresetn) begin
            hreset_low   = hreset_low + 1;
            ahb_live     = 0;
            hreset_since = 0;
        end else begin
            hreset_low   = 0;
            ahb_live     = 1;
            hreset_since = hreset_since + 1;
        end
        if (!hresetn && hreset_low >= 3 && (hreadyout !== 1'b1 || hresp !== 1'b0))
            bench_fail($sformatf("hreadyout %b hresp %b in AHB reset", hreadyout, hresp));
        if (hresetn && ahb_live && !owner_us && (hreadyout !== 1'b1 || hresp !== 1'b0))
            bench_fail($sformatf("hreadyout %b hresp %b with no transfer", hreadyout, hresp));
    end

    // ------------------------------------------------------------------------
    // AHB master
    // ------------------------------------------------------------------------
    typedef struct {
        bit         ours;
        bit [11:0]  address;
        bit         write;
        bit [2:0]   size;
        bit [1:0]   trans;
        bit [31:0]  wdata;
        int         other_waits;
        bit [31:0]  rdata;
        bit         error;
        bit         done;
        int         data_cycles;
        int         address_age;
    } ahb_t;

    ahb_t ahb_list [$];
    bit   ahb_busy        = 0;
    bit   ahb_abandoned   = 0;
    bit   ahb_allow_waits = 0;

    function automatic ahb_t make_transfer(bit [11:0] address, bit write, bit [31:0] wdata,
                                           bit [2:0] size = 3'b010, bit ours = 1, int other_waits = 0);
        ahb_t transfer;
        transfer.ours          = ours;
        transfer.address       = address;
        transfer.write         = write;
        transfer.size          = size;
        transfer.trans         = 2'b10;
        transfer.wdata         = wdata;
        transfer.other_waits   = other_waits;
        transfer.rdata         = 32'd0;
        transfer.error         = 0;
        transfer.done          = 0;
        transfer.data_cycles   = 0;
        transfer.address_age   = 0;
        return transfer;
    endfunction

    task automatic ahb_present(int index);
        if (index < ahb_list.size()) begin
            hsel   = ahb_list[index].ours;
            haddr  = ahb_list[index].address;
            htrans = ahb_list[index].trans;
            hwrite = ahb_list[index].write;
            hsize  = ahb_list[index].size;
            hburst = 3'(ahb_rng.below(8));
            hprot  = 4'(ahb_rng.below(16));
        end else begin
            hsel   = ahb_rng.chance(30);
            htrans = 2'b00;
            haddr  = 12'(ahb_rng.below(4096));
            hwrite = ahb_rng.chance(50);
            hsize  = 3'(ahb_rng.below(8));
        end
    endtask

    // Runs ahb_list as back-to-back pipelined transfers. Outputs are sampled
    // at the falling edge and inputs driven just after the rising edge, so no
    // simulator can order the master against the slave within one edge. With
    // start_now the first address phase is driven at once.
    localparam real DRIVE_DELAY = 0.2;

    task automatic ahb_execute(bit start_now = 0);
        int          issue;
        int          active;
        bit          bus_ready;
        bit          error_first;
        int          waits_left;
        logic        sample_readyout;
        logic        sample_resp;
        logic [31:0] sample_rdata;

        if (ahb_busy)
            bench_fail("two AHB sequences at once");
        ahb_busy      = 1;
        ahb_abandoned = 0;
        issue         = 0;
        active        = -1;
        error_first   = 0;
        waits_left    = 0;
        if (!start_now) begin
            @(posedge hclk);
            #(DRIVE_DELAY);
        end
        ahb_present(issue);

        while (issue < ahb_list.size() || active >= 0) begin
            @(negedge hclk);
            bus_ready       = hready;
            sample_readyout = hreadyout;
            sample_resp     = hresp;
            sample_rdata    = hrdata;
            @(posedge hclk);
            if (!hresetn) begin
                #(DRIVE_DELAY);
                ahb_abandoned = 1;
                owner_us      = 1'b0;
                owner_other   = 1'b0;
                other_ready   = 1'b1;
                hsel          = 1'b0;
                htrans        = 2'b00;
                break;
            end
            #(DRIVE_DELAY);

            // Data phase
            if (active >= 0) begin
                ahb_list[active].data_cycles = ahb_list[active].data_cycles + 1;
                if (ahb_list[active].ours) begin
                    if ($isunknown({sample_readyout, sample_resp}))
                        bench_fail($sformatf("hreadyout %b hresp %b unknown at %h", sample_readyout, sample_resp,
                                             ahb_list[active].address));
                    if (sample_readyout === 1'b1) begin
                        ahb_list[active].done  = 1;
                        ahb_list[active].error = sample_resp;
                        ahb_list[active].rdata = sample_rdata;
                        if (sample_resp && !error_first)
                            bench_fail($sformatf("ERROR at %h without its first cycle", ahb_list[active].address));
                        if (!sample_resp && error_first)
                            bench_fail($sformatf("ERROR at %h ended as OKAY", ahb_list[active].address));
                        if (!ahb_list[active].write && !sample_resp && $isunknown(sample_rdata))
                            bench_fail($sformatf("hrdata unknown at %h", ahb_list[active].address));
                    end else if (sample_resp === 1'b1) begin
                        error_first = 1;
                    end else if (error_first) begin
                        bench_fail($sformatf("ERROR at %h dropped before its second cycle", ahb_list[active].address));
                    end
                end else if (bus_ready) begin
                    ahb_list[active].done = 1;
                end
            end

            // Address phase
            if (bus_ready) begin
                // The slave may hold a transfer that comes while its own
                // synchronized reset is still asserted, just after hresetn rises.
                if (active >= 0 && ahb_list[active].ours && !ahb_list[active].error && !ahb_allow_waits
                    && ahb_list[active].address_age >= 4
                    && ahb_list[active].address < 12'h100 && ahb_list[active].size == 3'b010
                    && ahb_list[active].data_cycles != 1)
                    bench_fail($sformatf("wait states at hclk-domain address %h", ahb_list[active].address));
                error_first = 0;
                if (issue < ahb_list.size()) begin
                    active = issue;
                    issue  = issue + 1;
                    ahb_list[active].address_age   = hreset_since;
                    hwdata      = ahb_list[active].wdata;
                    owner_us    = ahb_list[active].ours;
                    owner_other = !ahb_list[active].ours;
                    waits_left  = ahb_list[active].other_waits;
                    other_ready = (waits_left == 0);
                end else begin
                    active      = -1;
                    owner_us    = 1'b0;
                    owner_other = 1'b0;
                    other_ready = 1'b1;
                    hwdata      = ahb_rng.next();
                end
                ahb_present(issue);
            end else if (active >= 0 && !ahb_list[active].ours) begin
                waits_left  = waits_left - 1;
                other_ready = (waits_left <= 0);
            end
        end
        ahb_busy = 0;
    endtask

    task automatic ahb_single(input bit [11:0] address, input bit write, input bit [31:0] wdata,
                              input bit [2:0] size, output bit [31:0] rdata, output bit error,
                              input bit start_now = 0);
        ahb_list.delete();
        ahb_list.push_back(make_transfer(address, write, wdata, size));
        ahb_execute(start_now);
        rdata = ahb_list[0].rdata;
        error = ahb_list[0].error;
        if (!ahb_abandoned && !ahb_list[0].done)
            bench_fail($sformatf("transfer at %h never completed", address));
    endtask

    task automatic reg_read(input bit [11:0] address, output bit [31:0] data, output bit error);
        ahb_single(address, 0, 32'd0, 3'b010, data, error);
    endtask

    task automatic reg_write(input bit [11:0] address, input bit [31:0] data, output bit error);
        bit [31:0] unused;
        ahb_single(address, 1, data, 3'b010, unused, error);
        if (!error && address == ADDR_IDLE_LIMIT)
            idle_limit_now = int'(data[15:0]);
    endtask

    task automatic read_expect(bit [11:0] address, bit [31:0] expected, string name);
        bit [31:0] data;
        bit        error;
        reg_read(address, data, error);
        if (error)
            bench_fail($sformatf("read of %s (%h) ended with ERROR", name, address));
        else if (data !== expected)
            bench_fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
    endtask

    task automatic write_okay(bit [11:0] address, bit [31:0] data, string name);
        bit error;
        reg_write(address, data, error);
        if (error)
            bench_fail($sformatf("write of %s (%h) ended with ERROR", name, address));
    endtask

    // PAGES_SENT while pages move: any count seen during the read is right
    task automatic read_pages_sent(string name);
        bit [31:0] data;
        bit        error;
        longint    low;
        low = pages_sent;
        reg_read(ADDR_PAGES_SENT, data, error);
        if (error || longint'(data) < low || longint'(data) > pages_sent)
            bench_fail($sformatf("%s reads %0d (error %0d), expected %0d to %0d", name, data, error, low, pages_sent));
    endtask

    task automatic request_flush(bit [3:0] mask);
        bit error;
        for (int lane = 0; lane < LANES; lane++) begin
            if (mask[lane])
                lanes[lane].flush_requests = lanes[lane].flush_requests + 1;
        end
        reg_write(ADDR_CTRL, 32'(mask), error);
        if (error)
            bench_fail("write of CTRL ended with ERROR");
    endtask

    // The first core-domain transfer after a core reset may end with ERROR
    // until the AHB side has seen the release, so BRIDGE is polled first.
    task automatic wait_bridge_ready();
        bit [31:0] data;
        bit        error;
        for (int poll = 0; poll < 64; poll++) begin
            reg_read(ADDR_BRIDGE, data, error);
            if (!error && data == 32'd0)
                return;
            if (error || data > 32'd1) begin
                bench_fail($sformatf("BRIDGE reads %h with error %0d", data, error));
                return;
            end
        end
        bench_fail("BRIDGE.CORE_RESET still set 64 reads after the core reset");
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    function automatic logic [63:0] set_field(logic [63:0] object, int field, int unsigned value);
        logic [63:0] mask;
        mask = ((64'd1 << FIELD_WIDTH[field]) - 1) << FIELD_LSB[field];
        return (object & ~mask) | ((64'(value) << FIELD_LSB[field]) & mask);
    endfunction

    function automatic logic [63:0] perturb(logic [63:0] base, int spread);
        logic [63:0] object;
        int          change;
        object = base;
        for (int field = 0; field < FIELDS; field++) begin
            change = (field == 5) ? 0 : rng.between(-spread, spread);
            if (field == 5 && rng.chance(10))
                change = 1;
            object = set_field(object, field, field_of(base, field) + change);
        end
        return object;
    endfunction

    // Objects near a fixed template per rank compress well. The first four
    // ranks of a BURST crossing swing far between crossings and escape.
    function automatic logic [63:0] make_object(int lane, int kind, int rank, bit [11:0] number);
        logic [63:0] object;
        int          swing;
        case (kind)
            KIND_RANDOM:
                return rng.next();
            KIND_REPEAT:
                return template_object[lane][rank % 64];
            KIND_BURST: begin
                object = perturb(template_object[lane][rank % 64], 1);
                if (rank < 4) begin
                    swing = number[0] ? 6 : -6;
                    for (int field = 0; field < 5; field++)
                        object = set_field(object, field, field_of(object, field) + swing);
                end
                return object;
            end
            KIND_MIXED: begin
                if (rng.chance(15))
                    return rng.next();
                return perturb(template_object[lane][rank % 64], rng.between(0, 6));
            end
            KIND_EDGE:
                return edge_object(lane, rank);
            default:
                return perturb(template_object[lane][rank % 64], 1);
        endcase
    endfunction

    // An EDGE object lies a few units off its rank's template in every field
    // but flags. The pt offset grows with pt and stays below 50, half the
    // smallest step between template ranks, so every crossing keeps falling
    // pt. These spreads code at about 2.55:1 once k has settled.
    localparam int EDGE_SPREAD [FIELDS] = '{8, 7, 7, 2, 2, 0};

    function automatic logic [63:0] edge_object(int lane, int rank);
        logic [63:0] object;
        int          spread;
        object = template_object[lane][rank % 64];
        for (int field = 0; field < FIELDS; field++) begin
            spread = EDGE_SPREAD[field];
            if (field == 0)
                spread = spread + int'(field_of(object, 0) >> 12);
            object = set_field(object, field, field_of(object, field) + rng.between(-spread, spread));
        end
        if (rng.chance(10))
            object = set_field(object, 5, field_of(object, 5) + 1);
        return object;
    endfunction

    function automatic void make_templates();
        logic [63:0] object;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int rank = 0; rank < 64; rank++) begin
                object = rng.next();
                object = set_field(object, 0, 16'hF000 - rank * 900 - rng.below(800));
                template_object[lane][rank] = object;
            end
        end
    endfunction

    function automatic void push_beat(int lane, bit start, bit [1:0] keep, bit [11:0] crossing,
                                      logic [127:0] data, int gap);
        beat_t beat;
        beat.start    = start;
        beat.keep     = keep;
        beat.crossing = crossing;
        beat.data     = data;
        beat.gap      = gap;
        beat_queue[lane].push_back(beat);
    endfunction

    // Queues one crossing. Dropped slots and non-start crossing numbers carry
    // junk, which the lane must ignore.
    function automatic void queue_crossing(int lane, int objects, int kind,
                                           int gap_percent = 0, int max_gap = 0, int empty_percent = 0);
        int          beats;
        int          left;
        bit [11:0]   number;
        bit [1:0]    keep;
        logic [63:0] slot0;
        logic [63:0] slot1;
        logic [63:0] junk;
        int          gap;
        number              = crossing_next[lane];
        crossing_next[lane] = crossing_next[lane] + 12'd1;
        beats               = (objects == 0) ? 1 : (objects + 1) / 2;
        for (int beat = 0; beat < beats; beat++) begin
            left  = objects - 2 * beat;
            keep  = (left >= 2) ? 2'b11 : (left == 1 ? 2'b01 : 2'b00);
            slot0 = keep[0] ? make_object(lane, kind, 2 * beat, number) : rng.next();
            slot1 = keep[1] ? make_object(lane, kind, 2 * beat + 1, number) : rng.next();
            gap   = (gap_percent > 0 && rng.chance(gap_percent)) ? rng.between(1, max_gap) : 0;
            if (beat > 0 && empty_percent > 0 && rng.chance(empty_percent)) begin
                junk = rng.next();
                push_beat(lane, 0, 2'b00, 12'(rng.next()), junk, gap);
            end
            push_beat(lane, beat == 0, keep, (beat == 0) ? number : 12'(rng.next()), {slot1, slot0}, gap);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------------
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic bit inputs_idle();
        for (int lane = 0; lane < LANES; lane++) begin
            if (beat_queue[lane].size() > 0 || in_valid[lane])
                return 0;
        end
        return 1;
    endfunction

    function automatic bit all_drained();
        if (page_half)
            return 0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (!lanes[lane].drained())
                return 0;
        end
        return 1;
    endfunction

    task automatic wait_inputs_idle(int limit = 400000);
        int waited;
        waited = 0;
        while (!inputs_idle()) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > limit) begin
                bench_fail("input streams never took all queued beats");
                end_run();
            end
        end
    endtask

    task automatic wait_drained(int limit, string what);
        int waited;
        waited = 0;
        while (!all_drained()) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > limit) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    if (!lanes[lane].drained())
                        bench_fail($sformatf("%s: lane %0d has %0d coded bits and %0d codes never delivered",
                                             what, lane, lanes[lane].undelivered_bits(),
                                             lanes[lane].expect_kind.size()));
                end
                end_run();
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task automatic drop_inputs();
        for (int lane = 0; lane < LANES; lane++) begin
            beat_queue[lane].delete();
            in_valid[lane] = 1'b0;
        end
    endtask

    // Asserts rst_n offset_ns after a clk edge and releases it on the edge
    // that ends cycle number 'cycles' of the reset.
    task automatic core_reset_assert(real offset_ns);
        @(posedge clk);
        #(offset_ns);
        rst_n = 1'b0;
        reset_assert_cycle = cycle;
        drop_inputs();
    endtask

    // With restart, a new crossing is queued one cycle early, so that its
    // first beat is offered in the first cycle after the release.
    task automatic core_reset_release_after(int cycles, bit restart = 0);
        repeat (cycles - 1) @(posedge clk);
        if (restart) begin
            #(period_ns / 4.0);
            for (int lane = 0; lane < LANES; lane++) begin
                crossing_next[lane] = 12'(rng.next());
                queue_crossing(lane, 40, KIND_COMPRESS);
            end
        end
        @(posedge clk);
        #(period_ns / 10.0);
        rst_n = 1'b1;
    endtask

    task automatic ahb_reset_assert(real offset_ns);
        @(posedge hclk);
        #(offset_ns);
        hresetn = 1'b0;
    endtask

    task automatic ahb_reset_release_after(int cycles);
        repeat (cycles) @(posedge hclk);
        #(DRIVE_DELAY / 2.0);
        hresetn = 1'b1;
    endtask

    // The AHB reset is released first and the core reset 32 clk cycles
    // later, both from time 0. The releases run in sequence because a fork
    // here is split apart by Verilator's function splitting and fails to
    // compile.
    task automatic power_on_resets();
        ahb_reset_release_after(8);
        core_reset_release_after(32);
        @(posedge clk);
        wait_bridge_ready();
    endtask

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    task automatic end_run();
        longint pages;
        longint objects;
        pages   = 0;
        objects = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            pages   = pages + lanes[lane].pages;
            objects = objects + lanes[lane].encoder.objects;
        end
        $display("run %s seed %0d: %0d cycles, %0d objects coded, %0d pages checked since the last core reset",
                 test_name, seed, cycle, objects, pages);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d mismatches in run %s", failures, test_name);
        $finish;
    endtask

    task automatic check_counters();
        for (int lane = 0; lane < LANES; lane++) begin
            read_expect(ADDR_LANE_BASE + 12'(16 * lane), 32'(lanes[lane].encoder.objects),
                        $sformatf("LANE%0d_OBJECTS", lane));
            read_expect(ADDR_LANE_BASE + 12'(16 * lane) + 12'h4, 32'(lanes[lane].encoder.stream.length),
                        $sformatf("LANE%0d_BITS", lane));
            read_expect(ADDR_LANE_BASE + 12'(16 * lane) + 12'h8, 32'(lanes[lane].encoder.escapes),
                        $sformatf("LANE%0d_ESCAPES", lane));
        end
        read_expect(ADDR_PAGES_SENT, 32'(pages_sent), "PAGES_SENT");
    endtask

    task automatic check_status_idle();
        bit [31:0] data;
        bit        error;
        reg_read(ADDR_STATUS, data, error);
        if (error)
            bench_fail("read of STATUS ended with ERROR");
        else if (data[24:16] != 9'd0 || data[8:0] > 9'd256 || data[8:0] < 9'd248 || data[15:9] != 0 || data[31:25] != 0)
            bench_fail($sformatf("STATUS reads %h at rest, expected QUEUED_PAGES 0 and FREE_PAGES 248 to 256", data));
    endtask

    task automatic finish_run();
        longint pages_before;
        page_stall_percent = 0;
        page_burst_percent = 0;
        page_hold          = 0;
        wait_inputs_idle();
        if (idle_limit_now == 0) begin
            wait_cycles(40);
            request_flush(4'hF);
        end
        wait_drained(40000, "end of run");
        for (int lane = 0; lane < LANES; lane++)
            lanes[lane].flush_requests = 0;
        pages_before = pages_seen;
        wait_cycles(300);
        if (pages_seen != pages_before)
            bench_fail($sformatf("%0d pages arrived after every bit was delivered", pages_seen - pages_before));
        check_counters();
        check_status_idle();
        end_run();
    endtask

    // ------------------------------------------------------------------------
    // Model self-check
    // ------------------------------------------------------------------------
    logic [255:0] vectors [0:127];

    task automatic model_check();
        cmp_encoder     encoder;
        cmp_encoder     mirror;
        cmp_decoder     decoder;
        cmp_coder_state state;
        logic [31:0]    code;
        int             length;
        bit             escape;
        int             kind;
        int             found [16];
        bit             ended;
        int             result;
        int             expected_kind  [$];
        logic [63:0]    expected_value [$];
        bit [1:0]       keep;
        logic [127:0]   data;
        bit [11:0]      number;

        for (int index = 0; index < 128; index++)
            vectors[index] = '0;
        for (int index = 0; index < 16; index++)
            found[index] = 0;
        $readmemh("tests/cases/cmp_code_vectors.hex", vectors);
        encoder = new();
        ended   = 0;

        // Worked codes
        for (int index = 0; index < 128 && !ended; index++) begin
            kind = int'(vectors[index][255:248]);
            found[kind % 16] = found[kind % 16] + 1;
            case (kind)
                1: begin
                    field_code(int'(vectors[index][247:240]), int'(vectors[index][239:224]),
                               zigzag(int'(vectors[index][247:240]), int'(vectors[index][239:224]),
                                      int'(vectors[index][223:208])),
                               int'(vectors[index][207:200]), code, length, escape);
                    if (length != int'(vectors[index][199:192]) || escape != vectors[index][184]
                        || (code & ((32'd1 << length) - 1)) != vectors[index][31:0])
                        bench_fail($sformatf("model: vector %0d gives code %h length %0d escape %0d",
                                             index, code, length, escape));
                end
                2: begin
                    if (parameter_k(int'(vectors[index][247:240]), int'(vectors[index][239:208]),
                                    int'(vectors[index][207:192])) != int'(vectors[index][191:184]))
                        bench_fail($sformatf("model: vector %0d gives the wrong k", index));
                end
                3: begin
                    if (marker_code(vectors[index][219:208]) != vectors[index][31:0]
                        || MARKER_BITS != int'(vectors[index][199:192]))
                        bench_fail($sformatf("model: vector %0d gives the wrong marker", index));
                end
                4: encoder.beat(vectors[index][240], vectors[index][233:232], vectors[index][219:208],
                                vectors[index][127:0]);
                5: begin
                    length = int'(vectors[index][215:208]);
                    for (int bit_index = 0; bit_index < length; bit_index++) begin
                        if (encoder.stream.get_bit(longint'(vectors[index][231:216]) + bit_index)
                            != vectors[index][bit_index])
                            bench_fail($sformatf("model: vector %0d differs at stream bit %0d", index, bit_index));
                    end
                    if (encoder.stream.length != length)
                        bench_fail($sformatf("model: vector stream is %0d bits, expected %0d",
                                             encoder.stream.length, length));
                end
                6: begin
                    state = new();
                    for (int update = 0; update < int'(vectors[index][223:208]); update++)
                        state.update(0, 0, int'(vectors[index][239:224]));
                    if (state.sum[0][0] != int'(vectors[index][207:176])
                        || state.count[0][0] != int'(vectors[index][175:160]))
                        bench_fail($sformatf("model: vector %0d gives A %0d N %0d", index,
                                             state.sum[0][0], state.count[0][0]));
                end
                14: ended = 1;
                default: bench_fail($sformatf("model: vector %0d has kind %0d", index, kind));
            endcase
        end
        if (!ended || found[1] == 0 || found[2] == 0 || found[3] == 0 || found[4] == 0 || found[5] == 0)
            bench_fail("model: tests/cases/cmp_code_vectors.hex missing or incomplete");

        // Round trip of a random stream
        encoder = new();
        mirror  = new();
        decoder = new();
        number  = 12'(rng.next());
        keep = 2'b11;
        for (int beat = 0; beat < 600; beat++) begin
            bit start;
            start = rng.chance(8) || beat == 0 || keep == 2'b01;
            keep  = rng.chance(80) ? 2'b11 : (rng.chance(50) ? 2'b01 : 2'b00);
            data[127:64] = make_object(0, rng.below(2) ? KIND_RANDOM : KIND_COMPRESS, beat % 64, number);
            data[63:0]   = make_object(0, KIND_MIXED, beat % 64, number);
            if (start)
                number = number + 12'(rng.between(1, 3));
            if (rng.chance(5))
                for (int field = 0; field < FIELDS; field++)
                    data[63:0] = set_field(data[63:0], field, field_of(data[63:0], field) ^ (1 << (FIELD_WIDTH[field] - 1)));
            encoder.beat(start, keep, number, data);
            if (start) begin
                expected_kind.push_back(DECODE_MARKER);
                expected_value.push_back(64'(number));
            end
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (keep[slot]) begin
                    expected_kind.push_back(DECODE_OBJECT);
                    expected_value.push_back(data[64 * slot +: 64]);
                end
            end
        end
        for (longint position = 0; position < encoder.stream.length; position += 64) begin
            length = (encoder.stream.length - position < 64) ? int'(encoder.stream.length - position) : 64;
            decoder.push_bits(encoder.stream.get_bits(position, length), length);
            forever begin
                result = decoder.step();
                if (result == DECODE_MORE)
                    break;
                if (result == DECODE_ERROR || expected_kind.size() == 0) begin
                    bench_fail($sformatf("model: round trip decoder stopped: %s", decoder.error_text));
                    return;
                end
                if (result != expected_kind[0]
                    || (result == DECODE_MARKER && 64'(decoder.crossing) != expected_value[0])
                    || (result == DECODE_OBJECT && decoder.object != expected_value[0])) begin
                    bench_fail($sformatf("model: round trip mismatch, %0d codes left", expected_kind.size()));
                    return;
                end
                void'(expected_kind.pop_front());
                void'(expected_value.pop_front());
            end
        end
        if (expected_kind.size() != 0 || decoder.pending())
            bench_fail($sformatf("model: round trip left %0d codes undecoded", expected_kind.size()));
    endtask

    // Compression of the workload data, from the model alone
    task automatic workload_ratio();
        cmp_encoder  encoder;
        longint      previous;
        longint      start_bits;
        logic [63:0] slot0;
        logic [63:0] slot1;
        encoder    = new(0);
        start_bits = 0;
        for (int crossing = 0; crossing < 60; crossing++) begin
            for (int beat = 0; beat < 24; beat++) begin
                previous = encoder.stream.length;
                slot0 = make_object(0, KIND_BURST, 2 * beat, 12'(crossing));
                slot1 = make_object(0, KIND_BURST, 2 * beat + 1, 12'(crossing));
                encoder.beat(beat == 0, 2'b11, 12'(crossing), {slot1, slot0});
                if (beat < 2)
                    start_bits = start_bits + encoder.stream.length - previous;
            end
        end
        $display("model: workload data codes %0d objects in %0d bits, ratio %0.3f, %0d escapes, %0d bits in the first two beats of a crossing",
                 encoder.objects, encoder.stream.length,
                 64.0 * real'(encoder.objects) / real'(encoder.stream.length), encoder.escapes, start_bits / 60);
    endtask

    // ------------------------------------------------------------------------
    // Workload
    // ------------------------------------------------------------------------
    task automatic test_workload();
        longint start_count;
        longint start_cycle;
        longint figure;
        longint objects;
        longint bits;
        real    ratio;
        for (int crossing = 0; crossing < 340; crossing++)
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, 48, KIND_BURST);

        wait_cycles(2000);
        start_count = objects_accepted;
        start_cycle = cycle;
        wait_cycles(5000);
        figure = (objects_accepted - start_count) * 1000 / (cycle - start_cycle);
        $display("FIGURE objects_per_kcycle %0d", figure);

        wait_inputs_idle();
        objects = 0;
        bits    = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            objects = objects + lanes[lane].encoder.objects;
            bits    = bits + lanes[lane].encoder.stream.length;
        end
        ratio = 64.0 * real'(objects) / real'(bits);
        $display("workload: %0d objects in %0d coded bits, compression ratio %0.3f", objects, bits, ratio);
        if (ratio < 2.5)
            bench_fail($sformatf("workload stream compresses only %0.3f:1", ratio));
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Full rate at the 5:2 edge
    // ------------------------------------------------------------------------
    localparam real EDGE_RATIO_LOW  = 2.50;
    localparam real EDGE_RATIO_HIGH = 2.60;
    localparam int  EDGE_BEATS      = 24;

    bit     edge_watch  = 0;
    longint edge_cycles = 0;
    int     edge_position [LANES];
    longint edge_stalls   [LANES][EDGE_BEATS];
    longint edge_first    [LANES];
    longint edge_last     [LANES];

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int beat = 0; beat < EDGE_BEATS; beat++)
                edge_stalls[lane][beat] = 0;
            edge_position[lane] = 0;
            edge_first[lane]    = -1;
            edge_last[lane]     = -1;
        end
    end

    // Stalls in the window, by window cycle and by the offered beat's
    // position in its crossing
    always @(posedge clk) begin : edge_stall_log
        int position;
        if (edge_watch)
            edge_cycles = edge_cycles + 1;
        for (int lane = 0; lane < LANES; lane++) begin
            position = in_start[lane] ? 0 : edge_position[lane];
            if (in_valid[lane] && in_ready[lane] === 1'b1) begin
                edge_position[lane] = position + 1;
            end else if (edge_watch && in_valid[lane]) begin
                edge_stalls[lane][position % EDGE_BEATS] = edge_stalls[lane][position % EDGE_BEATS] + 1;
                if (edge_first[lane] < 0)
                    edge_first[lane] = edge_cycles;
                edge_last[lane] = edge_cycles;
            end
        end
    end

    task automatic test_workload_edge();
        longint start_count;
        longint start_cycle;
        longint start_objects [LANES];
        longint start_bits    [LANES];
        longint figure;
        longint objects;
        longint bits;
        longint stalls        [LANES];
        real    ratio         [LANES];
        string  positions;

        for (int crossing = 0; crossing < 110; crossing++)
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, 48, KIND_EDGE);

        // The first crossing codes against zero and drives k far above the
        // residuals. The lanes may stall until k has come down, so the window
        // and its ratio start after that.
        wait_cycles(400);
        for (int lane = 0; lane < LANES; lane++) begin
            start_objects[lane] = lanes[lane].encoder.objects;
            start_bits[lane]    = lanes[lane].encoder.stream.length;
        end
        start_count = objects_accepted;
        start_cycle = cycle;
        edge_watch  = 1;
        wait_cycles(2000);
        edge_watch  = 0;
        figure = (objects_accepted - start_count) * 1000 / (cycle - start_cycle);
        $display("FIGURE objects_per_kcycle %0d", figure);

        // Window ratio and stalls of each lane, all printed before any check
        for (int lane = 0; lane < LANES; lane++) begin
            objects      = lanes[lane].encoder.objects - start_objects[lane];
            bits         = lanes[lane].encoder.stream.length - start_bits[lane];
            ratio[lane]  = (bits > 0) ? 64.0 * real'(objects) / real'(bits) : 0.0;
            stalls[lane] = 0;
            positions    = "";
            for (int beat = 0; beat < EDGE_BEATS; beat++) begin
                stalls[lane] = stalls[lane] + edge_stalls[lane][beat];
                if (edge_stalls[lane][beat] > 0)
                    positions = {positions, $sformatf(" %0d:%0d", beat, edge_stalls[lane][beat])};
            end
            $display("workload_edge: lane %0d codes %0d objects in %0d bits, compression ratio %0.3f, %0d stall cycles",
                     lane, objects, bits, ratio[lane], stalls[lane]);
            if (stalls[lane] > 0)
                $display("workload_edge: lane %0d stalls from window cycle %0d to %0d, by beat of the crossing%s",
                         lane, edge_first[lane], edge_last[lane], positions);
        end

        for (int lane = 0; lane < LANES; lane++) begin
            if (ratio[lane] < EDGE_RATIO_LOW || ratio[lane] > EDGE_RATIO_HIGH)
                bench_fail($sformatf("lane %0d stream compresses %0.3f:1, outside %0.2f to %0.2f",
                                     lane, ratio[lane], EDGE_RATIO_LOW, EDGE_RATIO_HIGH));
            if (stalls[lane] > 0)
                bench_fail($sformatf("in%0d_ready stalled %0d cycles at the 5:2 edge", lane, stalls[lane]));
            if (beat_queue[lane].size() == 0)
                bench_fail($sformatf("lane %0d ran out of beats inside the window", lane));
        end
        if (figure < 8000)
            bench_fail($sformatf("%0d objects per 1000 cycles at the 5:2 edge, expected 8000", figure));

        wait_inputs_idle();
        objects = 0;
        bits    = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            objects = objects + lanes[lane].encoder.objects;
            bits    = bits + lanes[lane].encoder.stream.length;
        end
        $display("workload_edge: %0d objects in %0d coded bits over the whole run, compression ratio %0.3f",
                 objects, bits, 64.0 * real'(objects) / real'(bits));
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Incompressible data with gaps and page stalls
    // ------------------------------------------------------------------------
    task automatic test_random();
        page_stall_percent = 20;
        page_burst_percent = 4;
        for (int crossing = 0; crossing < 70; crossing++)
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, rng.between(0, 60), KIND_RANDOM, 20, 6);
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Page buffer full
    // ------------------------------------------------------------------------
    task automatic test_backpressure();
        longint    accepted_before [LANES];
        bit [31:0] data;
        bit        error;

        page_hold = 1;
        for (int crossing = 0; crossing < 30; crossing++)
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, 48, KIND_RANDOM);
        wait_cycles(1500);

        // Every page is taken and every lane is held
        reg_read(ADDR_STATUS, data, error);
        if (error || data[8:0] != 9'd0 || data[24:16] < 9'd248 || data[24:16] > 9'd256)
            bench_fail($sformatf("STATUS reads %h (error %0d) with the page buffer full", data, error));
        for (int lane = 0; lane < LANES; lane++)
            accepted_before[lane] = beats_accepted[lane];
        wait_cycles(300);
        for (int lane = 0; lane < LANES; lane++) begin
            if (beats_accepted[lane] != accepted_before[lane])
                bench_fail($sformatf("lane %0d accepted %0d beats with the page buffer full", lane,
                                     beats_accepted[lane] - accepted_before[lane]));
            if (beat_queue[lane].size() == 0)
                bench_fail($sformatf("lane %0d ran out of beats before the page buffer filled", lane));
        end

        page_hold = 0;
        wait_cycles(2000);
        page_stall_percent = 10;
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Crossing boundaries
    // ------------------------------------------------------------------------
    task automatic test_crossings();
        logic [63:0] junk;
        int sizes [] = '{1, 1, 2, 0, 0, 0, 1, 3, 49, 49, 48, 130, 130, 10, 200, 128, 129, 127, 64, 1, 0, 65, 66};

        // Objects before the first start beat belong to a crossing of their own
        for (int lane = 0; lane < LANES; lane++) begin
            push_beat(lane, 0, 2'b11, 12'(rng.next()),
                      {make_object(lane, KIND_REPEAT, 1, 0), make_object(lane, KIND_REPEAT, 0, 0)}, 0);
            junk = rng.next();
            push_beat(lane, 0, 2'b01, 12'(rng.next()), {junk, make_object(lane, KIND_REPEAT, 2, 0)}, 0);
            crossing_next[lane] = 12'(rng.next());
        end

        foreach (sizes[index])
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, sizes[index], (lane % 2) ? KIND_REPEAT : KIND_COMPRESS, 5, 3, 5);

        // Crossing number wrap and gaps
        for (int lane = 0; lane < LANES; lane++) begin
            crossing_next[lane] = 12'hFFD;
            for (int crossing = 0; crossing < 6; crossing++)
                queue_crossing(lane, 3 + lane, KIND_REPEAT);
            crossing_next[lane] = crossing_next[lane] + 12'd700;
            queue_crossing(lane, 5, KIND_REPEAT);
        end

        // Short crossings back to back
        for (int crossing = 0; crossing < 60; crossing++)
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, rng.between(0, 3), KIND_COMPRESS);
        wait_inputs_idle();

        // Long crossings after a pause, with empty beats inside
        wait_cycles(200);
        for (int crossing = 0; crossing < 4; crossing++)
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, 140 + 10 * lane, KIND_REPEAT, 0, 0, 10);
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Escapes and the cap on k
    // ------------------------------------------------------------------------
    task automatic test_escapes();
        logic [63:0] object [2];
        int          field;
        int unsigned value;
        int          width;

        // One large residual a object, moving through every field and sign
        for (int crossing = 0; crossing < 30; crossing++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                push_beat(lane, 1, 2'b00, crossing_next[lane], rng.next(), 0);
                for (int beat = 0; beat < 8; beat++) begin
                    for (int slot = 0; slot < 2; slot++) begin
                        object[slot] = template_object[lane][2 * beat + slot];
                        field        = (crossing + beat + 3 * slot + lane) % FIELDS;
                        width        = FIELD_WIDTH[field];
                        case ((crossing + beat) % 4)
                            0: value = field_of(object[slot], field) + rng.between(8, 200);
                            1: value = field_of(object[slot], field) - rng.between(8, 200);
                            2: value = field_of(object[slot], field) ^ (1 << (width - 1));
                            default: value = rng.below(1 << width);
                        endcase
                        object[slot] = set_field(object[slot], field, value);
                    end
                    push_beat(lane, 0, 2'b11, 12'(rng.next()), {object[1], object[0]}, 0);
                end
                crossing_next[lane] = crossing_next[lane] + 12'd1;
            end
        end

        // Every field swings by half its range between crossings, so k
        // climbs to its cap of w - 1
        for (int crossing = 0; crossing < 30; crossing++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                push_beat(lane, 1, 2'b00, crossing_next[lane], rng.next(), 0);
                for (int beat = 0; beat < 6; beat++) begin
                    for (int slot = 0; slot < 2; slot++) begin
                        object[slot] = template_object[lane][2 * beat + slot];
                        if (crossing % 2 == 1)
                            for (field = 0; field < FIELDS; field++)
                                object[slot] = set_field(object[slot], field,
                                                         field_of(object[slot], field) ^ (1 << (FIELD_WIDTH[field] - 1)));
                    end
                    push_beat(lane, 0, 2'b11, 12'(rng.next()), {object[1], object[0]}, 0);
                end
                crossing_next[lane] = crossing_next[lane] + 12'd1;
            end
        end

        // Back to small residuals
        for (int crossing = 0; crossing < 20; crossing++)
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, 20, KIND_COMPRESS);
        wait_inputs_idle();

        for (int lane = 0; lane < LANES; lane++) begin
            for (field = 0; field < FIELDS; field++) begin
                if (lanes[lane].encoder.field_escapes[field] == 0)
                    bench_fail($sformatf("lane %0d field %0d never escaped", lane, field));
                if (!lanes[lane].encoder.k_capped[field])
                    bench_fail($sformatf("lane %0d field %0d never reached k = w - 1", lane, field));
            end
        end
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Flush and idle close
    // ------------------------------------------------------------------------
    // Builds the next object of a slot from its reference, with extra bits
    // added by raising the quotient of each field in turn. The length then
    // follows from the engine state alone.
    function automatic int extra_capacity(int lane, int slot);
        int total;
        int limit;
        total = 0;
        for (int field = 0; field < FIELDS; field++) begin
            limit = ((1 << FIELD_WIDTH[field]) - 1) >> lanes[lane].encoder.state.k_of(slot, field);
            total = total + ((limit < ESCAPE_LIMIT - 1) ? limit : ESCAPE_LIMIT - 1);
        end
        return total;
    endfunction

    function automatic int plain_length(int lane, int slot);
        int total;
        total = 0;
        for (int field = 0; field < FIELDS; field++)
            total = total + 1 + lanes[lane].encoder.state.k_of(slot, field);
        return total;
    endfunction

    function automatic logic [63:0] object_of_length(int lane, int slot, int extra);
        logic [63:0] reference;
        logic [63:0] object;
        int          k;
        int          limit;
        int          quotient;
        reference = lanes[lane].encoder.references.reference(slot);
        object    = reference;
        for (int field = 0; field < FIELDS; field++) begin
            k        = lanes[lane].encoder.state.k_of(slot, field);
            limit    = ((1 << FIELD_WIDTH[field]) - 1) >> k;
            quotient = (extra < ESCAPE_LIMIT - 1) ? extra : ESCAPE_LIMIT - 1;
            if (quotient > limit)
                quotient = limit;
            object = set_field(object, field, unzigzag(FIELD_WIDTH[field], quotient << k, field_of(reference, field)));
            extra  = extra - quotient;
        end
        return object;
    endfunction

    // Adds beats to one lane until its open page holds exactly target bits,
    // then stops. The lane must be at rest with an empty page.
    task automatic fill_page_to(int lane, int target);
        longint      need;
        logic [63:0] object [2];
        int          plain  [2];
        int          spare  [2];
        int          extra  [2];
        bit [1:0]    keep;
        bit          last;

        if (!lanes[lane].drained())
            bench_fail($sformatf("lane %0d not at rest before a page fill", lane));
        push_beat(lane, 1, 2'b00, crossing_next[lane], rng.next(), 0);
        crossing_next[lane] = crossing_next[lane] + 12'd1;
        wait_inputs_idle();
        forever begin
            need = lanes[lane].page_start + target - lanes[lane].encoder.stream.length;
            if (need == 0)
                break;
            for (int slot = 0; slot < 2; slot++) begin
                plain[slot] = plain_length(lane, slot);
                spare[slot] = extra_capacity(lane, slot);
                extra[slot] = 0;
            end
            last = 1;
            if (need >= plain[0] && need <= plain[0] + spare[0]) begin
                keep     = 2'b01;
                extra[0] = int'(need) - plain[0];
            end else if (need >= plain[0] + plain[1] && need <= plain[0] + plain[1] + spare[0] + spare[1]) begin
                keep     = 2'b11;
                extra[0] = (int'(need) - plain[0] - plain[1] < spare[0]) ? int'(need) - plain[0] - plain[1] : spare[0];
                extra[1] = int'(need) - plain[0] - plain[1] - extra[0];
            end else if (need > plain[0] + plain[1] + spare[0] + spare[1]) begin
                keep = 2'b11;
                last = 0;
            end else begin
                bench_fail($sformatf("page fill of lane %0d cannot add exactly %0d bits", lane, need));
                return;
            end
            object[0] = object_of_length(lane, 0, extra[0]);
            object[1] = keep[1] ? object_of_length(lane, 1, extra[1]) : rng.next();
            if (lanes[lane].encoder.object_length(0, object[0]) != plain[0] + extra[0]
                || (keep[1] && lanes[lane].encoder.object_length(1, object[1]) != plain[1] + extra[1]))
                bench_fail("page fill object has an unexpected length");
            push_beat(lane, 0, keep, 12'(rng.next()), {object[1], object[0]}, 0);
            wait_inputs_idle();
            if (last) begin
                if (lanes[lane].page_start + target != lanes[lane].encoder.stream.length)
                    bench_fail($sformatf("page fill of lane %0d missed %0d bits", lane, target));
                break;
            end
        end
    endtask

    task automatic expect_last_page(int lane, int valid_bits, bit flush, bit idle, string what);
        if (lanes[lane].last_valid_bits != valid_bits || lanes[lane].last_flush != flush
            || lanes[lane].last_idle != idle)
            bench_fail($sformatf("%s: lane %0d last page has VALID_BITS %0d FLUSH %0d IDLE %0d, expected %0d %0d %0d",
                                 what, lane, lanes[lane].last_valid_bits, lanes[lane].last_flush,
                                 lanes[lane].last_idle, valid_bits, flush, idle));
    endtask

    task automatic test_flush();
        int     targets [] = '{128, 256, 384, 448, 200};
        longint      pages_before;
        longint      flush_before [LANES];
        logic [63:0] slot0;
        logic [63:0] slot1;

        // Pages that end on a pair boundary, closed by the idle time
        foreach (targets[index]) begin
            for (int lane = 0; lane < LANES; lane++)
                fill_page_to(lane, targets[index]);
            wait_drained(2000, "idle close of a filled page");
            for (int lane = 0; lane < LANES; lane++)
                expect_last_page(lane, targets[index], 0, targets[index] < 448, "idle close");
        end

        // The same closed by a flush, with the idle close off
        write_okay(ADDR_IDLE_LIMIT, 32'd0, "IDLE_LIMIT");
        foreach (targets[index]) begin
            for (int lane = 0; lane < LANES; lane++)
                fill_page_to(lane, targets[index]);
            pages_before = pages_seen;
            wait_cycles(150);
            if (targets[index] < 448 && pages_seen != pages_before)
                bench_fail("a page closed with the idle close off and no flush");
            request_flush(4'hF);
            wait_drained(2000, "flush of a filled page");
            for (int lane = 0; lane < LANES; lane++) begin
                expect_last_page(lane, targets[index], targets[index] < 448, 0, "flush");
                lanes[lane].flush_requests = 0;
            end
        end

        // Flush of empty pages
        pages_before = pages_seen;
        request_flush(4'hF);
        request_flush(4'h5);
        wait_cycles(300);
        if (pages_seen != pages_before)
            bench_fail("a flush of an empty page sent a page");
        for (int lane = 0; lane < LANES; lane++)
            lanes[lane].flush_requests = 0;

        // Flush request swept across a beat, lane L offset by 8 L cycles
        for (int offset = 0; offset < 16; offset++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                queue_crossing(lane, 6, KIND_COMPRESS);
                flush_before[lane] = lanes[lane].flush_pages;
            end
            wait_inputs_idle();
            wait_cycles(20);
            for (int lane = 0; lane < LANES; lane++) begin
                slot1 = make_object(lane, KIND_COMPRESS, 7, 0);
                slot0 = make_object(lane, KIND_COMPRESS, 6, 0);
                push_beat(lane, 0, 2'b11, 12'(rng.next()), {slot1, slot0}, offset + 2 * lane);
            end
            request_flush(4'hF);
            wait_inputs_idle();
            wait_cycles(60);
            request_flush(4'hF);
            wait_drained(3000, "flush swept across a beat");
            for (int lane = 0; lane < LANES; lane++) begin
                if (lanes[lane].flush_pages == flush_before[lane])
                    bench_fail($sformatf("lane %0d: no FLUSH page in sweep step %0d", lane, offset));
                lanes[lane].flush_requests = 0;
            end
        end

        // Flush requests inside steady traffic
        for (int lane = 0; lane < LANES; lane++)
            for (int crossing = 0; crossing < 12; crossing++)
                queue_crossing(lane, 24, KIND_COMPRESS);
        for (int request = 0; request < 10; request++) begin
            wait_cycles(rng.between(5, 30));
            request_flush(4'(rng.between(1, 15)));
        end
        wait_inputs_idle();
        wait_cycles(40);
        request_flush(4'hF);
        wait_drained(4000, "flush inside traffic");
        for (int lane = 0; lane < LANES; lane++)
            lanes[lane].flush_requests = 0;

        // Idle close swept across a beat, with a short idle time
        write_okay(ADDR_IDLE_LIMIT, 32'd16, "IDLE_LIMIT");
        for (int offset = 0; offset < 32; offset++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                queue_crossing(lane, 4, KIND_COMPRESS);
                slot1 = make_object(lane, KIND_COMPRESS, 5, 0);
                slot0 = make_object(lane, KIND_COMPRESS, 4, 0);
                push_beat(lane, 0, 2'b11, 12'(rng.next()), {slot1, slot0}, 4 + offset + (lane % 2));
            end
            wait_inputs_idle();
            wait_drained(3000, "idle close swept across a beat");
        end

        // Idle close and flush together
        for (int offset = 0; offset < 8; offset++) begin
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, 5, KIND_COMPRESS);
            wait_inputs_idle();
            wait_cycles(offset);
            request_flush(4'hF);
            wait_drained(3000, "idle close and flush together");
            for (int lane = 0; lane < LANES; lane++)
                lanes[lane].flush_requests = 0;
        end
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    task automatic test_registers();
        bit [31:0] data;
        bit        error;
        bit [31:0] scratch;
        bit [11:0] unmapped [] = '{12'h00C, 12'h010, 12'h0FC, 12'h11C, 12'h12C, 12'h13C, 12'h14C,
                                   12'h150, 12'h1FC, 12'h200, 12'h800, 12'hFFC};

        // Reset values
        read_expect(ADDR_ID, ID_VALUE, "ID");
        read_expect(ADDR_SCRATCH, 32'd0, "SCRATCH");
        read_expect(ADDR_BRIDGE, 32'd0, "BRIDGE");
        read_expect(ADDR_CTRL, 32'd0, "CTRL");
        read_expect(ADDR_IDLE_LIMIT, 32'(IDLE_DEFAULT), "IDLE_LIMIT");
        read_expect(ADDR_PAGES_SENT, 32'd0, "PAGES_SENT");
        check_status_idle();
        check_counters();

        // Read and write
        scratch = rng.next();
        write_okay(ADDR_SCRATCH, scratch, "SCRATCH");
        read_expect(ADDR_SCRATCH, scratch, "SCRATCH");
        write_okay(ADDR_IDLE_LIMIT, 32'h0000_ABCD, "IDLE_LIMIT");
        read_expect(ADDR_IDLE_LIMIT, 32'h0000_ABCD, "IDLE_LIMIT");
        write_okay(ADDR_IDLE_LIMIT, 32'd100, "IDLE_LIMIT");
        read_expect(ADDR_IDLE_LIMIT, 32'd100, "IDLE_LIMIT");
        read_expect(12'h003, ID_VALUE, "ID at byte offset 3");
        read_expect(12'h106, 32'd100, "IDLE_LIMIT at byte offset 2");

        // Read-only registers ignore writes
        reg_write(ADDR_ID, 32'h1234_5678, error);
        read_expect(ADDR_ID, ID_VALUE, "ID after a write");
        reg_write(ADDR_PAGES_SENT, 32'h55, error);
        read_expect(ADDR_PAGES_SENT, 32'd0, "PAGES_SENT after a write");

        // Unmapped addresses
        foreach (unmapped[index]) begin
            reg_write(unmapped[index], 32'hFFFF_FFFF, error);
            if (error)
                bench_fail($sformatf("write of unmapped %h ended with ERROR", unmapped[index]));
            read_expect(unmapped[index], 32'd0, "unmapped address");
        end
        read_expect(ADDR_SCRATCH, scratch, "SCRATCH after unmapped writes");
        read_expect(ADDR_IDLE_LIMIT, 32'd100, "IDLE_LIMIT after unmapped writes");

        // Transfers other than words
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            ahb_single(ADDR_SCRATCH, 1, ~scratch, 3'(size), data, error);
            if (!error)
                bench_fail($sformatf("hsize %0d write to SCRATCH ended with OKAY", size));
            ahb_single(ADDR_IDLE_LIMIT, 1, 32'd7, 3'(size), data, error);
            if (!error)
                bench_fail($sformatf("hsize %0d write to IDLE_LIMIT ended with OKAY", size));
            ahb_single(ADDR_ID, 0, 32'd0, 3'(size), data, error);
            if (!error)
                bench_fail($sformatf("hsize %0d read of ID ended with OKAY", size));
        end
        read_expect(ADDR_SCRATCH, scratch, "SCRATCH after non-word writes");
        read_expect(ADDR_IDLE_LIMIT, 32'd100, "IDLE_LIMIT after non-word writes");

        // Traffic, then back-to-back transfers across both domains, with
        // other slaves stretching hready between them
        for (int crossing = 0; crossing < 40; crossing++)
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, rng.between(10, 48), KIND_MIXED, 10, 4);
        for (int round = 0; round < 12; round++) begin
            ahb_list.delete();
            scratch = rng.next();
            ahb_list.push_back(make_transfer(ADDR_SCRATCH, 1, scratch));
            ahb_list.push_back(make_transfer(ADDR_SCRATCH, 0, 0));
            ahb_list.push_back(make_transfer(12'h000, 0, 0, 3'b010, 0, rng.below(4)));
            ahb_list.push_back(make_transfer(ADDR_IDLE_LIMIT, 1, 32'(200 + round)));
            ahb_list.push_back(make_transfer(ADDR_IDLE_LIMIT, 0, 0));
            ahb_list.push_back(make_transfer(12'h000, 1, 0, 3'b010, 0, rng.below(4)));
            ahb_list.push_back(make_transfer(ADDR_ID, 0, 0));
            ahb_list.push_back(make_transfer(ADDR_STATUS, 0, 0));
            ahb_list.push_back(make_transfer(ADDR_SCRATCH, 0, 0));
            ahb_list[1].trans = 2'b11;
            ahb_execute();
            if (ahb_list[1].error || ahb_list[1].rdata != scratch)
                bench_fail($sformatf("back-to-back SCRATCH read gives %h", ahb_list[1].rdata));
            if (ahb_list[4].error || ahb_list[4].rdata != 32'(200 + round))
                bench_fail($sformatf("back-to-back IDLE_LIMIT read gives %h", ahb_list[4].rdata));
            if (ahb_list[6].error || ahb_list[6].rdata != ID_VALUE)
                bench_fail($sformatf("back-to-back ID read gives %h", ahb_list[6].rdata));
            if (ahb_list[7].error || ahb_list[7].rdata[24:16] + ahb_list[7].rdata[8:0] > 256)
                bench_fail($sformatf("STATUS reads %h during traffic", ahb_list[7].rdata));
            if (ahb_list[8].error || ahb_list[8].rdata != scratch)
                bench_fail($sformatf("back-to-back SCRATCH read gives %h", ahb_list[8].rdata));
            idle_limit_now = 200 + round;

            // Idle transfers to this slave and a read waiting behind another slave
            ahb_list.delete();
            ahb_list.push_back(make_transfer(12'h000, 0, 0, 3'b010, 0, 3));
            ahb_list.push_back(make_transfer(ADDR_SCRATCH, 1, 32'hDEAD_0000 | round));
            ahb_list.push_back(make_transfer(ADDR_LANE_BASE, 0, 0));
            ahb_list[1].trans = 2'b00;
            ahb_execute();
            if (ahb_list[1].done && ahb_list[1].data_cycles > 1)
                bench_fail("IDLE transfer got wait states");
            read_expect(ADDR_SCRATCH, scratch, "SCRATCH after an IDLE transfer");
            wait_cycles(rng.between(1, 40));
        end
        write_okay(ADDR_IDLE_LIMIT, 32'd64, "IDLE_LIMIT");
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Core reset alone
    // ------------------------------------------------------------------------
    task automatic traffic(int crossings, int kind);
        for (int crossing = 0; crossing < crossings; crossing++)
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, rng.between(1, 48), kind, 10, 3);
    endtask

    // Core-domain access during a core reset: ERROR once the AHB side can know
    task automatic core_access_in_reset(longint assert_cycle, bit write, bit [31:0] old_value);
        bit [31:0] data;
        bit        error;
        longint    start;
        start = cycle;
        ahb_single(ADDR_IDLE_LIMIT, write, 32'd5, 3'b010, data, error);
        if (!error && (start - assert_cycle >= 8 || (!write && data != old_value)))
            bench_fail($sformatf("core-domain %s %0d cycles into a core reset ended OKAY with %h",
                                 write ? "write" : "read", start - assert_cycle, data));
    endtask

    task automatic test_core_reset();
        bit [31:0] data;
        bit        error;

        write_okay(ADDR_IDLE_LIMIT, 32'd90, "IDLE_LIMIT");
        write_okay(ADDR_SCRATCH, 32'h600D_F00D, "SCRATCH");

        // Count past 65,535 objects on every lane. The resets below must
        // then clear bit 16 of LANEn_OBJECTS too.
        for (int crossing = 0; crossing < 1366; crossing++)
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, 48, KIND_REPEAT);
        wait_inputs_idle();
        wait_drained(6000, "after the long count");
        check_counters();

        page_stall_percent = 15;
        traffic(30, KIND_MIXED);
        wait_cycles(900);

        // Minimum-length reset in mid-traffic
        fork
            begin
                core_reset_assert(0.29);
                core_reset_release_after(32, 1);
            end
            begin
                wait (rst_n == 1'b0);
                read_expect(ADDR_SCRATCH, 32'h600D_F00D, "SCRATCH in core reset");
                core_access_in_reset(reset_assert_cycle, 0, 32'd90);
                if (rst_n)
                    bench_fail("bench: the access after the core reset could not be placed in its first cycle");
                wait (rst_n == 1'b1);
                ahb_single(ADDR_IDLE_LIMIT, 0, 32'd0, 3'b010, data, error, 1);
                if (!error && data != 32'(IDLE_DEFAULT))
                    bench_fail($sformatf("IDLE_LIMIT read just after the core reset gives %h", data));
            end
        join
        wait_bridge_ready();
        read_expect(ADDR_IDLE_LIMIT, 32'(IDLE_DEFAULT), "IDLE_LIMIT after core reset");
        read_pages_sent("PAGES_SENT after core reset");
        read_expect(ADDR_SCRATCH, 32'h600D_F00D, "SCRATCH after core reset");
        traffic(20, KIND_MIXED);
        wait_inputs_idle();

        // Long reset after a long idle, with BRIDGE and every core access checked
        page_stall_percent = 0;
        wait_drained(6000, "before the long core reset");
        check_counters();
        wait_cycles(400);
        fork
            begin
                core_reset_assert(0.61);
                core_reset_release_after(160);
            end
            begin
                wait (rst_n == 1'b0);
                wait_cycles(40);
                read_expect(ADDR_BRIDGE, 32'd1, "BRIDGE in core reset");
                core_access_in_reset(reset_assert_cycle, 0, 32'(IDLE_DEFAULT));
                core_access_in_reset(reset_assert_cycle, 1, 32'(IDLE_DEFAULT));
                reg_write(ADDR_CTRL, 32'hF, error);
                if (!error)
                    bench_fail("CTRL write in core reset ended with OKAY");
                read_expect(ADDR_ID, ID_VALUE, "ID in core reset");
                read_expect(ADDR_SCRATCH, 32'h600D_F00D, "SCRATCH in core reset");
            end
        join
        wait_bridge_ready();
        check_counters();
        traffic(25, KIND_COMPRESS);
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // AHB reset alone
    // ------------------------------------------------------------------------
    task automatic test_ahb_reset();
        bit [31:0] data;
        bit        error;
        bit [31:0] value;

        write_okay(ADDR_IDLE_LIMIT, 32'd80, "IDLE_LIMIT");
        write_okay(ADDR_SCRATCH, 32'h1234_8765, "SCRATCH");
        page_stall_percent = 10;
        traffic(40, KIND_MIXED);
        wait_cycles(600);

        // A core-domain read abandoned by the reset
        fork
            ahb_single(ADDR_IDLE_LIMIT, 0, 32'd0, 3'b010, data, error);
            begin
                @(posedge hclk);
                ahb_reset_assert(1.3);
            end
        join
        if (!ahb_abandoned)
            bench_fail("the read in flight at the AHB reset was not caught by it");

        // Release, with a transfer in the first cycle after it
        ahb_reset_release_after(8);
        ahb_allow_waits = 1;
        ahb_single(ADDR_IDLE_LIMIT, 0, 32'd0, 3'b010, data, error, 1);
        ahb_allow_waits = 0;
        if (error || data != 32'd80)
            bench_fail($sformatf("IDLE_LIMIT read in the first cycle after the AHB reset gives %h error %0d",
                                 data, error));
        read_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after AHB reset");
        read_expect(ADDR_IDLE_LIMIT, 32'd80, "IDLE_LIMIT after AHB reset");

        // A second reset during a write, released into an hclk-domain read
        fork
            ahb_single(ADDR_SCRATCH, 1, 32'h0BAD_0BAD, 3'b010, data, error);
            ahb_reset_assert(0.7);
        join
        ahb_reset_release_after(8);
        ahb_allow_waits = 1;
        ahb_single(ADDR_SCRATCH, 0, 32'd0, 3'b010, data, error, 1);
        ahb_allow_waits = 0;
        if (error || data != 32'd0)
            bench_fail($sformatf("SCRATCH read in the first cycle after the AHB reset gives %h error %0d",
                                 data, error));

        // Flush requests abandoned by the AHB reset in steady traffic. Each
        // one closes at most one page of a lane. A round makes five
        // core-domain transfers, so the count of them at the reset is odd in
        // every other round.
        for (int crossing = 0; crossing < 60; crossing++)
            for (int lane = 0; lane < LANES; lane++)
                queue_crossing(lane, 48, KIND_COMPRESS);
        wait_cycles(100);
        for (int round = 0; round < 4; round++) begin
            value = 32'd300 + 32'(16 * round);
            for (int lane = 0; lane < LANES; lane++)
                lanes[lane].flush_requests = lanes[lane].flush_requests + 1;
            fork
                ahb_single(ADDR_CTRL, 1, 32'hF, 3'b010, data, error);
                begin
                    repeat (2) @(posedge hclk);
                    ahb_reset_assert(0.7);
                end
            join
            if (!ahb_abandoned)
                bench_fail("the CTRL write in flight at the AHB reset was not caught by it");
            ahb_reset_release_after(8);
            if (round < 2)
                ahb_single(ADDR_IDLE_LIMIT, 0, 32'd0, 3'b010, data, error, 1);
            else
                ahb_single(ADDR_IDLE_LIMIT, 0, 32'd0, 3'b010, data, error);
            if (error || data != 32'(idle_limit_now))
                bench_fail($sformatf("IDLE_LIMIT read %0d cycles after the AHB reset gives %h error %0d, expected %h",
                                     round / 2, data, error, idle_limit_now));
            write_okay(ADDR_IDLE_LIMIT, value, "IDLE_LIMIT");
            read_expect(ADDR_IDLE_LIMIT, value, "IDLE_LIMIT after the AHB reset");
            read_pages_sent("PAGES_SENT after the AHB reset");
        end
        wait_inputs_idle();
        wait_drained(6000, "after the flush requests abandoned by the AHB reset");
        for (int lane = 0; lane < LANES; lane++)
            lanes[lane].flush_requests = 0;
        write_okay(ADDR_IDLE_LIMIT, 32'd80, "IDLE_LIMIT");

        traffic(10, KIND_COMPRESS);
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Both resets, and a core reset in each cycle of a transfer
    // ------------------------------------------------------------------------
    task automatic check_reset_state();
        wait_bridge_ready();
        read_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after both resets");
        read_expect(ADDR_IDLE_LIMIT, 32'(IDLE_DEFAULT), "IDLE_LIMIT after both resets");
        read_pages_sent("PAGES_SENT after both resets");
        check_counters();
    endtask

    task automatic test_both_resets();
        bit [31:0] data;
        bit        error;
        bit        write;
        int        latency;
        longint    start;

        // Together, then overlapping either way round
        for (int order = 0; order < 3; order++) begin
            write_okay(ADDR_SCRATCH, 32'hC0FF_EE00 | order, "SCRATCH");
            write_okay(ADDR_IDLE_LIMIT, 32'd70, "IDLE_LIMIT");
            page_stall_percent = 10;
            traffic(8, KIND_MIXED);
            wait_cycles(300);
            fork
                begin
                    if (order == 2)
                        wait_cycles(13);
                    core_reset_assert(0.43);
                    core_reset_release_after(32);
                end
                begin
                    if (order == 1)
                        wait_cycles(11);
                    ahb_reset_assert(0.9);
                    ahb_reset_release_after(8);
                end
            join
            page_stall_percent = 0;
            wait_cycles(20);
            check_reset_state();
            traffic(4, KIND_COMPRESS);
            wait_inputs_idle();
        end
        wait_drained(6000, "after both resets");

        // Bridge latency of an undisturbed read
        write_okay(ADDR_IDLE_LIMIT, 32'd77, "IDLE_LIMIT");
        start = cycle;
        read_expect(ADDR_IDLE_LIMIT, 32'd77, "IDLE_LIMIT");
        latency = int'(cycle - start);

        // Core reset stepped through a read and a write
        for (int pass = 0; pass < 2; pass++) begin
            write = (pass == 1);
            for (int offset = 0; offset < latency + 8; offset++) begin
                write_okay(ADDR_IDLE_LIMIT, 32'd77, "IDLE_LIMIT");
                traffic(1, KIND_COMPRESS);
                @(posedge hclk);
                fork
                    ahb_single(ADDR_IDLE_LIMIT, write, 32'd33, 3'b010, data, error);
                    begin
                        wait_cycles(offset);
                        #0.2;
                        rst_n = 1'b0;
                        reset_assert_cycle = cycle;
                        drop_inputs();
                        core_reset_release_after(32);
                    end
                join
                if (!error && !write && data != 32'd77)
                    bench_fail($sformatf("read with a core reset %0d cycles in gives %h with OKAY", offset, data));
                wait_bridge_ready();
                read_expect(ADDR_IDLE_LIMIT, 32'(IDLE_DEFAULT), "IDLE_LIMIT after a core reset in a transfer");
            end
        end
        traffic(6, KIND_MIXED);
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Mixed traffic
    // ------------------------------------------------------------------------
    task automatic test_mixed();
        int limits [] = '{0, 10, 24, 64, 300};
        int limit;
        int objects;
        int kind;
        int gap;
        int max_gap;
        int empty;
        limit = limits[rng.below(5)];
        write_okay(ADDR_IDLE_LIMIT, 32'(limit), "IDLE_LIMIT");
        page_stall_percent = rng.between(0, 30);
        page_burst_percent = rng.between(0, 5);
        for (int crossing = 0; crossing < 50; crossing++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                objects   = rng.between(0, 70);
                kind      = rng.below(5);
                gap       = rng.between(0, 30);
                max_gap   = rng.between(1, 40);
                empty     = rng.between(0, 5);
                queue_crossing(lane, objects, kind, gap, max_gap, empty);
            end
        end
        for (int request = 0; request < 20; request++) begin
            wait_cycles(rng.between(10, 300));
            request_flush(4'(rng.below(16)));
        end
        finish_run();
    endtask

    // ------------------------------------------------------------------------
    // Assertion window
    // ------------------------------------------------------------------------
    // The design's assertions are held off until both power-on resets have
    // acted, because a run may start with random register contents.
    initial begin : assertion_window
        $assertoff;
        wait (settings_ready);
        repeat (16) @(posedge clk);
        $asserton;
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    initial begin : sequencer
        wait (settings_ready);
        make_templates();
        model_check();
        if (test_name == "model") begin
            workload_ratio();
            end_run();
        end
        power_on_resets();
        case (test_name)
            "workload":      test_workload();
            "workload_edge": test_workload_edge();
            "random":        test_random();
            "backpressure":  test_backpressure();
            "crossings":     test_crossings();
            "escapes":       test_escapes();
            "flush":         test_flush();
            "registers":     test_registers();
            "core_reset":    test_core_reset();
            "ahb_reset":     test_ahb_reset();
            "both_resets":   test_both_resets();
            "mixed":         test_mixed();
            default: begin
                bench_fail($sformatf("no run named %s", test_name));
                end_run();
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------
    initial begin : watchdog
        wait (settings_ready);
        #(period_ns * 200000.0);
        bench_fail($sformatf("watchdog: run %s did not finish in 200000 cycles", test_name));
        end_run();
    end

endmodule
