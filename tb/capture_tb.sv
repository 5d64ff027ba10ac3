// ============================================================================
// capture_tb.sv
// Scan capture of one clock domain of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module capture_tb;

    // Chain table and flop table, traced from the same netlist
    `include "scan_chains.svh"
    `include "scan_flops.svh"

    localparam real SHIFT_NS    = 10.0;
    localparam int  SHOW_ERRORS = 12;

    string domain = "clk";
    int    rounds = 3;
    int    seed   = 1;

    // ------------------------------------------------------------------------
    // Random source
    // ------------------------------------------------------------------------
    bit [63:0] random_state;

    function automatic bit [63:0] random_word();
        random_state = random_state ^ (random_state >> 12);
        random_state = random_state ^ (random_state << 25);
        random_state = random_state ^ (random_state >> 27);
        return random_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // The macros are off the chains. Their words start random, so that read
    // data reaching a D pin is known.
    function automatic bit [63:0] macro_word();
        return random_word();
    endfunction

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic                   clk     = 1'b0;
    logic                   hclk    = 1'b0;
    logic                   scan_en = 1'b1;
    logic [SCAN_CHAINS-1:0] scan_in = '0;
    wire  [SCAN_CHAINS-1:0] scan_out;

    // Inputs take a new random value before every capture.
    logic [3:0]   in_valid;
    logic [127:0] in_data [4];
    logic [1:0]   in_keep [4];
    logic [3:0]   in_start;
    logic [11:0]  in_crossing [4];
    logic         page_ready;
    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [2:0]   hburst;
    logic [3:0]   hprot;
    logic [31:0]  hwdata;
    logic         hready;

    kotare_cmp dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .in0_valid    (in_valid[0]),
        .in0_ready    (),
        .in0_data     (in_data[0]),
        .in0_keep     (in_keep[0]),
        .in0_start    (in_start[0]),
        .in0_crossing (in_crossing[0]),
        .in1_valid    (in_valid[1]),
        .in1_ready    (),
        .in1_data     (in_data[1]),
        .in1_keep     (in_keep[1]),
        .in1_start    (in_start[1]),
        .in1_crossing (in_crossing[1]),
        .in2_valid    (in_valid[2]),
        .in2_ready    (),
        .in2_data     (in_data[2]),
        .in2_keep     (in_keep[2]),
        .in2_start    (in_start[2]),
        .in2_crossing (in_crossing[2]),
        .in3_valid    (in_valid[3]),
        .in3_ready    (),
        .in3_data     (in_data[3]),
        .in3_keep     (in_keep[3]),
        .in3_start    (in_start[3]),
        .in3_crossing (in_crossing[3]),
        .page_valid   (),
        .page_ready   (page_ready),
        .page_data    (),
        .page_last    (),
        .hclk         (hclk),
        .hresetn      (1'b1),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hburst       (hburst),
        .hprot        (hprot),
        .hwdata       (hwdata),
        .hready       (hready),
        .hreadyout    (),
        .hrdata       (),
        .hresp        (),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    task automatic randomize_inputs();
        for (int lane = 0; lane < 4; lane++) begin
            in_data[lane]     = {random_word(), random_word()};
            in_keep[lane]     = 2'(random_word());
            in_crossing[lane] = 12'(random_word());
        end
        {in_valid, in_start, page_ready, hsel, htrans, hwrite, hsize, hburst, hprot, hready} = 23'(random_word());
        haddr  = 12'(random_word());
        hwdata = 32'(random_word());
    endtask

    // ------------------------------------------------------------------------
    // Flop index by chain and place
    // ------------------------------------------------------------------------
    int flop_at [SCAN_CHAINS][];
    int table_errors = 0;

    task automatic index_flops();
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            flop_at[chain] = new[SCAN_LENGTH[chain]];
            for (int place = 0; place < SCAN_LENGTH[chain]; place++)
                flop_at[chain][place] = -1;
        end
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
            if (FLOP_PLACE[flop] >= SCAN_LENGTH[FLOP_CHAIN[flop]] || flop_at[FLOP_CHAIN[flop]][FLOP_PLACE[flop]] >= 0) begin
                $display("capture: flop table row %0d (chain %0d place %0d) does not fit the chain table",
                         flop, FLOP_CHAIN[flop], FLOP_PLACE[flop]);
                table_errors++;
                continue;
            end
            flop_at[FLOP_CHAIN[flop]][FLOP_PLACE[flop]] = flop;
        end
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            for (int place = 0; place < SCAN_LENGTH[chain]; place++) begin
                if (flop_at[chain][place] < 0) begin
                    $display("capture: chain %0d place %0d has no flop in the table", chain, place);
                    table_errors++;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Each pass shifts SCAN_LONGEST times with both clocks, loads the next
    // pattern and samples scan_out ahead of every edge. Place p of a chain
    // of length L then holds the bit shifted in at SCAN_LONGEST - L + p.
    logic [SCAN_LONGEST-1:0] load_bits [SCAN_CHAINS];
    logic [SCAN_LONGEST-1:0] unload_bits [SCAN_CHAINS];

    task automatic shift_pass();
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            for (int shift = 0; shift < SCAN_LONGEST; shift += 64)
                load_bits[chain][shift +: 64] = random_word();
        end
        for (int shift = 0; shift < SCAN_LONGEST; shift++) begin
            for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
                unload_bits[chain][shift] = scan_out[chain];
                scan_in[chain]            = load_bits[chain][shift];
            end
            #(SHIFT_NS / 2);
            clk  = 1'b1;
            hclk = 1'b1;
            #(SHIFT_NS / 2);
            clk  = 1'b0;
            hclk = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int compared   [SCAN_CHAINS];
    int clocked    [SCAN_CHAINS];
    int held       [SCAN_CHAINS];
    int unknown    [SCAN_CHAINS];
    int load_miss  [SCAN_CHAINS];
    int state_miss [SCAN_CHAINS];
    int miss       [SCAN_CHAINS];
    int stray      [SCAN_CHAINS];
    int shown      = 0;

    function automatic void show(string text);
        if (shown < SHOW_ERRORS)
            $display("capture: %s", text);
        shown++;
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    logic [SCAN_FLOPS-1:0] d_loaded;
    logic [SCAN_FLOPS-1:0] qn_loaded;
    logic [SCAN_FLOPS-1:0] clock_loaded;
    logic [SCAN_FLOPS-1:0] d_pulse;
    logic [SCAN_FLOPS-1:0] qn_pulse;
    logic [SCAN_FLOPS-1:0] clock_pulse;
    logic [SCAN_FLOPS-1:0] d_after;
    logic [SCAN_FLOPS-1:0] qn_after;
    logic [SCAN_FLOPS-1:0] clock_after;
    logic [SCAN_FLOPS-1:0] expected;

    initial begin
        int total_compared;
        int total_miss;
        int total_other;

        void'($value$plusargs("domain=%s", domain));
        void'($value$plusargs("rounds=%d", rounds));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        if (domain != "clk" && domain != "hclk")
            $fatal(1, "capture: FAIL +domain=%s is neither clk nor hclk", domain);
        if ($bits(scan_out) != SCAN_CHAINS)
            $fatal(1, "capture: FAIL the design has %0d chains, the chain table %0d", $bits(scan_out), SCAN_CHAINS);
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            compared[chain]   = 0;
            clocked[chain]    = 0;
            held[chain]       = 0;
            unknown[chain]    = 0;
            load_miss[chain]  = 0;
            state_miss[chain] = 0;
            miss[chain]       = 0;
            stray[chain]      = 0;
        end
        index_flops();
        fill_macros();
        randomize_inputs();

        // First load. The macros are filled again after it, because their
        // writes during the pass may take unknown data from the flops that
        // the pass has not reached yet.
        #(SHIFT_NS);
        shift_pass();
        fill_macros();

        for (int round = 0; round < rounds; round++) begin
            logic [SCAN_LONGEST-1:0] pattern [SCAN_CHAINS];
            pattern = load_bits;

            // Loaded state against the pattern
            read_flop_pins(d_loaded, qn_loaded, clock_loaded);
            for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
                int   chain;
                logic bit_in;
                chain  = FLOP_CHAIN[flop];
                bit_in = pattern[chain][SCAN_LONGEST - SCAN_LENGTH[chain] + FLOP_PLACE[flop]];
                if (qn_loaded[flop] !== (bit_in ^ SCAN_INVERTS[chain] ^ FLOP_PARITY[flop])) begin
                    load_miss[chain]++;
                    show($sformatf("round %0d: %s loaded QN %b, pattern gives %b", round, FLOP_NAME[flop],
                                   qn_loaded[flop], bit_in ^ SCAN_INVERTS[chain] ^ FLOP_PARITY[flop]));
                end
            end

            // Capture: scan_en low a shift period before one edge of one clock
            randomize_inputs();
            #(SHIFT_NS / 2);
            scan_en = 1'b0;
            #(SHIFT_NS - 1.0);
            read_flop_pins(d_loaded, qn_loaded, clock_loaded);
            #1.0;
            if (domain == "clk")
                clk = 1'b1;
            else
                hclk = 1'b1;
            #(SHIFT_NS / 4);
            read_flop_pins(d_pulse, qn_pulse, clock_pulse);
            #(SHIFT_NS / 4);
            clk  = 1'b0;
            hclk = 1'b0;
            #(SHIFT_NS / 2);
            read_flop_pins(d_after, qn_after, clock_after);
            scan_en = 1'b1;
            #(SHIFT_NS / 2);

            // A flop whose clock pin rose takes its D pin, inverted at QN.
            // Every other flop, the stopped domain and closed gates alike,
            // keeps its loaded value.
            for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
                int chain;
                chain = FLOP_CHAIN[flop];
                if (clock_loaded[flop] !== 1'b0 || $isunknown(clock_pulse[flop])) begin
                    expected[flop] = 1'bx;
                    unknown[chain]++;
                    show($sformatf("round %0d: %s clock pin %b before and %b during the pulse", round,
                                   FLOP_NAME[flop], clock_loaded[flop], clock_pulse[flop]));
                end else if (clock_pulse[flop] === 1'b1) begin
                    expected[flop] = ~d_loaded[flop];
                    clocked[chain]++;
                    if (SCAN_CLOCK[chain] != domain) begin
                        stray[chain]++;
                        show($sformatf("round %0d: %s on chain %0d (%s) was clocked by the %s pulse", round,
                                       FLOP_NAME[flop], chain, SCAN_CLOCK[chain], domain));
                    end
                    if ($isunknown(d_loaded[flop])) begin
                        unknown[chain]++;
                        show($sformatf("round %0d: %s D pin unknown at the capture edge", round, FLOP_NAME[flop]));
                    end
                end else begin
                    expected[flop] = qn_loaded[flop];
                    held[chain]++;
                end
                if (qn_after[flop] !== expected[flop]) begin
                    state_miss[chain]++;
                    show($sformatf("round %0d: %s holds QN %b after the capture, expected %b", round,
                                   FLOP_NAME[flop], qn_after[flop], expected[flop]));
                end
            end

            // Unload while the next pattern goes in
            shift_pass();
            for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
                for (int place = 0; place < SCAN_LENGTH[chain]; place++) begin
                    int   flop;
                    logic seen;
                    flop = flop_at[chain][place];
                    if (flop < 0)
                        continue;
                    seen = unload_bits[chain][place] ^ FLOP_PARITY[flop];
                    compared[chain]++;
                    if (seen !== expected[flop]) begin
                        miss[chain]++;
                        show($sformatf("round %0d: chain %0d place %0d (%s) shifted out QN %b, expected %b",
                                       round, chain, place, FLOP_NAME[flop], seen, expected[flop]));
                    end
                end
            end
        end

        // Summary
        total_compared = 0;
        total_miss     = 0;
        total_other    = table_errors;
        $display("capture: %s domain, %0d rounds, seed %0d, %0d chain flops", domain, rounds, seed, SCAN_FLOPS);
        $display("capture: %5s  %5s  %6s  %8s  %7s  %6s  %7s  %6s  %6s  %6s  %10s", "chain", "clock", "flops",
                 "compared", "clocked", "held", "unknown", "stray", "load", "state", "mismatches");
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            $display("capture: %5d  %5s  %6d  %8d  %7d  %6d  %7d  %6d  %6d  %6d  %10d", chain, SCAN_CLOCK[chain],
                     SCAN_LENGTH[chain], compared[chain], clocked[chain], held[chain], unknown[chain],
                     stray[chain], load_miss[chain], state_miss[chain], miss[chain]);
            total_compared += compared[chain];
            total_miss     += miss[chain] + state_miss[chain];
            total_other    += unknown[chain] + stray[chain] + load_miss[chain];
        end
        if (shown > SHOW_ERRORS)
            $display("capture: %0d more messages not shown", shown - SHOW_ERRORS);
        if (total_miss != 0 || total_other != 0 || total_compared != rounds * SCAN_FLOPS)
            $error("capture: FAIL %s domain, %0d mismatches, %0d other faults, %0d of %0d bits compared",
                   domain, total_miss, total_other, total_compared, rounds * SCAN_FLOPS);
        else
            $display("capture: PASS %s domain, %0d bits compared in %0d rounds", domain, total_compared, rounds);
        $finish;
    end

endmodule
