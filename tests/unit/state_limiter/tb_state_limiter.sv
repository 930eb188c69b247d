// ============================================================================
// tb_state_limiter.sv
// Token bucket counts after resets, refills and burst changes
// ============================================================================

`timescale 1ns / 1ps

module tb_state_limiter;

    // Decisions take tokens at least four state cycles apart.
    localparam integer SPACING = 4;

    integer errors = 0;
    bit     inject_error;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR: %s at %0t", what, $time);
        end
    endtask

    reg        clk         = 1'b0;
    reg        rst         = 1'b1;
    reg        ms_pulse    = 1'b0;
    reg [15:0] limit_rate  = 16'd0;
    reg [15:0] limit_burst = 16'd64;
    reg        take        = 1'b0;
    wire       token_ok;

    always #5.556 clk = ~clk;

    state_limiter dut (.*);

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    // The configuration is set before the reset and held through it.
    task automatic state_reset(input [15:0] rate, input [15:0] burst);
        @(negedge clk);
        limit_rate  = rate;
        limit_burst = burst;
        rst         = 1'b1;
        cycles(4);
        rst = 1'b0;
        cycles(4);
    endtask

    task automatic configure(input [15:0] rate, input [15:0] burst);
        @(negedge clk);
        limit_rate  = rate;
        limit_burst = burst;
        cycles(4);
    endtask

    task automatic millisecond;
        @(negedge clk);
        ms_pulse = 1'b1;
        @(negedge clk);
        ms_pulse = 1'b0;
        cycles(4);
    endtask

    // Opens that find a token, each one spending it, until the first open
    // without a token or until limit opens have found one
    task automatic opens(input integer limit, output integer granted);
        granted = 0;
        forever begin
            @(negedge clk);
            if (!token_ok || granted == limit)
                break;
            take = 1'b1;
            @(negedge clk);
            take = 1'b0;
            granted = granted + 1;
            cycles(SPACING - 2);
        end
        cycles(4);
    endtask

    task automatic expect_opens(input integer expected, input string what);
        integer granted;
        opens(expected + 1, granted);
        $display("%s: %0d opens with a token", what, granted);
        check(granted == expected, $sformatf("%s: %0d opens with a token, expected %0d", what,
                                             granted, expected));
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer granted;

    initial begin
        inject_error = $test$plusargs("inject_error");

        // Disabled at the configuration default, where opens spend no token
        state_reset(16'd0, 16'd64);
        opens(200, granted);
        check(granted == 200, $sformatf("LIMIT_RATE 0: %0d of 200 opens with a token", granted));
        configure(16'd5, 16'd64);
        expect_opens(64, "rate 5 after 200 unlimited opens");
        millisecond;
        expect_opens(5, "rate 5, one millisecond later");

        // Turned off and on again with tokens left
        expect_opens(0, "rate 5, bucket drained");
        configure(16'd0, 16'd64);
        millisecond;
        opens(100, granted);
        check(granted == 100, $sformatf("LIMIT_RATE 0 again: %0d of 100 opens with a token",
                                        granted));
        configure(16'd5, 16'd64);
        expect_opens(0, "rate 5 after 100 unlimited opens on an empty bucket");
        millisecond;
        configure(16'd0, 16'd64);
        opens(50, granted);
        configure(16'd5, 16'd64);
        expect_opens(5, "rate 5 after 50 unlimited opens on 5 tokens");

        // Full after a state reset, up to the top of the LIMIT_BURST range
        state_reset(16'd1, 16'd1);
        expect_opens(1, "burst 1 after a reset");
        state_reset(16'd1, 16'd64);
        expect_opens(64, "burst 64 after a reset");
        state_reset(16'd1, 16'hFFFE);
        expect_opens(65534, "burst 0xFFFE after a reset");
        state_reset(16'd1, 16'hFFFF);
        expect_opens(inject_error ? 65536 : 65535, "burst 0xFFFF after a reset");

        // Refills of LIMIT_RATE each millisecond, capped at LIMIT_BURST
        configure(16'd1000, 16'hFFFF);
        millisecond;
        expect_opens(1000, "rate 1000, one millisecond");
        millisecond;
        millisecond;
        millisecond;
        expect_opens(3000, "rate 1000, three milliseconds");
        state_reset(16'd3, 16'hFFFF);
        opens(2, granted);
        millisecond;
        expect_opens(65535, "two opens and a refill of 3 at burst 0xFFFF");
        configure(16'd100, 16'd8);
        millisecond;
        expect_opens(8, "rate 100 above burst 8");

        // A lowered burst caps the bucket at once, a raised one fills by the rate
        state_reset(16'd20, 16'hFFFF);
        configure(16'd20, 16'd10);
        expect_opens(10, "burst lowered from 0xFFFF to 10");
        configure(16'd20, 16'd50);
        expect_opens(0, "burst raised to 50 on an empty bucket");
        millisecond;
        millisecond;
        millisecond;
        expect_opens(50, "burst 50, rate 20, three milliseconds");

        if (errors == 0) begin
            $display("PASS tb_state_limiter");
            $finish;
        end
        $display("FAIL tb_state_limiter: %0d errors", errors);
        $fatal(1);
    end

endmodule
