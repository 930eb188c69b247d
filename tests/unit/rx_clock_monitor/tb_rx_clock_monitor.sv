// ============================================================================
// tb_rx_clock_monitor.sv
// RX clock loss, gap, wrong frequency and recovery
// ============================================================================

`timescale 1ns / 1ps

module tb_rx_clock_monitor;

    integer errors = 0;
    bit     inject_error;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR: %s at %0t", what, $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks: 25 MHz reference, RX clocks at 125 MHz +-100 ppm
    // ------------------------------------------------------------------------

    reg       clk_ref = 1'b0;
    reg       ref_rst = 1'b1;
    reg [7:0] rx_clk  = 8'd0;
    reg [7:0] running = 8'hFF;
    real      half_period [0:7];

    always #20 clk_ref = ~clk_ref;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : rx_clock
            initial begin
                half_period[g] = 4.0 * (1.0 + (g - 3.5) * 0.00003);
                #(0.41 * g);
                forever begin
                    #(half_period[g]);
                    if (running[g])
                        rx_clk[g] = ~rx_clk[g];
                end
            end
        end
    endgenerate

    wire [7:0] clock_good;
    wire [7:0] port_up;

    rx_clock_monitor dut (
        .clk_ref    (clk_ref),
        .ref_rst    (ref_rst),
        .rx_clk     (rx_clk),
        .clock_good (clock_good),
        .port_up    (port_up)
    );

    // ------------------------------------------------------------------------
    // Up and down times
    // ------------------------------------------------------------------------

    realtime went_up   [0:7];
    realtime went_down [0:7];

    generate
        for (g = 0; g < 8; g = g + 1) begin : watch
            initial begin
                went_up[g]   = -1.0;
                went_down[g] = -1.0;
            end
            always @(posedge port_up[g]) went_up[g]   = $realtime;
            always @(negedge port_up[g]) if (went_up[g] >= 0.0) went_down[g] = $realtime;
        end
    endgenerate

    realtime start;
    realtime stopped;

    initial begin
        inject_error = $test$plusargs("inject_error");

        // Port 6 runs at 25 MHz, as from a PHY linked at 100 Mb/s
        half_period[6] = 20.0;

        #100;
        ref_rst = 1'b0;
        start   = $realtime;

        #1100000;
        for (int p = 0; p < 8; p++) begin
            if (p == 6)
                continue;
            check(port_up[p] && clock_good[p], $sformatf("port %0d up", p));
            check(went_up[p] - start >= 1000000.0 && went_up[p] - start <= 1100000.0,
                  $sformatf("port %0d up after %0.1f us", p, (went_up[p] - start) / 1000.0));
        end
        check(!port_up[6] && !clock_good[6], "25 MHz clock keeps port 6 down");

        // Port 3 loses its clock: down within 20 us plus the synchronizer
        running[3] = 1'b0;
        stopped    = $realtime;
        #19000;
        check(port_up[3], "port 3 still up 19 us after loss");
        #2000;
        check(!port_up[3] && !clock_good[3], "port 3 down 21 us after loss");
        $display("port 3 down %0.2f us after its clock stopped", (went_down[3] - stopped) / 1000.0);
        check(went_down[3] - stopped >= (inject_error ? 20400.0 : 20000.0) &&
              went_down[3] - stopped <= 20400.0, "port 3 down at 20 us");

        // Port 5 pauses for 15 us and stays up
        running[5] = 1'b0;
        #15000;
        running[5] = 1'b1;
        #200000;
        check(port_up[5] && went_down[5] < 0.0, "15 us gap keeps port 5 up");

        // Port 3 recovers within 10 ms, after at least 1 ms of good clock
        running[3] = 1'b1;
        start      = $realtime;
        wait (port_up[3]);
        $display("port 3 up %0.1f us after its clock returned", ($realtime - start) / 1000.0);
        check($realtime - start >= 1000000.0 && $realtime - start <= 1200000.0,
              "port 3 up 1 to 1.2 ms after the clock returns");

        for (int p = 0; p < 8; p++)
            if (p != 3 && p != 6)
                check(went_down[p] < 0.0, $sformatf("port %0d never went down", p));

        if (errors == 0) begin
            $display("PASS tb_rx_clock_monitor");
            $finish;
        end
        $display("FAIL tb_rx_clock_monitor: %0d errors", errors);
        $fatal(1);
    end

    initial begin
        #5000000;
        $display("FAIL tb_rx_clock_monitor: timeout");
        $fatal(1);
    end

endmodule
