// ============================================================================
// cmp_valid_reset_props.sv
// Redundancy of the object packer's valid reset
// ============================================================================

// The engines' packed_valid flags are reset with the rest of the engine.
// Without that reset a flag would follow code_valid, which is reset one
// stage earlier. The shadow flags below are the flags without the reset,
// and the properties show that no reader of the flags can tell them apart
// once every reset lasts RESET_MIN cycles. Their readers are busy and the
// clock gates, which the reset holds open, unit_valid, which is reset too,
// and beat_objects, which is read only with a beat at stage 7.
module cmp_valid_reset_props #(
    parameter int RESET_MIN = 2
) (
    input logic       clk,
    input logic       rst,
    input logic       scan_en,
    input logic       advance,
    input logic       beat_valid,
    input logic [1:0] beat_objects,
    input logic [1:0] engine_clk,
    input logic [1:0] code_valid,
    input logic [1:0] packed_valid
);

    // ------------------------------------------------------------------------
    // Resets of the minimum length
    // ------------------------------------------------------------------------
    logic       started   = 1'b0;
    logic [3:0] reset_run = '0;

    always @(posedge clk) begin
        started   <= 1'b1;
        reset_run <= !rst ? 4'd0 : (reset_run == 4'd15 ? reset_run : reset_run + 4'd1);
    end

    always @(*) begin
        assume (!scan_en);
        if (!started || (reset_run != '0 && reset_run < 4'(RESET_MIN)))
            assume (rst);
    end

    // ------------------------------------------------------------------------
    // Flags without the reset
    // ------------------------------------------------------------------------
    logic [1:0] shadow_packed;
    logic [1:0] shadow_objects;
    logic [1:0] single_objects;
    logic [1:0] single_packed;

    always @(posedge engine_clk[0]) begin
        shadow_packed[0] <= code_valid[0];
    end

    always @(posedge engine_clk[1]) begin
        shadow_packed[1] <= code_valid[1];
    end

    // Engine 0 alone without the reset, and both engines
    assign single_packed = {packed_valid[1], shadow_packed[0]};

    always @(posedge clk) begin
        if (advance) begin
            shadow_objects <= {shadow_packed[0] & shadow_packed[1], shadow_packed[0] ^ shadow_packed[1]};
            single_objects <= {single_packed[0] & single_packed[1], single_packed[0] ^ single_packed[1]};
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (started && !rst)
            flags_alike: assert (shadow_packed == packed_valid);
        if (started && advance && beat_valid) begin
            objects_alike: assert (shadow_objects == beat_objects);
            single_alike: assert (single_objects == beat_objects);
        end
    end

endmodule

bind cmp_lane_coder cmp_valid_reset_props u_valid_reset_props (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .beat_valid   (beat_valid),
    .beat_objects (beat_objects),
    .engine_clk   (engine_clk),
    .code_valid   ({g_engine[1].u_engine.code_valid, g_engine[0].u_engine.code_valid}),
    .packed_valid (packed_valid)
);
