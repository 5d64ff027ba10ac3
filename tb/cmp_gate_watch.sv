// ============================================================================
// cmp_gate_watch.sv
// Clock gate activity checks, bound into every lane
// ============================================================================

`timescale 1ns / 1ps

module cmp_gate_watch (
    input logic        clk,
    input logic        rst,
    input logic        advance,
    input logic        in_valid,
    input logic        in_ready,
    input logic [1:0]  in_keep,
    input logic        in_start,
    input logic        cfg_flush,
    input logic [15:0] cfg_idle_limit,
    input logic [1:0]  engine_clk,
    input logic        packer_clk
);

    // A beat taken while the stages are held waits one advancing edge in the
    // second input entry. It leaves stage 7 on the seventh advancing edge
    // after that and is merged on the next edge, so a group is idle from the
    // tenth advancing edge after its last work.
    localparam int DRAIN_EDGES = 10;

    // A flush closes the page at stage 7 on the next advancing edge, and an
    // idle close comes exactly IDLE_LIMIT cycles after the last beat leaves
    // that stage, on the seventh or eighth advancing edge after it was taken.
    // Both merge one edge later.
    localparam int FLUSH_EDGES = 4;
    localparam int LEAVE_EARLY = 7;
    localparam int LEAVE_LATE  = 8;
    localparam int IDLE_MARGIN = 3;

    int unsigned engine_age [2];
    int unsigned beat_age;
    int unsigned flush_age;
    int unsigned idle_early;
    int unsigned idle_late;
    bit          armed;
    int unsigned engine_ticks [2];
    int unsigned packer_ticks;
    int unsigned checked_cycles;

    initial begin
        engine_age[0]  = DRAIN_EDGES;
        engine_age[1]  = DRAIN_EDGES;
        beat_age       = DRAIN_EDGES;
        flush_age      = FLUSH_EDGES;
        idle_early     = 0;
        idle_late      = 0;
        armed          = 0;
        engine_ticks   = '{0, 0};
        packer_ticks   = 0;
        checked_cycles = 0;
    end

    function automatic int unsigned saturate(int unsigned value, int unsigned limit);
        return (value < limit) ? value + 1 : limit;
    endfunction

    // ------------------------------------------------------------------------
    // Work seen at the ports
    // ------------------------------------------------------------------------
    // Engine s works for a beat that carries an object of slot s, and engine
    // 0 also for the crossing marker of a start beat. The packer works for
    // every beat, and for the merge of an early close.
    bit taken;

    always @(posedge clk) begin
        taken = in_valid === 1'b1 && in_ready === 1'b1;
        if (rst !== 1'b0) begin
            armed = 0;
        end else begin
            if (!armed) begin
                engine_age = '{0, 0};
                beat_age   = 0;
                idle_early = 0;
                idle_late  = 0;
            end
            armed = 1;
            if (advance === 1'b1) begin
                engine_age[0] = saturate(engine_age[0], DRAIN_EDGES);
                engine_age[1] = saturate(engine_age[1], DRAIN_EDGES);
                beat_age      = saturate(beat_age, DRAIN_EDGES);
                flush_age     = saturate(flush_age, FLUSH_EDGES);
            end
            if (beat_age >= LEAVE_EARLY)
                idle_early = idle_early + 1;
            if (beat_age >= LEAVE_LATE)
                idle_late = idle_late + 1;
            if (taken) begin
                if (in_keep[0] || in_start)
                    engine_age[0] = 0;
                if (in_keep[1])
                    engine_age[1] = 0;
                beat_age   = 0;
                idle_early = 0;
                idle_late  = 0;
            end
            if (cfg_flush === 1'b1)
                flush_age = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Edges of idle groups
    // ------------------------------------------------------------------------
    function automatic bit packer_idle();
        int unsigned limit;
        limit = int'(cfg_idle_limit);
        if (beat_age < DRAIN_EDGES || flush_age < FLUSH_EDGES)
            return 0;
        if (limit != 0 && idle_early + IDLE_MARGIN >= limit && idle_late <= limit + IDLE_MARGIN)
            return 0;
        return 1;
    endfunction

    for (genvar engine = 0; engine < 2; engine++) begin : g_engine
        always @(posedge engine_clk[engine]) begin
            if (armed && rst === 1'b0 && engine_age[engine] >= DRAIN_EDGES) begin
                engine_ticks[engine] = engine_ticks[engine] + 1;
                if (engine_ticks[engine] <= 3)
                    $error("gate watch %m: engine %0d clock runs with no object for it in stages 0 to 7",
                           engine);
            end
        end
    end

    always @(posedge packer_clk) begin
        if (armed && rst === 1'b0 && packer_idle()) begin
            packer_ticks = packer_ticks + 1;
            if (packer_ticks <= 3)
                $error("gate watch %m: packer clock runs with no beat or close to merge");
        end
    end

    always @(posedge clk) begin
        if (armed && rst === 1'b0 && engine_age[0] >= DRAIN_EDGES && engine_age[1] >= DRAIN_EDGES && packer_idle())
            checked_cycles = checked_cycles + 1;
    end

    final begin
        $display("gate watch %m: %0d idle cycles checked, edges while idle: engine 0 %0d, engine 1 %0d, packer %0d",
                 checked_cycles, engine_ticks[0], engine_ticks[1], packer_ticks);
    end

endmodule

bind cmp_lane cmp_gate_watch u_gate_watch (
    .clk            (clk),
    .rst            (rst),
    .advance        (advance),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_keep        (in_keep),
    .in_start       (in_start),
    .cfg_flush      (cfg_flush),
    .cfg_idle_limit (cfg_idle_limit),
    .engine_clk     (u_coder.engine_clk),
    .packer_clk     (packer_clk)
);
