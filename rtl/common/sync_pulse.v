// ============================================================================
// sync_pulse.v
// Single-cycle pulse crossing by toggle
// ============================================================================

// Pulses closer together than about three destination cycles merge into one.

module sync_pulse (
    input  wire src_clk,
    input  wire src_rst,
    input  wire pulse_in,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire pulse_out
);

    reg toggle;

    // Configuration value equal to the reset value, for a crossing whose
    // source reset is tied low
    initial toggle = 1'b0;

    always @(posedge src_clk or posedge src_rst)
        if (src_rst)
            toggle <= 1'b0;
        else if (pulse_in)
            toggle <= ~toggle;

    wire toggle_dst;
    reg  toggle_last;

    // Configuration value equal to the reset value, as in sync_bit
    initial toggle_last = 1'b0;

    sync_bit #(.STAGES(2)) sync_toggle (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (toggle),
        .q   (toggle_dst)
    );

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst)
            toggle_last <= 1'b0;
        else
            toggle_last <= toggle_dst;

    assign pulse_out = toggle_dst ^ toggle_last;

endmodule
