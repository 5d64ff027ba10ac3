// ============================================================================
// reset_shift_tb.sv
// Both resets after a scan shift of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module reset_shift_tb;

    import cmp_model_pkg::*;
    import cmp_bench_pkg::*;

    // Chain and flop tables, traced from the same netlist
    `include "scan_chains.svh"
    `include "scan_flops.svh"

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam int  LANES = 4;

    localparam real SHIFT_NS  = 10.0;
    localparam real CLK_NS    = 1.0;
    localparam real HCLK_NS   = 4.0;
    localparam real HCLK_LAG  = 0.37;
    localparam real SAMPLE_NS = 0.05;
    localparam real DRIVE_NS  = 0.1;

    localparam int  CORE_RESET_CYCLES = 32;
    localparam int  AHB_RESET_CYCLES  = 8;
    localparam int  QUIET_FROM        = 8;
    localparam int  READY_WITHIN      = 8;
    localparam int  AHB_SYNC_WAITS    = 4;
    localparam int  STALL_FREE_EDGES  = 2;
    localparam int  AHB_TIMEOUT       = 64;
    localparam int  DRAIN_TIMEOUT     = 4000;

    localparam bit [11:0] ADDR_ID         = 12'h000;
    localparam bit [11:0] ADDR_SCRATCH    = 12'h004;
    localparam bit [11:0] ADDR_BRIDGE     = 12'h008;
    localparam bit [11:0] ADDR_IDLE_LIMIT = 12'h104;
    localparam bit [11:0] ADDR_STATUS     = 12'h108;
    localparam bit [11:0] ADDR_PAGES_SENT = 12'h10C;
    localparam bit [11:0] ADDR_LANE_BASE  = 12'h110;

    localparam bit [15:0] ID_BLOCK         = 16'h4B43;
    localparam int        ID_STALLS_FROM   = 2;
    localparam bit [31:0] IDLE_LIMIT_RESET = 32'h0000_0040;
    localparam int        FREE_AT_REST     = 248;

    int        seed            = 1;
    bit        core_reset_only = 0;
    string     released_names  = "";
    string     not_reset_names = "";
    cmp_random rng;

    // ------------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------------
    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20)
            $display("reset shift: error at %0.1f ns: %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic clk     = 1'b0;
    logic hclk    = 1'b0;
    logic rst_n   = 1'b1;
    logic hresetn = 1'b1;

    logic         in_valid    [LANES];
    wire          in_ready    [LANES];
    logic [127:0] in_data     [LANES];
    logic [1:0]   in_keep     [LANES];
    logic         in_start    [LANES];
    logic [11:0]  in_crossing [LANES];

    wire          page_valid;
    logic         page_ready = 1'b0;
    wire  [255:0] page_data;
    wire          page_last;

    logic         hsel   = 1'b0;
    logic [11:0]  haddr  = 12'd0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize  = 3'b010;
    logic [31:0]  hwdata = 32'd0;
    wire          hreadyout;
    wire  [31:0]  hrdata;
    wire          hresp;

    logic                   scan_en = 1'b1;
    logic [SCAN_CHAINS-1:0] scan_in = '0;
    wire  [SCAN_CHAINS-1:0] scan_out;

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            in_valid[lane]    = 1'b0;
            in_data[lane]     = 128'd0;
            in_keep[lane]     = 2'b00;
            in_start[lane]    = 1'b0;
            in_crossing[lane] = 12'd0;
        end
    end

    // The bench is the only master and the block the only slave, so hready
    // is hreadyout.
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
        .hburst       (3'b000),
        .hprot        (4'b0011),
        .hwdata       (hwdata),
        .hready       (hreadyout),
        .hreadyout    (hreadyout),
        .hrdata       (hrdata),
        .hresp        (hresp),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------
    typedef struct {
        bit         start;
        bit [1:0]   keep;
        bit [11:0]  crossing;
        bit [127:0] data;
        int         gap;
    } beat_t;

    cmp_lane_check lanes [LANES];
    beat_t         beats [LANES][$];

    // Objects of a crossing follow those of the last one closely, so the
    // burst fills a few pages with codes of every length.
    task automatic make_traffic(int crossings, int pairs);
        logic [63:0] rank_object [64];
        for (int lane = 0; lane < LANES; lane++) begin
            for (int rank = 0; rank < 64; rank++)
                rank_object[rank] = rng.next();
            for (int crossing = 0; crossing < crossings; crossing++) begin
                for (int pair = 0; pair < pairs; pair++) begin
                    beat_t beat;
                    beat.start    = (pair == 0);
                    beat.keep     = (pair == pairs - 1) ? 2'(rng.between(1, 3)) : 2'b11;
                    beat.keep     = (beat.keep == 2'b10) ? 2'b11 : beat.keep;
                    beat.crossing = 12'(100 * lane + 7 * crossing);
                    for (int slot = 0; slot < 2; slot++) begin
                        rank_object[2 * pair + slot] ^= rng.next() & (rng.chance(10) ? 64'hFFFF_FFFF_FFFF_FFFF
                                                                                     : 64'h0101_0300_3007_0017);
                        beat.data[64 * slot +: 64] = rank_object[2 * pair + slot];
                    end
                    beat.gap = rng.chance(30) ? rng.between(1, 3) : 0;
                    beats[lane].push_back(beat);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Core clock: checks at each edge, then drive
    // ------------------------------------------------------------------------
    bit           core_clock_on  = 0;
    int           core_edges     = 0;
    int           reset_edge     = -1;
    int           release_edge   = -1;
    bit           core_live      = 0;
    int           ready_edge     [LANES];
    longint       stall_edges    [LANES];
    longint       beats_taken    [LANES];
    bit           page_half      = 0;
    logic [255:0] page_low;
    longint       pages_sent     = 0;
    event         core_drive;

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            lanes[lane]       = new(lane);
            ready_edge[lane]  = -1;
            stall_edges[lane] = 0;
            beats_taken[lane] = 0;
        end
    end

    bit taken [LANES];

    // Runs just ahead of edge number core_edges + 1, on the values it sees.
    task automatic core_edge_checks();
        int edge_number;
        int since_reset;

        edge_number = core_edges + 1;
        since_reset = edge_number - reset_edge;
        now_cycle   = edge_number;

        // Every control output known from the reset on
        for (int lane = 0; lane < LANES; lane++) begin
            if ($isunknown(in_ready[lane]))
                fail($sformatf("in%0d_ready is %b at clk edge %0d", lane, in_ready[lane], edge_number));
        end
        if ($isunknown(page_valid) || $isunknown(page_last))
            fail($sformatf("page_valid %b page_last %b at clk edge %0d", page_valid, page_last, edge_number));

        // Quiet ports in the core reset
        if (!rst_n && since_reset >= QUIET_FROM) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (in_ready[lane] !== 1'b0)
                    fail($sformatf("in%0d_ready is %b at clk edge %0d of the core reset", lane, in_ready[lane],
                                   since_reset));
            end
            if (page_valid !== 1'b0)
                fail($sformatf("page_valid is %b at clk edge %0d of the core reset", page_valid, since_reset));
        end

        // Input handshakes, ready time and stall edges after the release
        for (int lane = 0; lane < LANES; lane++) begin
            taken[lane] = in_valid[lane] === 1'b1 && in_ready[lane] === 1'b1;
            if (!core_live)
                continue;
            if (in_ready[lane] === 1'b1 && ready_edge[lane] < 0)
                ready_edge[lane] = edge_number;
            if (ready_edge[lane] < 0 && edge_number == release_edge + READY_WITHIN - 1)
                fail($sformatf("in%0d_ready still low %0d edges after the core reset release", lane, READY_WITHIN));
            if (edge_number >= release_edge + STALL_FREE_EDGES && in_valid[lane] && in_ready[lane] !== 1'b1)
                stall_edges[lane]++;
            if (taken[lane]) begin
                lanes[lane].accept(edge_number, in_start[lane], in_keep[lane], in_crossing[lane], in_data[lane]);
                beats_taken[lane]++;
            end
        end

        // Page stream after the release
        if (core_live && page_valid === 1'b1 && page_ready) begin
            if (!page_half) begin
                if (page_last !== 1'b0)
                    fail("page_last high on beat 0");
                page_low  = page_data;
                page_half = 1;
            end else begin
                if (page_last !== 1'b1)
                    fail("page_last low on beat 1");
                page_half = 0;
                pages_sent++;
                if ($isunknown({page_data, page_low}))
                    fail("page holds unknown bits");
                else
                    lanes[int'(page_data[193:192])].check_page(edge_number, {page_data, page_low},
                                                               int'(IDLE_LIMIT_RESET));
            end
        end
    endtask

    // Runs just after an edge: the next beat of every lane that took one
    task automatic core_drive_inputs();
        for (int lane = 0; lane < LANES; lane++) begin
            if (!core_live || in_valid[lane] && !taken[lane])
                continue;
            if (beats[lane].size() > 0 && beats[lane][0].gap > 0) begin
                beats[lane][0].gap--;
                in_valid[lane] = 1'b0;
            end else if (beats[lane].size() > 0) begin
                present_beat(lane);
            end else begin
                in_valid[lane] = 1'b0;
            end
        end
    endtask

    // Called on a drive slot, so inputs change well away from the edges.
    task automatic present_beat(int lane);
        beat_t beat;
        beat = beats[lane].pop_front();
        in_valid[lane]    = 1'b1;
        in_start[lane]    = beat.start;
        in_keep[lane]     = beat.keep;
        in_crossing[lane] = beat.crossing;
        in_data[lane]     = beat.data;
    endtask

    initial begin : core_clock
        wait (core_clock_on);
        forever begin
            #(CLK_NS / 2 - SAMPLE_NS);
            core_edge_checks();
            #(SAMPLE_NS);
            clk = 1'b1;
            core_edges++;
            #(DRIVE_NS);
            core_drive_inputs();
            -> core_drive;
            #(CLK_NS / 2 - DRIVE_NS);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // AHB clock: reset checks at each edge, master on the drive slot
    // ------------------------------------------------------------------------
    bit   ahb_clock_on  = 0;
    int   ahb_edges     = 0;
    int   ahb_low_edges = 0;
    logic sample_readyout;
    logic sample_resp;
    logic [31:0] sample_rdata;
    event ahb_sample;
    event ahb_drive;

    initial begin : ahb_clock
        wait (ahb_clock_on);
        #(HCLK_LAG);
        forever begin
            #(HCLK_NS / 2 - SAMPLE_NS);
            sample_readyout = hreadyout;
            sample_resp     = hresp;
            sample_rdata    = hrdata;
            if ($isunknown({hreadyout, hresp}))
                fail($sformatf("hreadyout %b hresp %b at hclk edge %0d", hreadyout, hresp, ahb_edges + 1));
            if (!hresetn) begin
                ahb_low_edges++;
                if (hreadyout !== 1'b1 || hresp !== 1'b0)
                    fail($sformatf("hreadyout %b hresp %b at hclk edge %0d of the AHB reset", hreadyout, hresp,
                                   ahb_low_edges));
            end
            -> ahb_sample;
            #(SAMPLE_NS);
            hclk = 1'b1;
            ahb_edges++;
            #(DRIVE_NS);
            -> ahb_drive;
            #(HCLK_NS / 2 - DRIVE_NS);
            hclk = 1'b0;
        end
    end

    // One transfer. With now set, the address phase is already on the bus.
    // waits counts data phase edges with hreadyout low.
    task automatic ahb_transfer(input bit [11:0] address, input bit write, input bit [31:0] wdata,
                                output bit [31:0] rdata, output bit error, output int waits,
                                input bit now = 0);
        int cycles;
        if (!now)
            @(ahb_drive);
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = address;
        hwrite = write;
        hsize  = 3'b010;
        cycles = 0;
        forever begin
            @(ahb_sample);
            @(ahb_drive);
            if (sample_readyout === 1'b1)
                break;
            if (++cycles == AHB_TIMEOUT) begin
                fail($sformatf("address phase at %h never taken", address));
                error = 1;
                return;
            end
        end
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = wdata;
        waits  = 0;
        forever begin
            @(ahb_sample);
            @(ahb_drive);
            if (sample_readyout === 1'b1)
                break;
            if (++waits == AHB_TIMEOUT) begin
                fail($sformatf("transfer at %h never completed", address));
                error = 1;
                return;
            end
        end
        error = sample_resp;
        rdata = sample_rdata;
        if (!write && !error && $isunknown(rdata))
            fail($sformatf("hrdata %h unknown at %h", rdata, address));
    endtask

    task automatic read_expect(bit [11:0] address, bit [31:0] expected, string name);
        bit [31:0] data;
        bit        error;
        int        waits;
        ahb_transfer(address, 0, 32'd0, data, error, waits);
        $display("reset shift: %-18s %h %s", name, data, error ? "ERROR" : "OKAY");
        if (error)
            fail($sformatf("read of %s ended with ERROR", name));
        else if (data !== expected)
            fail($sformatf("%s reads %h, expected %h", name, data, expected));
    endtask

    // ------------------------------------------------------------------------
    // Scan shift of random data
    // ------------------------------------------------------------------------
    localparam int SHIFTS = SCAN_LONGEST + 16;

    // Place p of a chain of length L holds the bit shifted in at SHIFTS - L + p.
    logic [SHIFTS-1:0] load_bits [SCAN_CHAINS];

    task automatic shift_load();
        for (int shift = 0; shift < SHIFTS; shift++) begin
            for (int chain = 0; chain < SCAN_CHAINS; chain++)
                scan_in[chain] = load_bits[chain][shift];
            #(SHIFT_NS / 2);
            clk  = 1'b1;
            hclk = 1'b1;
            #(SHIFT_NS / 2);
            clk  = 1'b0;
            hclk = 1'b0;
        end
    endtask

    task automatic random_load();
        for (int shift = 0; shift < SHIFTS; shift++) begin
            logic [SCAN_CHAINS-1:0] column;
            column = SCAN_CHAINS'(rng.next());
            for (int chain = 0; chain < SCAN_CHAINS; chain++)
                load_bits[chain][shift] = column[chain];
        end
    endtask

    // ------------------------------------------------------------------------
    // AHB reset state in the load
    // ------------------------------------------------------------------------
    // A random load leaves the AHB reset synchronizer asserted in about three
    // loads of four, and the AHB domain then clears itself without hresetn.
    // The load therefore gives the flops named by +released the state that
    // the release of hresetn leaves in them, and those named by +not_reset
    // the opposite of every bit that hresetn gives them. Both states are
    // read from the netlist after a few hclk edges, so no cell polarity is
    // assumed. Names are prefixes, comma-separated.
    bit   released   [SCAN_FLOPS];
    bit   not_reset  [SCAN_FLOPS];
    logic wanted_qn  [SCAN_FLOPS];
    int   held_count = 0;

    function automatic bit named(string name, string prefixes);
        int start;
        start = 0;
        for (int position = 0; position <= prefixes.len(); position++) begin
            if (position == prefixes.len() || prefixes[position] == ",") begin
                string prefix;
                prefix = prefixes.substr(start, position - 1);
                if (prefix.len() > 0 && name.len() >= prefix.len() && name.substr(0, prefix.len() - 1) == prefix)
                    return 1;
                start = position + 1;
            end
        end
        return 0;
    endfunction

    task automatic hclk_edges(int edges);
        repeat (edges) begin
            #(SHIFT_NS / 2);
            hclk = 1'b1;
            #(SHIFT_NS / 2);
            hclk = 1'b0;
        end
    endtask

    task automatic learn_ahb_states();
        logic [SCAN_FLOPS-1:0] d;
        logic [SCAN_FLOPS-1:0] si;
        logic [SCAN_FLOPS-1:0] qn;
        logic [SCAN_FLOPS-1:0] clock;

        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
            released[flop]  = named(FLOP_NAME[flop], released_names);
            not_reset[flop] = named(FLOP_NAME[flop], not_reset_names);
            held_count += released[flop] | not_reset[flop];
        end
        if (held_count == 0)
            return;

        random_load();
        shift_load();
        #(SHIFT_NS / 2);
        scan_en = 1'b0;
        hresetn = 1'b0;
        hclk_edges(AHB_RESET_CYCLES);
        read_flop_pins(d, si, qn, clock);
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
            if (not_reset[flop])
                wanted_qn[flop] = ~qn[flop];
        end
        hresetn = 1'b1;
        hclk_edges(AHB_RESET_CYCLES);
        read_flop_pins(d, si, qn, clock);
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
            if (released[flop])
                wanted_qn[flop] = qn[flop];
            if ((released[flop] || not_reset[flop]) && $isunknown(wanted_qn[flop]))
                fail($sformatf("%s has no known state to load after %0d hclk edges", FLOP_NAME[flop],
                               AHB_RESET_CYCLES));
        end
        #(SHIFT_NS / 2);
        scan_en = 1'b1;
        #(SHIFT_NS / 2);
    endtask

    task automatic shift_random();
        logic [SCAN_FLOPS-1:0] d;
        logic [SCAN_FLOPS-1:0] si;
        logic [SCAN_FLOPS-1:0] qn;
        logic [SCAN_FLOPS-1:0] clock;
        int                    wrong;

        random_load();
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
            int chain;
            chain = FLOP_CHAIN[flop];
            if (released[flop] || not_reset[flop])
                load_bits[chain][SHIFTS - SCAN_LENGTH[chain] + FLOP_PLACE[flop]] =
                    wanted_qn[flop] ^ SCAN_INVERTS[chain] ^ FLOP_PARITY[flop];
        end
        shift_load();

        read_flop_pins(d, si, qn, clock);
        wrong = 0;
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
            if ((released[flop] || not_reset[flop]) && qn[flop] !== wanted_qn[flop]) begin
                fail($sformatf("%s loaded QN %b, not %b", FLOP_NAME[flop], qn[flop], wanted_qn[flop]));
                wrong++;
            end
        end
        $display("reset shift: %0d flops given their state in the load (+released=%s +not_reset=%s), %0d wrong",
                 held_count, released_names, not_reset_names, wrong);
    endtask

    // ------------------------------------------------------------------------
    // Core reset and the first beat
    // ------------------------------------------------------------------------
    // rst_n rises between two edges, so the first edge after it, r, is known.
    task automatic core_reset();
        while (core_edges < CORE_RESET_CYCLES)
            @(core_drive);
        #(CLK_NS * 0.2);
        rst_n        = 1'b1;
        release_edge = core_edges + 1;
        core_live    = 1;
        for (int lane = 0; lane < LANES; lane++)
            present_beat(lane);
        page_ready = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // AHB reset and the first transfer
    // ------------------------------------------------------------------------
    bit [31:0] first_scratch;
    bit        first_error;
    int        first_waits;

    task automatic ahb_reset();
        while (ahb_edges < AHB_RESET_CYCLES)
            @(ahb_drive);
        if (!core_reset_only)
            hresetn = 1'b1;
        ahb_transfer(ADDR_SCRATCH, 0, 32'd0, first_scratch, first_error, first_waits, 1);
        $display("reset shift: first AHB transfer after the release: SCRATCH %h, %s, %0d wait states",
                 first_scratch, first_error ? "ERROR" : "OKAY", first_waits);
        if (first_error)
            fail("the first transfer after the AHB reset ended with ERROR");
        else if (first_scratch !== 32'd0)
            fail($sformatf("SCRATCH reads %h in the first transfer, not its reset value 00000000", first_scratch));
        if (first_waits > AHB_SYNC_WAITS)
            fail($sformatf("the first transfer after the AHB reset waited %0d cycles, more than %0d",
                           first_waits, AHB_SYNC_WAITS));
    endtask

    // ------------------------------------------------------------------------
    // Registers after the burst
    // ------------------------------------------------------------------------
    task automatic check_registers();
        bit [31:0] data;
        bit        error;
        int        waits;
        int        polls;

        ahb_transfer(ADDR_ID, 0, 32'd0, data, error, waits);
        $display("reset shift: %-18s %h %s", "ID", data, error ? "ERROR" : "OKAY");
        if (error || data[31:16] != ID_BLOCK || data[15:0] < ID_STALLS_FROM)
            fail($sformatf("ID reads %h (error %0d)", data, error));
        for (polls = 0; polls < 16; polls++) begin
            ahb_transfer(ADDR_BRIDGE, 0, 32'd0, data, error, waits);
            if (!error && data === 32'd0)
                break;
        end
        $display("reset shift: %-18s %h %s after %0d reads", "BRIDGE", data, error ? "ERROR" : "OKAY", polls + 1);
        if (polls == 16)
            fail($sformatf("BRIDGE reads %h (error %0d) long after both resets", data, error));
        read_expect(ADDR_IDLE_LIMIT, IDLE_LIMIT_RESET, "IDLE_LIMIT");
        ahb_transfer(ADDR_STATUS, 0, 32'd0, data, error, waits);
        $display("reset shift: %-18s %h %s", "STATUS", data, error ? "ERROR" : "OKAY");
        if (error || data !== 32'(FREE_AT_REST))
            fail($sformatf("STATUS reads %h (error %0d), expected FREE_PAGES %0d and QUEUED_PAGES 0", data, error,
                           FREE_AT_REST));
        read_expect(ADDR_PAGES_SENT, 32'(pages_sent), "PAGES_SENT");
        for (int lane = 0; lane < LANES; lane++) begin
            bit [11:0] base;
            base = ADDR_LANE_BASE + 12'(16 * lane);
            read_expect(base, 32'(lanes[lane].encoder.objects), $sformatf("LANE%0d_OBJECTS", lane));
            read_expect(base + 12'h4, 32'(lanes[lane].encoder.stream.length), $sformatf("LANE%0d_BITS", lane));
            read_expect(base + 12'h8, 32'(lanes[lane].encoder.escapes), $sformatf("LANE%0d_ESCAPES", lane));
            read_expect(base + 12'hC, 32'(stall_edges[lane]), $sformatf("LANE%0d_STALLS", lane));
        end
        ahb_transfer(ADDR_SCRATCH, 1, 32'h5A3C_96E1, data, error, waits);
        read_expect(ADDR_SCRATCH, 32'h5A3C_96E1, "SCRATCH written");
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        int waited;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("released=%s", released_names));
        void'($value$plusargs("not_reset=%s", not_reset_names));
        core_reset_only = $test$plusargs("core_reset_only");
        rng = new(seed);
        if ($bits(scan_out) != SCAN_CHAINS)
            $fatal(1, "reset shift: FAIL the design has %0d chains, the chain table %0d", $bits(scan_out),
                   SCAN_CHAINS);

        // Shift, then scan_en low with both clocks stopped
        #(SHIFT_NS);
        learn_ahb_states();
        shift_random();
        #(SHIFT_NS / 2);
        scan_en = 1'b0;
        #(SHIFT_NS);

        // Both resets fall with the clocks stopped, and the functional clocks start.
        make_traffic(4, 8);
        reset_edge = 0;
        rst_n      = 1'b0;
        if (!core_reset_only)
            hresetn = 1'b0;
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = ADDR_SCRATCH;
        hwrite = 1'b0;
        core_clock_on = 1;
        ahb_clock_on  = 1;
        fork
            core_reset();
            ahb_reset();
        join
        $display("reset shift: %s after %0d shifts, rst_n low for %0d clk edges, hresetn %s",
                 core_reset_only ? "core reset alone" : "both resets", SHIFTS, CORE_RESET_CYCLES,
                 core_reset_only ? "never asserted" : $sformatf("low for %0d hclk edges", AHB_RESET_CYCLES));
        for (int lane = 0; lane < LANES; lane++)
            $display("reset shift: in%0d_ready high %0d edges after the release", lane,
                     ready_edge[lane] - release_edge);

        // Burst, then the idle close of every open page
        waited = 0;
        while (waited < DRAIN_TIMEOUT) begin
            bit drained;
            @(core_drive);
            waited++;
            drained = 1;
            for (int lane = 0; lane < LANES; lane++)
                drained &= beats[lane].size() == 0 && !in_valid[lane] && lanes[lane].drained();
            if (drained)
                break;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            $display("reset shift: lane %0d: %0d beats, %0d objects, %0d bits, %0d pages, %0d stall edges", lane,
                     beats_taken[lane], lanes[lane].encoder.objects, lanes[lane].encoder.stream.length,
                     lanes[lane].pages, stall_edges[lane]);
            if (!lanes[lane].drained())
                fail($sformatf("lane %0d: %0d bits never reached a page", lane, lanes[lane].undelivered_bits()));
        end
        repeat (200) @(core_drive);
        check_registers();

        // Verdict
        if (errors != 0 || failures != 0)
            $error("reset shift: FAIL %0d errors, %0d page errors", errors, failures);
        else
            $display("reset shift: PASS %0d pages of the reference model after both resets", pages_sent);
        $finish;
    end

    initial begin : watchdog
        #1ms;
        $fatal(1, "reset shift: FAIL the run did not end");
    end

endmodule
