// ============================================================================
// tb_phy_reset.sv
// PHY reset length at the full count
// ============================================================================

`timescale 1ns / 1ps

module tb_phy_reset #(
    parameter COUNT_OVERRIDE = 0
);

    // phy_reset_n rises at the 250,001st ref edge after the ref release
    localparam integer PHY_RESET_CYCLES = 250000;
    localparam integer RELEASE_EDGE     = PHY_RESET_CYCLES + 1;

    integer errors = 0;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR: %s at %0t", what, $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clock and device under test
    // ------------------------------------------------------------------------

    // Only clk_ref runs, since the PHY reset counter lives in the ref domain
    reg       clk_ref      = 1'b0;
    reg       host_reset_n = 1'b1;
    wire [1:0] phy_reset_n;
    wire       ref_rst;

    always #20.000 clk_ref = ~clk_ref;

    generate
        if (COUNT_OVERRIDE == 0) begin : full
            clock_reset dut (
                .clk_ref             (clk_ref),
                .host_reset_n        (host_reset_n),
                .tx_clk              (1'b0),
                .core_clk            (1'b0),
                .state_clk           (1'b0),
                .rx_clk              (8'd0),
                .pll_tx_core_locked  (1'b0),
                .pll_state_locked    (1'b0),
                .rx_reset_request    (8'd0),
                .tx_reset_request    (1'b0),
                .core_reset_request  (1'b0),
                .state_reset_request (1'b0),
                .rx_port_down        (8'hFF),
                .ref_rst             (ref_rst),
                .tx_rst              (),
                .core_rst            (),
                .state_rst           (),
                .rx_rst              (),
                .tx_global_rst       (),
                .core_global_rst     (),
                .state_global_rst    (),
                .rx_global_rst       (),
                .locked_ref          (),
                .phy_reset_n         (phy_reset_n)
            );
        end else begin : override
            clock_reset #(
                .PHY_RESET_CYCLES (COUNT_OVERRIDE)
            ) dut (
                .clk_ref             (clk_ref),
                .host_reset_n        (host_reset_n),
                .tx_clk              (1'b0),
                .core_clk            (1'b0),
                .state_clk           (1'b0),
                .rx_clk              (8'd0),
                .pll_tx_core_locked  (1'b0),
                .pll_state_locked    (1'b0),
                .rx_reset_request    (8'd0),
                .tx_reset_request    (1'b0),
                .core_reset_request  (1'b0),
                .state_reset_request (1'b0),
                .rx_port_down        (8'hFF),
                .ref_rst             (ref_rst),
                .tx_rst              (),
                .core_rst            (),
                .state_rst           (),
                .rx_rst              (),
                .tx_global_rst       (),
                .core_global_rst     (),
                .state_global_rst    (),
                .rx_global_rst       (),
                .locked_ref          (),
                .phy_reset_n         (phy_reset_n)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Edge count from the ref release
    // ------------------------------------------------------------------------

    // The edge that releases ref_rst is not counted, because the count
    // samples ref_rst before the release takes effect.
    integer edges = 0;

    always @(posedge clk_ref)
        if (ref_rst === 1'b0)
            edges = edges + 1;
        else
            edges = 0;

    task automatic expect_release(input string cause);
        wait (ref_rst === 1'b0);
        wait (phy_reset_n !== 2'b00);
        check(phy_reset_n === 2'b11, $sformatf("%s: phy_reset_n rose as %b", cause, phy_reset_n));
        check(edges == RELEASE_EDGE,
              $sformatf("%s: phy_reset_n rose at ref edge %0d after the release, not %0d",
                        cause, edges, RELEASE_EDGE));
        $display("%s: phy_reset_n released at ref edge %0d after the ref release, %0.3f us",
                 cause, edges, $realtime / 1000.0);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #30;
        check(phy_reset_n === 2'b00, "PHY resets asserted at configuration");
        expect_release("configuration");

        // Host reset pin
        #1000;
        host_reset_n = 1'b0;
        #400;
        check(ref_rst === 1'b1 && phy_reset_n === 2'b00, "host reset pin asserts the PHY resets");
        host_reset_n = 1'b1;
        expect_release("host reset pin");

        if (errors == 0) begin
            $display("PASS tb_phy_reset");
            $finish;
        end
        $display("FAIL tb_phy_reset: %0d errors", errors);
        $fatal(1);
    end

    initial begin
        #25000000;
        $display("FAIL tb_phy_reset: timeout");
        $fatal(1);
    end

endmodule
