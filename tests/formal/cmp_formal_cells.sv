// ============================================================================
// cmp_formal_cells.sv
// Clock gate cell and reference stand-in for proofs
// ============================================================================

// The kit's clock gate: a latch open while CLK is low.
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

// The reference memories feed only object data, so a proof about valid
// flags takes their outputs as free.
module cmp_lane_reference (
    input  logic         clk,
    input  logic         rst,
    input  logic         advance,
    input  logic         beat_valid,
    input  logic [127:0] beat_data,
    input  logic [1:0]   beat_keep,
    input  logic         beat_start,
    output logic [1:0]   reference_valid,
    output logic [127:0] reference_data
);
endmodule
