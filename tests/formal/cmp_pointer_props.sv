// ============================================================================
// cmp_pointer_props.sv
// First-code property of the lane bit pointer
// ============================================================================

// The lengths are the specification's: a marker is 19 bits and an object
// code at most 106, so a beat brings at most 231 bits. The simulation
// benches check every code length against the model, and the proof takes
// the bounds as given.
module cmp_pointer_props (
    input logic       clk,
    input logic       rst,
    input logic       advance,
    input logic       beat_valid,
    input logic       beat_start,
    input logic [7:0] unit0_len,
    input logic [7:0] unit1_len,
    input logic       close_now,
    input logic       page_full,
    input logic       header_push,
    input logic       first_valid,
    input logic [8:0] page_bits
);

    localparam int MARKER = 19;
    localparam int OBJECT = 106;
    localparam int TAIL   = OBJECT - 1;

    // ------------------------------------------------------------------------
    // Coder output
    // ------------------------------------------------------------------------
    logic started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started)
            assume (rst);
        if (beat_valid) begin
            assume (unit1_len <= 8'(OBJECT));
            if (beat_start)
                assume (unit0_len >= 8'(MARKER) && unit0_len <= 8'(MARKER + OBJECT));
            else
                assume (unit0_len <= 8'(OBJECT));
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------
    // Until a code begins in the open page, the page holds at most the tail
    // of the code before it, so no beat can fill it.
    always @(posedge clk) begin
        if (!rst) begin
            tail_only: assert (first_valid || page_bits <= 9'(TAIL));
            full_after_first: assert (!page_full || first_valid);
            header_first: assert (!(header_push && !close_now) || first_valid);
        end
    end

endmodule

bind cmp_lane_pointer cmp_pointer_props u_props (
    .clk         (clk),
    .rst         (rst),
    .advance     (advance),
    .beat_valid  (beat_valid),
    .beat_start  (beat_start),
    .unit0_len   (unit0_len),
    .unit1_len   (unit1_len),
    .close_now   (close_now),
    .page_full   (page_full),
    .header_push (header_push),
    .first_valid (first_valid),
    .page_bits   (page_bits)
);
