// ============================================================================
// masking.sv
// Limiter pair with and without F16 under hcfw_top
// ============================================================================

module masking (
    input wire        clk,
    input wire        rst,
    input wire        ms_pulse,
    input wire [15:0] limit_rate,
    input wire [15:0] limit_burst,
    input wire        take
);

    // ------------------------------------------------------------------------
    // Limiter as built and with F16
    // ------------------------------------------------------------------------

    wire        original_ok;
    wire [15:0] original_tokens;
    wire        original_refill_due;
    wire [2:0]  original_flags;
    wire        original_take_before;
    wire [15:0] original_burst;
    wire [15:0] original_clip_level;
    wire [17:0] original_rate;

    wire        planted_ok;
    wire [15:0] planted_tokens;
    wire        planted_refill_due;
    wire [2:0]  planted_flags;
    wire        planted_take_before;
    wire [15:0] planted_burst;
    wire [15:0] planted_clip_level;
    wire [17:0] planted_rate;

    limiter_original original (
        .clk               (clk),
        .rst               (rst),
        .ms_pulse          (ms_pulse),
        .limit_rate        (limit_rate),
        .limit_burst       (limit_burst),
        .take              (take),
        .token_ok          (original_ok),
        .probe_tokens      (original_tokens),
        .probe_refill_due  (original_refill_due),
        .probe_flags       (original_flags),
        .probe_take_before (original_take_before),
        .probe_burst       (original_burst),
        .probe_clip_level  (original_clip_level),
        .probe_rate        (original_rate)
    );

    limiter_planted planted (
        .clk               (clk),
        .rst               (rst),
        .ms_pulse          (ms_pulse),
        .limit_rate        (limit_rate),
        .limit_burst       (limit_burst),
        .take              (take),
        .token_ok          (planted_ok),
        .probe_tokens      (planted_tokens),
        .probe_refill_due  (planted_refill_due),
        .probe_flags       (planted_flags),
        .probe_take_before (planted_take_before),
        .probe_burst       (planted_burst),
        .probe_clip_level  (planted_clip_level),
        .probe_rate        (planted_rate)
    );

    // ------------------------------------------------------------------------
    // Environment of hcfw_top
    // ------------------------------------------------------------------------

    // config_crossing keeps the host's LIMIT_BURST through a state reset, so
    // the limiter sees any value of it. The fault stays inside the limiter
    // for every value below 0xFFFF. token_take is a register cleared by the
    // same reset.
    reg [1:0] steps      = 2'd0;
    reg       rst_before = 1'b1;
    wire      started    = steps == 2'd2;

    always @(posedge clk) begin
        if (!started)
            steps <= steps + 2'd1;
        rst_before <= rst;
    end

    always @(*) begin
        if (!started)
            assume (rst);
`ifndef UNMASKED
        if (rst)
            assume (limit_burst != 16'hFFFF);
`endif
        if (rst_before && !rst)
            assume (!take);
    end

    // ------------------------------------------------------------------------
    // Equal outputs, and the bucket equal after the first cycle
    // ------------------------------------------------------------------------

    always @(*)
        if (started) begin
            assert (original_ok == planted_ok);
            if (!rst_before)
                assert (original_tokens == planted_tokens);
            assert (original_tokens == planted_tokens ||
                    original_tokens == 16'hFFFF && planted_tokens == 16'hFFFE);
            assert (original_refill_due == planted_refill_due);
            assert (original_flags == planted_flags);
            assert (original_take_before == planted_take_before);
            assert (original_burst == planted_burst);
            assert (original_clip_level == planted_clip_level);
            assert (original_rate == planted_rate);
        end

endmodule
