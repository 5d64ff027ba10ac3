// ============================================================================
// cmp_reset_split_props.sv
// AHB transfer state after a split reset edge
// ============================================================================

// hresetn resets the slave's transfer state straight from the pin, and an
// assertion inside an edge's setup window can leave each bit of the register
// at either its reset value or its next value. The property takes every next
// value that the register reaches with hresetn high, every mix of it with
// the reset value (mask is left free), and shows that a mix is SEND only
// where the next value is. A request must come from SEND and never while
// hresetn is low.
module cmp_reset_split_props #(
    parameter logic [2:0] SEND_CODE = 3'b000
) (
    input logic       hclk,
    input logic       hresetn,
    input logic       core_in_reset,
    input logic       send,
    input logic [2:0] state,
    input logic [2:0] mask
);

    // ------------------------------------------------------------------------
    // Reset value
    // ------------------------------------------------------------------------
    logic       started     = 1'b0;
    logic       past_reset  = 1'b0;
    logic       reset_known = 1'b0;
    logic [2:0] reset_value;

    always @(posedge hclk) begin
        started    <= 1'b1;
        past_reset <= !hresetn;
        if (past_reset) begin
            reset_value <= state;
            reset_known <= 1'b1;
        end
    end

    always @(*) begin
        if (!started)
            assume (!hresetn);
    end

    // ------------------------------------------------------------------------
    // Request decode and mixes
    // ------------------------------------------------------------------------
    logic [2:0] mix;

    assign mix = (state & mask) | (reset_value & ~mask);

    always @(*) begin
        request_from_send: assert (!send || (state == SEND_CODE && !core_in_reset));
        no_send_in_reset:  assert (!send || hresetn);
        if (started && !past_reset && reset_known)
            no_split_send: assert (mix != SEND_CODE || state == SEND_CODE);
    end

endmodule

bind cmp_ahb_slave cmp_reset_split_props #(.SEND_CODE(SEND)) u_split_props (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_in_reset (core_in_reset),
    .send          (send),
    .state         (state)
);
