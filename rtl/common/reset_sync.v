// ============================================================================
// reset_sync.v
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    (* async_reg = "true" *) reg [STAGES-1:0] chain;

    // The chain starts asserted, as its reset value, so every domain starts
    // in reset and no flip-flop with a reset runs on its start value.
    initial chain = {STAGES{1'b1}};

    always @(posedge clk or posedge rst_in)
        if (rst_in)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign rst_out = chain[STAGES-1];

endmodule
