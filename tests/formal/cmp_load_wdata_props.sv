// ============================================================================
// cmp_load_wdata_props.sv
// AHB write-data load after a split reset edge
// ============================================================================

// A split hresetn edge can leave LOAD, for example from a mix of WAIT and
// READY, while the pin is still low. The load must then take nothing, which
// only the pin term of load_wdata ensures. This module is bound on its own,
// because the 1.4 slave has no load_wdata port.
module cmp_load_wdata_props #(
    parameter logic [2:0] LOAD_CODE = 3'b000
) (
    input logic       hresetn,
    input logic       core_in_reset,
    input logic       load_wdata,
    input logic [2:0] state
);

    always @(*) begin
        load_from_load:   assert (!load_wdata || (state == LOAD_CODE && !core_in_reset));
        no_load_in_reset: assert (!load_wdata || hresetn);
    end

endmodule

bind cmp_ahb_slave cmp_load_wdata_props #(.LOAD_CODE(LOAD)) u_load_props (
    .hresetn       (hresetn),
    .core_in_reset (core_in_reset),
    .load_wdata    (load_wdata),
    .state         (state)
);
