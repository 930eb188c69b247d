// ============================================================================
// state_limiter.v
// New-connection token bucket
// ============================================================================

module state_limiter (
    input  wire        clk,
    input  wire        rst,
    input  wire        ms_pulse,
    input  wire [15:0] limit_rate,
    input  wire [15:0] limit_burst,
    input  wire        take,
    output wire        token_ok
);

    reg  [15:0] tokens;

    wire [16:0] refilled = {1'b0, tokens} + {1'b0, limit_rate};
    wire [16:0] added    = ms_pulse ? refilled : {1'b0, tokens};
    wire [16:0] spent    = (take && tokens != 16'd0) ? added - 17'd1 : added;

    // The bucket starts full and follows a lowered burst size at once.
    always @(posedge clk)
        if (rst)
            tokens <= 16'hFFFF;
        else if (spent > {1'b0, limit_burst})
            tokens <= limit_burst;
        else
            tokens <= spent[15:0];

    // A token taken now is already spent for the decision in this cycle.
    assign token_ok = limit_rate == 16'd0 ||
                      (take ? tokens[15:1] != 15'd0 : tokens != 16'd0);

endmodule
