// ============================================================================
// fanout_copies.v
// Registered copies of one high-fanout signal
// ============================================================================

// Each copy is its own flip-flop named fanout_copy. flow/synth.tcl marks these
// keep, because opt_merge would otherwise fold the copies back into one net.

module fanout_copies #(
    parameter COPIES  = 2,
    parameter INITIAL = 1'b0
) (
    input  wire              clk,
    input  wire              d,
    output wire [COPIES-1:0] q
);

    genvar i;
    generate
        for (i = 0; i < COPIES; i = i + 1) begin : copy
            reg fanout_copy;

            initial fanout_copy = INITIAL;

            always @(posedge clk)
                fanout_copy <= d;

            assign q[i] = fanout_copy;
        end
    endgenerate

endmodule
