// ============================================================================
// capture_tb.sv
// Scan capture of one clock domain of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module capture_tb;

    // Chain, flop and macro tables, traced from the same netlist
    `include "scan_chains.svh"
    `include "scan_flops.svh"
    `include "scan_macros.svh"

    localparam real SHIFT_NS    = 10.0;
    localparam int  SHOW_ERRORS = 12;
    localparam int  RESET_EDGES = 40;
    localparam int  QUIET_EDGES = 64;

    string domain     = "clk";
    int    rounds     = 24;
    int    max_rounds = 32;
    int    seed       = 1;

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
    logic                   rst_n   = 1'b1;
    logic                   hresetn = 1'b1;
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
        .rst_n        (rst_n),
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
    // Patterns
    // ------------------------------------------------------------------------
    // Pattern 0 is the idle state, which a reset and a quiet spell leave in
    // every flop, so that every clock gate is closed in at least one round.
    // Odd patterns are random but for the reset synchronizers and pipelines
    // named by +released (name prefixes, comma-separated), which take their
    // idle state, so that the gates follow their functional enables alone.
    // Other patterns are random.
    typedef enum {RANDOM, RELEASED, IDLE} pattern_kind_t;

    string released_names = "";
    bit    released       [SCAN_FLOPS];
    int    released_count = 0;
    logic  [SCAN_FLOPS-1:0] idle_qn;

    function automatic pattern_kind_t pattern_kind(int round);
        if (round == 0)
            return IDLE;
        return round % 2 ? RELEASED : RANDOM;
    endfunction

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

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Each pass shifts SCAN_LONGEST times with both clocks, loads the next
    // pattern and samples scan_out ahead of every edge. Place p of a chain
    // of length L then holds the bit shifted in at SCAN_LONGEST - L + p.
    logic [SCAN_LONGEST-1:0] load_bits [SCAN_CHAINS];
    logic [SCAN_LONGEST-1:0] unload_bits [SCAN_CHAINS];

    task automatic shift_pass(pattern_kind_t kind);
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            for (int shift = 0; shift < SCAN_LONGEST; shift += 64)
                load_bits[chain][shift +: 64] = random_word();
        end
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
            int chain;
            chain = FLOP_CHAIN[flop];
            if (kind == IDLE || kind == RELEASED && released[flop])
                load_bits[chain][SCAN_LONGEST - SCAN_LENGTH[chain] + FLOP_PLACE[flop]] =
                    idle_qn[flop] ^ SCAN_INVERTS[chain] ^ FLOP_PARITY[flop];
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
    // Idle state
    // ------------------------------------------------------------------------
    // A random load, both resets with both clocks running, then a quiet
    // spell with idle ports. Registers without a reset keep their random
    // values, so the idle state is known in every flop. The load takes two
    // passes with the macros filled between them, because a macro's output
    // register that was last read at an unknown address during the first
    // pass would carry X into the lanes and the banks.
    task automatic functional_edges(int edges);
        repeat (edges) begin
            clk  = 1'b1;
            hclk = 1'b1;
            #(SHIFT_NS / 2);
            clk  = 1'b0;
            hclk = 1'b0;
            #(SHIFT_NS / 2);
        end
    endtask

    task automatic learn_idle();
        logic [SCAN_FLOPS-1:0] d;
        logic [SCAN_FLOPS-1:0] si;
        logic [SCAN_FLOPS-1:0] clock;

        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
            released[flop] = named(FLOP_NAME[flop], released_names);
            released_count += released[flop];
        end
        shift_pass(RANDOM);
        fill_macros();
        shift_pass(RANDOM);

        in_valid   = '0;
        in_start   = '0;
        page_ready = 1'b1;
        hsel       = 1'b0;
        htrans     = 2'b00;
        hready     = 1'b1;
        #(SHIFT_NS / 2);
        scan_en = 1'b0;
        #(SHIFT_NS);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        functional_edges(RESET_EDGES);
        rst_n   = 1'b1;
        hresetn = 1'b1;
        functional_edges(QUIET_EDGES);

        read_flop_pins(d, si, idle_qn, clock);
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
            if ($isunknown(idle_qn[flop])) begin
                $display("capture: %s is %b in the idle state", FLOP_NAME[flop], idle_qn[flop]);
                table_errors++;
            end
        end
        scan_en = 1'b1;
        #(SHIFT_NS / 2);
    endtask

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int compared   [SCAN_CHAINS];
    int clocked    [SCAN_CHAINS];
    int held       [SCAN_CHAINS];
    int unknown    [SCAN_CHAINS];
    int clock_miss [SCAN_CHAINS];
    int load_miss  [SCAN_CHAINS];
    int state_miss [SCAN_CHAINS];
    int scan_taken [SCAN_CHAINS];
    int miss       [SCAN_CHAINS];
    int shown      = 0;

    string gate_clock  [SCAN_GATES];
    int    gate_flops  [SCAN_GATES];
    int    gate_open   [SCAN_GATES];
    int    gate_closed [SCAN_GATES];
    int    gate_wrong  [SCAN_GATES];

    function automatic void show(string text);
        if (shown < SHOW_ERRORS)
            $display("capture: %s", text);
        shown++;
    endfunction

    function automatic bit any_fault();
        int faults;
        faults = table_errors;
        for (int chain = 0; chain < SCAN_CHAINS; chain++)
            faults += unknown[chain] + clock_miss[chain] + load_miss[chain] + state_miss[chain] + miss[chain];
        return faults != 0;
    endfunction

    // Every gate of the pulsed domain seen both open and closed
    function automatic bit gates_covered();
        for (int gate = 0; gate < SCAN_GATES; gate++) begin
            if (gate_clock[gate] == domain && (gate_open[gate] == 0 || gate_closed[gate] == 0))
                return 0;
        end
        return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    logic [SCAN_FLOPS-1:0] d_loaded;
    logic [SCAN_FLOPS-1:0] si_loaded;
    logic [SCAN_FLOPS-1:0] qn_loaded;
    logic [SCAN_FLOPS-1:0] clock_loaded;
    logic [SCAN_FLOPS-1:0] d_pulse;
    logic [SCAN_FLOPS-1:0] si_pulse;
    logic [SCAN_FLOPS-1:0] qn_pulse;
    logic [SCAN_FLOPS-1:0] clock_pulse;
    logic [SCAN_FLOPS-1:0] d_after;
    logic [SCAN_FLOPS-1:0] si_after;
    logic [SCAN_FLOPS-1:0] qn_after;
    logic [SCAN_FLOPS-1:0] clock_after;
    logic [SCAN_FLOPS-1:0] expected;
    logic [SCAN_GATES-1:0] enable_loaded;
    logic                  scan_en_loaded;
    logic [SCAN_GATES-1:0] gate_passes;

    initial begin
        int round;
        int total_compared;
        int total_miss;
        int total_other;

        void'($value$plusargs("domain=%s", domain));
        void'($value$plusargs("rounds=%d", rounds));
        void'($value$plusargs("max_rounds=%d", max_rounds));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("released=%s", released_names));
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
            clock_miss[chain] = 0;
            load_miss[chain]  = 0;
            state_miss[chain] = 0;
            scan_taken[chain] = 0;
            miss[chain]       = 0;
        end
        for (int gate = 0; gate < SCAN_GATES; gate++) begin
            gate_clock[gate]  = "";
            gate_flops[gate]  = 0;
            gate_open[gate]   = 0;
            gate_closed[gate] = 0;
            gate_wrong[gate]  = 0;
        end
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
            if (FLOP_GATE[flop] >= 0) begin
                gate_clock[FLOP_GATE[flop]] = SCAN_CLOCK[FLOP_CHAIN[flop]];
                gate_flops[FLOP_GATE[flop]]++;
            end
        end
        index_flops();
        fill_macros();
        randomize_inputs();

        #(SHIFT_NS);
        learn_idle();
        $display("capture: %0d flops named by +released=%s", released_count, released_names);

        // First load. The macros are filled again after it, because their
        // writes during the pass may take unknown data from the flops that
        // the pass has not reached yet.
        shift_pass(pattern_kind(0));
        fill_macros();

        // A gate whose enable is stuck, or taken from another gate, shows
        // only in a round where its own enable is the other value, so runs
        // are long and go on until every gate of the domain has been seen
        // closed and open. A run stops after the round in which it failed.
        for (round = 0; round < max_rounds && !any_fault() && (round < rounds || !gates_covered()); round++) begin
            logic [SCAN_LONGEST-1:0] pattern [SCAN_CHAINS];
            int                      wrong_flops [SCAN_GATES];
            int                      first_wrong [SCAN_GATES];
            pattern = load_bits;

            // Loaded state against the pattern
            read_flop_pins(d_loaded, si_loaded, qn_loaded, clock_loaded);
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
            read_flop_pins(d_loaded, si_loaded, qn_loaded, clock_loaded);
            read_gate_enables(enable_loaded);
            scan_en_loaded = scan_en;
            #1.0;
            if (domain == "clk")
                clk = 1'b1;
            else
                hclk = 1'b1;
            #(SHIFT_NS / 4);
            read_flop_pins(d_pulse, si_pulse, qn_pulse, clock_pulse);
            #(SHIFT_NS / 4);
            clk  = 1'b0;
            hclk = 1'b0;
            #(SHIFT_NS / 2);
            read_flop_pins(d_after, si_after, qn_after, clock_after);
            scan_en = 1'b1;
            #(SHIFT_NS / 2);

            // A gate passes the pulse when its functional enable, read at the
            // cell that drives its ENA net, or the bench's scan_en is high.
            // What the gate's own pins and the clock tree do is checked
            // against this, never used to form it.
            for (int gate = 0; gate < SCAN_GATES; gate++) begin
                wrong_flops[gate] = 0;
                first_wrong[gate] = -1;
                gate_passes[gate] = gate_clock[gate] == domain && (enable_loaded[gate] | scan_en_loaded);
                if (gate_clock[gate] != domain)
                    continue;
                if (gate_passes[gate] === 1'b1)
                    gate_open[gate]++;
                else if (gate_passes[gate] === 1'b0)
                    gate_closed[gate]++;
            end
            $display("capture: round %0d, %s pattern: gate enables %b, gate 0 on the right", round,
                     pattern_kind(round).name().tolower(), enable_loaded);

            // A flop of the pulsed domain takes its D pin, inverted at QN,
            // unless its gate is closed. Every other flop keeps its loaded
            // value.
            for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
                int   chain;
                int   gate;
                logic predicted;
                logic pulsed;
                chain = FLOP_CHAIN[flop];
                gate  = FLOP_GATE[flop];
                if (SCAN_CLOCK[chain] != domain)
                    predicted = 1'b0;
                else if (gate < 0)
                    predicted = 1'b1;
                else
                    predicted = gate_passes[gate];
                pulsed = (clock_loaded[flop] === 1'b0) ? clock_pulse[flop] : 1'bx;

                if ($isunknown(predicted) || $isunknown(pulsed)) begin
                    expected[flop] = 1'bx;
                    unknown[chain]++;
                    show($sformatf("round %0d: %s clock pin %b before and %b during the pulse, gate enable %b",
                                   round, FLOP_NAME[flop], clock_loaded[flop], clock_pulse[flop], predicted));
                end else begin
                    if (pulsed !== predicted) begin
                        clock_miss[chain]++;
                        if (gate >= 0) begin
                            wrong_flops[gate]++;
                            if (first_wrong[gate] < 0)
                                first_wrong[gate] = flop;
                        end else begin
                            show($sformatf("round %0d: %s on chain %0d (%s) was %0s by the %s pulse", round,
                                           FLOP_NAME[flop], chain, SCAN_CLOCK[chain],
                                           pulsed ? "clocked" : "not clocked", domain));
                        end
                    end
                    if (predicted) begin
                        expected[flop] = ~d_loaded[flop];
                        clocked[chain]++;
                        if ($isunknown(d_loaded[flop])) begin
                            unknown[chain]++;
                            show($sformatf("round %0d: %s D pin unknown at the capture edge", round,
                                           FLOP_NAME[flop]));
                        end
                    end else begin
                        expected[flop] = qn_loaded[flop];
                        held[chain]++;
                    end
                end

                if (qn_after[flop] !== expected[flop]) begin
                    state_miss[chain]++;
                    if (qn_after[flop] === ~si_loaded[flop])
                        scan_taken[chain]++;
                    show($sformatf("round %0d: %s holds QN %b after the capture, expected %b (D %b, SI %b)", round,
                                   FLOP_NAME[flop], qn_after[flop], expected[flop], d_loaded[flop],
                                   si_loaded[flop]));
                end
            end

            // One line for each gate whose flops disagree with its enable
            for (int gate = 0; gate < SCAN_GATES; gate++) begin
                string text;
                if (wrong_flops[gate] == 0)
                    continue;
                gate_wrong[gate] += wrong_flops[gate];
                text = $sformatf("round %0d: gate %s has enable %b at %s, so its flops %0s", round, GATE_NAME[gate],
                                 enable_loaded[gate], GATE_ENABLE[gate], gate_passes[gate] ? "take the pulse" : "hold");
                $display("capture: %s, but %0d of its %0d were %0s (first %s)", text, wrong_flops[gate],
                         gate_flops[gate], gate_passes[gate] ? "not clocked" : "clocked", FLOP_NAME[first_wrong[gate]]);
            end

            // Unload while the next pattern goes in
            shift_pass(pattern_kind(round + 1));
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

        // Chains
        total_compared = 0;
        total_miss     = 0;
        total_other    = table_errors;
        $display("capture: %s domain, seed %0d, rounds run %0d, %0d chain flops, %0d clock gates", domain, seed, round,
                 SCAN_FLOPS, SCAN_GATES);
        $display("capture: %5s  %5s  %6s  %8s  %7s  %6s  %7s  %6s  %6s  %6s  %6s  %10s", "chain", "clock", "flops",
                 "compared", "clocked", "held", "unknown", "clock", "load", "state", "scan", "mismatches");
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            $display("capture: %5d  %5s  %6d  %8d  %7d  %6d  %7d  %6d  %6d  %6d  %6d  %10d", chain, SCAN_CLOCK[chain],
                     SCAN_LENGTH[chain], compared[chain], clocked[chain], held[chain], unknown[chain],
                     clock_miss[chain], load_miss[chain], state_miss[chain], scan_taken[chain], miss[chain]);
            total_compared += compared[chain];
            total_miss     += miss[chain] + state_miss[chain];
            total_other    += unknown[chain] + clock_miss[chain] + load_miss[chain];
        end
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            if (scan_taken[chain] != 0)
                $display("capture: chain %0d took its scan input at %0d flop captures, as with SE high", chain,
                         scan_taken[chain]);
        end

        // Gates
        $display("capture: %-56s  %5s  %5s  %6s  %6s  %6s", "gate", "clock", "flops", "open", "closed", "wrong");
        for (int gate = 0; gate < SCAN_GATES; gate++) begin
            if (gate_clock[gate] != domain)
                continue;
            $display("capture: %-56s  %5s  %5d  %6d  %6d  %6d", GATE_NAME[gate], gate_clock[gate], gate_flops[gate],
                     gate_open[gate], gate_closed[gate], gate_wrong[gate]);
            if (gate_open[gate] == 0 || gate_closed[gate] == 0) begin
                $display("capture: gate %s was never %0s, rounds run %0d", GATE_NAME[gate],
                         gate_open[gate] == 0 ? "open" : "closed", round);
                total_other++;
            end
        end

        if (shown > SHOW_ERRORS)
            $display("capture: %0d more messages not shown", shown - SHOW_ERRORS);
        if (total_miss != 0 || total_other != 0 || total_compared != round * SCAN_FLOPS)
            $error("capture: FAIL %s domain, %0d mismatches, %0d other faults, %0d of %0d bits compared",
                   domain, total_miss, total_other, total_compared, round * SCAN_FLOPS);
        else
            $display("capture: PASS %s domain, %0d bits compared, rounds run %0d", domain, total_compared, round);
        $finish;
    end

endmodule
