// ============================================================================
// tb_clock_reset.sv
// Per-domain resets: locks, pin, requests, port down
// ============================================================================

`timescale 1ns / 1ps

module tb_clock_reset;

    localparam LOCK_HOLD    = 32;
    localparam REQUEST_HOLD = 16;
    localparam PHY_CYCLES   = 200;

    integer errors = 0;
    bit     inject_error;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR: %s at %0t", what, $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks and device under test
    // ------------------------------------------------------------------------

    reg       clk_ref   = 1'b0;
    reg       tx_clk    = 1'b0;
    reg       core_clk  = 1'b0;
    reg       state_clk = 1'b0;
    reg [7:0] rx_clk    = 8'd0;

    always #20.000 clk_ref   = ~clk_ref;
    always #4.000  tx_clk    = ~tx_clk;
    always #5.000  core_clk  = ~core_clk;
    always #5.556  state_clk = ~state_clk;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : rx_clock
            initial #(0.37 * g) forever #(4.0 + 0.001 * g) rx_clk[g] = ~rx_clk[g];
        end
    endgenerate

    reg        host_reset_n        = 1'b1;
    reg        pll_tx_core_locked  = 1'b0;
    reg        pll_state_locked    = 1'b0;
    reg  [7:0] rx_reset_request    = 8'd0;
    reg        tx_reset_request    = 1'b0;
    reg        core_reset_request  = 1'b0;
    reg        state_reset_request = 1'b0;
    reg  [7:0] rx_port_down        = 8'hFF;

    wire       ref_rst;
    wire       tx_rst;
    wire       core_rst;
    wire       state_rst;
    wire [7:0] rx_rst;
    wire       tx_global_rst;
    wire       core_global_rst;
    wire       state_global_rst;
    wire [7:0] rx_global_rst;
    wire [1:0] locked_ref;
    wire [1:0] phy_reset_n;

    clock_reset #(
        .LOCK_HOLD_CYCLES    (LOCK_HOLD),
        .REQUEST_HOLD_CYCLES (REQUEST_HOLD),
        .PHY_RESET_CYCLES    (PHY_CYCLES)
    ) dut (.*);

    // ------------------------------------------------------------------------
    // Reset event counters, one per domain: 0-7 rx, 8 tx, 9 core, 10 state
    // ------------------------------------------------------------------------

    wire [10:0] domain_rst = {state_rst, core_rst, tx_rst, rx_rst};
    integer     assertions [0:10];

    generate
        for (g = 0; g < 11; g = g + 1) begin : count
            initial assertions[g] = 0;
            always @(posedge domain_rst[g]) assertions[g] = assertions[g] + 1;
        end
    endgenerate

    task automatic clear_counts;
        for (int i = 0; i < 11; i++) assertions[i] = 0;
    endtask

    // Only the domains in mask were reset, once each
    task automatic expect_resets(input [10:0] mask, input string what);
        for (int i = 0; i < 11; i++)
            check(assertions[i] == (mask[i] ? 1 : 0),
                  $sformatf("%s: domain %0d reset %0d times", what, i, assertions[i]));
    endtask

    task automatic pulse_request(input integer target);
        @(posedge core_clk);
        #1;
        case (target)
            8:       tx_reset_request    = 1'b1;
            9:       core_reset_request  = 1'b1;
            10:      state_reset_request = 1'b1;
            default: rx_reset_request[target] = 1'b1;
        endcase
        @(posedge core_clk);
        #1;
        rx_reset_request    = 8'd0;
        tx_reset_request    = 1'b0;
        core_reset_request  = 1'b0;
        state_reset_request = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------


    initial begin
        inject_error = $test$plusargs("inject_error");

        // Power-on: every domain in reset from the first clock edges until the
        // locks are stable
        #30;
        check(tx_rst && core_rst && state_rst && (&rx_rst), "resets asserted at power-on");
        check(phy_reset_n == 2'b00, "PHY resets asserted at power-on");
        #2000;
        check(tx_rst && core_rst && state_rst, "held without lock");

        pll_tx_core_locked = 1'b1;
        pll_state_locked   = 1'b1;
        rx_port_down       = 8'h00;
        #(40.0 * (LOCK_HOLD - 4));
        check(tx_rst && core_rst && state_rst, "held during lock hold");
        #(40.0 * 12);
        check(!tx_rst && !core_rst && !state_rst, "released after lock hold");
        check(rx_rst == 8'h00, "rx released without port down");
        check(!tx_global_rst && !core_global_rst && !state_global_rst && rx_global_rst == 8'h00,
              "global resets released");
        #(40.0 * PHY_CYCLES);
        check(phy_reset_n == 2'b11, "PHY resets released");

        // Each register-port request resets its domain alone
        for (int target = 0; target < 11; target++) begin
            clear_counts();
            pulse_request(target);
            #(40.0 * (REQUEST_HOLD + 12));
            expect_resets(11'd1 << (inject_error && target == 9 ? 8 : target),
                          $sformatf("request %0d", target));
            check(domain_rst == 11'd0, $sformatf("request %0d released", target));
        end

        // A core reset after a tx request makes no second tx reset
        clear_counts();
        pulse_request(8);
        #(40.0 * (REQUEST_HOLD + 12));
        pulse_request(9);
        #(40.0 * (REQUEST_HOLD + 12));
        expect_resets(11'h300, "tx request then core request");

        // A lost PLL0 lock resets tx and core at once, state stays
        clear_counts();
        #3.3;
        pll_tx_core_locked = 1'b0;
        #0.1;
        check(tx_rst && core_rst, "tx and core reset as the lock falls");
        #500;
        pll_tx_core_locked = 1'b1;
        #(40.0 * (LOCK_HOLD + 12));
        expect_resets(11'h300, "PLL0 lock loss");

        clear_counts();
        pll_state_locked = 1'b0;
        #0.1;
        check(state_rst, "state reset as PLL1 lock falls");
        #500;
        pll_state_locked = 1'b1;
        #(40.0 * (LOCK_HOLD + 12));
        expect_resets(11'h400, "PLL1 lock loss");

        // Port down resets its rx domain alone until it is up again
        clear_counts();
        rx_port_down[5] = 1'b1;
        #400;
        check(rx_rst[5], "port 5 down holds rx5 in reset");
        rx_port_down[5] = 1'b0;
        #400;
        check(!rx_rst[5], "port 5 released");
        expect_resets(11'h020, "port 5 down");

        // Host reset pin: every domain, global resets and PHYs
        clear_counts();
        host_reset_n = 1'b0;
        #400;
        check(ref_rst && tx_rst && core_rst && state_rst && (&rx_rst), "host reset, every domain");
        check(tx_global_rst && core_global_rst && state_global_rst && (&rx_global_rst),
              "host reset, global resets");
        check(phy_reset_n == 2'b00, "host reset, PHY resets");
        host_reset_n = 1'b1;
        #(40.0 * (LOCK_HOLD + 16));
        check(domain_rst == 11'd0, "released after host reset");
        expect_resets(11'h7FF, "host reset");
        #(40.0 * PHY_CYCLES);
        check(phy_reset_n == 2'b11, "PHY resets released after host reset");

        if (errors == 0) begin
            $display("PASS tb_clock_reset");
            $finish;
        end
        $display("FAIL tb_clock_reset: %0d errors", errors);
        $fatal(1);
    end

    initial begin
        #2000000;
        $display("FAIL tb_clock_reset: timeout");
        $fatal(1);
    end

endmodule
