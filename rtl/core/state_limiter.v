// ============================================================================
// state_limiter.v
// Token bucket of the new-connection limiter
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

    // ------------------------------------------------------------------------
    // Configuration, registered
    // ------------------------------------------------------------------------

    reg         unlimited;
    reg         rate_above_burst;
    reg  [15:0] clip_level;
    reg  [15:0] rate;
    reg  [15:0] burst;

    always @(posedge clk) begin
        unlimited        <= limit_rate == 16'd0;
        rate_above_burst <= limit_rate > limit_burst;
        clip_level       <= limit_burst - limit_rate;
        rate             <= limit_rate;
        burst            <= limit_burst;
    end

    // ------------------------------------------------------------------------
    // Tokens
    // ------------------------------------------------------------------------

    // A take and a refill never meet in one cycle: the refill waits for the
    // next cycle without a take, so each update passes one carry chain.
    // An open while LIMIT_RATE is 0 spends no token, so the bucket is as
    // full as before when the limiter is turned on.
    reg  [15:0] tokens;
    reg         refill_due;

    wire        spend   = take && !unlimited;
    wire [15:0] raised  = tokens + rate;
    wire        clipped = rate_above_burst || tokens > clip_level;

    // The bucket starts full and follows a lowered burst size.
    always @(posedge clk)
        if (rst) begin
            tokens     <= 16'hFFFF;
            refill_due <= 1'b0;
        end else begin
            if (spend) begin
                if (tokens != 16'd0)
                    tokens <= tokens - 16'd1;
            end else if (refill_due) begin
                tokens <= clipped ? burst : raised;
            end else if (tokens > burst) begin
                tokens <= burst;
            end
            if (ms_pulse)
                refill_due <= 1'b1;
            else if (!spend)
                refill_due <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Token check
    // ------------------------------------------------------------------------

    // The flags follow the tokens a cycle late, so the takes of this cycle
    // and the one before are still to be subtracted from them.
    reg         has_one;
    reg         has_two;
    reg         has_three;
    reg         take_before;

    always @(posedge clk) begin
        has_one     <= tokens != 16'd0;
        has_two     <= tokens[15:1] != 15'd0;
        has_three   <= tokens > 16'd2;
        take_before <= spend & ~rst;
    end

    assign token_ok = unlimited ||
                      (take && take_before ? has_three :
                       take || take_before ? has_two : has_one);

endmodule
