// ============================================================================
// cmp_stall_props.sv
// Saturating input stall counters of the register block
// ============================================================================

// The counters start from any value, so the proof covers every state,
// all ones included.
module cmp_stall_props
    import cmp_pkg::*;
(
    input logic        clk,
    input logic        reset,
    input logic        stat_stall  [LANES],
    input logic [31:0] lane_stalls [LANES]
);

    logic started = 1'b0;
    logic past_reset;

    always @(posedge clk) begin
        started    <= 1'b1;
        past_reset <= reset;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic        past_stall;
        logic [31:0] past_count;

        always @(posedge clk) begin
            past_stall <= stat_stall[lane];
            past_count <= lane_stalls[lane];
        end

        always @(posedge clk) begin
            if (started) begin
                if (past_reset)
                    cleared: assert (lane_stalls[lane] == '0);
                else if (past_stall && past_count == '1)
                    held_at_limit: assert (lane_stalls[lane] == '1);
                else if (past_stall)
                    counted: assert (lane_stalls[lane] == past_count + 32'd1);
                else
                    held: assert (lane_stalls[lane] == past_count);
            end
        end
    end

endmodule

bind cmp_reg_block cmp_stall_props u_stall_props (
    .clk         (clk),
    .reset       (reset),
    .stat_stall  (stat_stall),
    .lane_stalls (lane_stalls)
);
