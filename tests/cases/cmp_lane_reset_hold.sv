// ============================================================================
// cmp_lane_reset_hold.sv
// Lane with its reset held for a minimum length
// ============================================================================

// Every low pulse of reset_request_n reaches the lane as a reset of at least
// HOLD_CYCLES cycles, so an equivalence check of this top sees only resets
// of the specified length.
module cmp_lane_reset_hold #(
    parameter int HOLD_CYCLES = 4
) (
    input  logic         clk,
    input  logic         reset_request_n,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [127:0] in_data,
    input  logic [1:0]   in_keep,
    input  logic         in_start,
    input  logic [11:0]  in_crossing,

    output logic         lane_valid,
    input  logic         lane_ready,
    output logic [127:0] lane_data,
    output logic [1:0]   lane_pair,
    output logic         lane_close,

    input  logic         cfg_flush,
    input  logic [15:0]  cfg_idle_limit,
    output logic [31:0]  stat_objects,
    output logic [31:0]  stat_bits,
    output logic [31:0]  stat_escapes,

    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    logic [7:0] hold_count;
    logic       rst_n;

    always_ff @(posedge clk) begin
        if (!reset_request_n) begin
            hold_count <= 8'(HOLD_CYCLES - 1);
        end else if (hold_count != '0) begin
            hold_count <= hold_count - 8'd1;
        end
    end

    assign rst_n = reset_request_n & (hold_count == '0);

    cmp_lane u_lane (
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

endmodule
