// ============================================================================
// tb_config_crossing.sv
// Configuration copy through state resets and scrub requests
// ============================================================================

`timescale 1ns / 1ps

module tb_config_crossing;

    integer errors = 0;
    bit     inject_error;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR: %s at %0t", what, $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks, resets and registers
    // ------------------------------------------------------------------------

    reg         core_clk         = 1'b0;
    reg         core_global_rst  = 1'b1;
    reg         state_clk        = 1'b0;
    reg         state_global_rst = 1'b1;
    reg         state_rst        = 1'b1;

    always #5.000 core_clk  = ~core_clk;
    always #5.556 state_clk = ~state_clk;

    // Configuration defaults of the host registers
    reg [14:0]  idle_tcp       = 15'd3600;
    reg [14:0]  idle_embryonic = 15'd30;
    reg [14:0]  idle_other     = 15'd60;
    reg [14:0]  linger         = 15'd2;
    reg [15:0]  limit_rate     = 16'd0;
    reg [15:0]  limit_burst    = 16'd64;
    reg [127:0] hash_secret    = 128'd0;
    reg         scrub_pulse    = 1'b0;

    wire [14:0]  idle_tcp_state;
    wire [14:0]  idle_embryonic_state;
    wire [14:0]  idle_other_state;
    wire [14:0]  linger_state;
    wire [15:0]  limit_rate_state;
    wire [15:0]  limit_burst_state;
    wire [127:0] hash_secret_state;
    wire         scrub_request_state;

    config_crossing dut (.*);

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    integer scrub_requests = 0;

    always @(posedge state_clk)
        if (scrub_request_state)
            scrub_requests = scrub_requests + 1;

    wire [221:0] host_word  = {hash_secret, limit_burst, limit_rate,
                               linger, idle_other, idle_embryonic, idle_tcp};
    wire [221:0] state_word = {hash_secret_state, limit_burst_state, limit_rate_state,
                               linger_state, idle_other_state, idle_embryonic_state,
                               idle_tcp_state};

    // The state engine latches the secret for the scrub of a reset in the
    // second state cycle after the release, and the limiter clips its bucket
    // to the burst in the first. The copy must hold the host's word from the
    // first cycle on.
    task automatic expect_host_word_after_release(input string what);
        for (int i = 0; i < 12; i++) begin
            @(posedge state_clk);
            #0.1;
            if (state_word != host_word) begin
                check(0, $sformatf("%s: state cycle %0d after the release, secret %h burst %0d, host %h %0d",
                                   what, i + 1, hash_secret_state, limit_burst_state,
                                   hash_secret, limit_burst));
                break;
            end
        end
    endtask

    task automatic expect_settled(input string what);
        repeat (30) @(posedge state_clk);
        #0.1;
        check(state_word == host_word, {what, ": copy follows the host registers"});
    endtask

    task automatic state_reset(input integer cycles);
        @(negedge state_clk);
        state_rst = 1'b1;
        repeat (cycles) @(negedge state_clk);
        state_rst = 1'b0;
    endtask

    task automatic scrub;
        @(negedge core_clk);
        scrub_pulse = 1'b1;
        @(negedge core_clk);
        scrub_pulse = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer requests_before;

    initial begin
        inject_error = $test$plusargs("inject_error");

        // Configuration defaults before the first copy
        #33;
        check(state_word == host_word, "configuration defaults while every reset is held");
        check(!scrub_request_state, "no scrub request in reset");
        core_global_rst  = 1'b0;
        state_global_rst = 1'b0;
        repeat (20) @(negedge state_clk);
        state_rst = 1'b0;
        expect_settled("start");

        // Host configuration with a secret
        @(negedge core_clk);
        idle_tcp    = 15'd7200;
        linger      = 15'd5;
        limit_rate  = 16'd5;
        limit_burst = 16'd1000;
        hash_secret = 128'h0123456789ABCDEF_FEDCBA9876543210;
        expect_settled("host configuration");
        check(scrub_requests == 0, "no scrub request without SCRUB");

        // A SCRUB write requests one scrub
        scrub;
        expect_settled("after SCRUB");
        check(scrub_requests == (inject_error ? 2 : 1),
              $sformatf("%0d scrub requests after one SCRUB write", scrub_requests));

        // State reset (RESET bit 10, PLL1 unlock) keeps the host's word
        requests_before = scrub_requests;
        state_reset(16);
        expect_host_word_after_release("state reset");
        expect_settled("after a state reset");
        check(scrub_requests == requests_before, "no scrub request after a state reset");

        // Host registers written while the state domain is in reset
        requests_before = scrub_requests;
        @(negedge state_clk);
        state_rst = 1'b1;
        repeat (40) @(negedge state_clk);
        @(negedge core_clk);
        limit_burst = 16'hFFFF;
        hash_secret = 128'h9E3779B97F4A7C15_F39CC0605CEDC834;
        scrub;
        repeat (60) @(negedge state_clk);
        state_rst = 1'b0;
        expect_host_word_after_release("registers written in a state reset");
        expect_settled("after registers written in a state reset");
        check(scrub_requests == requests_before, "a SCRUB write in a state reset is served by its scrub");

        // Host reset pin: every domain, the state domain released last
        requests_before = scrub_requests;
        @(negedge state_clk);
        state_rst        = 1'b1;
        state_global_rst = 1'b1;
        core_global_rst  = 1'b1;
        repeat (16) @(negedge state_clk);
        core_global_rst  = 1'b0;
        state_global_rst = 1'b0;
        repeat (400) @(negedge state_clk);
        state_rst = 1'b0;
        expect_host_word_after_release("host reset pin");
        expect_settled("after the host reset pin");
        check(scrub_requests == requests_before, "no scrub request after the host reset pin");

        // A later SCRUB write still requests one scrub, with its secret
        hash_secret = 128'h00000001_00000002_00000003_00000004;
        repeat (30) @(negedge core_clk);
        scrub;
        expect_settled("SCRUB after the resets");
        check(scrub_requests == requests_before + 1,
              $sformatf("%0d scrub requests after one more SCRUB write", scrub_requests - requests_before));

        if (errors == 0) begin
            $display("PASS tb_config_crossing");
            $finish;
        end
        $display("FAIL tb_config_crossing: %0d errors", errors);
        $fatal(1);
    end

endmodule
