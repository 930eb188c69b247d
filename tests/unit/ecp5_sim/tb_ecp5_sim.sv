// ============================================================================
// tb_ecp5_sim.sv
// Self-checking testbench of the ECP5 primitive models
// ============================================================================

`timescale 1ns / 1ps

module tb_ecp5_sim;

    integer errors = 0;
    bit     inject_error;

    initial inject_error = $test$plusargs("inject_error");

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("error: %s at %0t", what, $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // DDR input and output at 125 MHz
    // ------------------------------------------------------------------------

    reg  sclk = 1'b0;
    reg  ddr_in = 1'b0;
    reg  d0 = 1'b0;
    reg  d1 = 1'b0;
    wire q0;
    wire q1;
    wire ddr_out;

    always #4 sclk = ~sclk;

    IDDRX1F iddr (.D(ddr_in), .SCLK(sclk), .RST(1'b0), .Q0(q0), .Q1(q1));
    ODDRX1F oddr (.SCLK(sclk), .RST(1'b0), .D0(d0), .D1(d1), .Q(ddr_out));

    // Pair k: bit 2k on the rising edge, bit 2k+1 on the falling edge
    reg [63:0] pattern = 64'hD3A5_0F96_C31E_7B42;
    integer k;

    initial begin : ddr_input
        for (k = 0; k < 32; k = k + 1) begin
            @(negedge sclk);
            #1 ddr_in = pattern[2*k];
            @(posedge sclk);
            #1 ddr_in = pattern[2*k+1];
        end
    end

    initial begin : ddr_input_check
        integer j;
        // Pair j is sampled on rising edge j+2 and presented after edge j+3
        repeat (2) @(posedge sclk);
        for (j = 0; j < 30; j = j + 1) begin
            @(posedge sclk);
            #0.5;
            check(q0 === pattern[2*j] && q1 === pattern[2*j+1], "IDDRX1F pair alignment");
        end
    end

    initial begin : ddr_output
        integer j;
        for (j = 0; j < 30; j = j + 1) begin
            @(posedge sclk);
            #1;
            d0 = pattern[2*j];
            d1 = pattern[2*j+1];
        end
    end

    initial begin : ddr_output_check
        integer j;
        // Pair j is sampled on rising edge j+2 and driven after edge j+3
        repeat (2) @(posedge sclk);
        for (j = 0; j < 28; j = j + 1) begin
            @(posedge sclk);
            #2;
            check(ddr_out === pattern[2*j], "ODDRX1F high phase");
            @(negedge sclk);
            #2;
            check(ddr_out === pattern[2*j+1], "ODDRX1F low phase");
        end
    end

    // ------------------------------------------------------------------------
    // Input delay
    // ------------------------------------------------------------------------

    reg  delay_in = 1'b0;
    wire delay_out;
    realtime delay_start;
    realtime delay_seen;
    realtime delay_expected;

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) delay (.A(delay_in), .Z(delay_out));

    initial begin
        #100.0;
        delay_in    = 1'b1;
        delay_start = $realtime;
        @(posedge delay_out);
        delay_seen  = $realtime - delay_start;
        delay_expected = inject_error ? 1.1 : 1.0;
        check(delay_seen > delay_expected - 0.001 && delay_seen < delay_expected + 0.001,
              "DELAYG 40 taps = 1.0 ns");
    end

    // ------------------------------------------------------------------------
    // PLLs from a 25 MHz reference
    // ------------------------------------------------------------------------

    reg  reference = 1'b0;
    reg  reference_on = 1'b1;
    wire tx_clk;
    wire core_clk;
    wire state_clk;
    wire sram_clk;
    wire tx_lock;
    wire state_lock;

    always #20 if (reference_on) reference = ~reference;

    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (5),
        .CLKOP_DIV    (4),
        .CLKOP_CPHASE (3),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (5),
        .CLKOS_CPHASE (4),
        .FEEDBK_PATH  ("CLKOP")
    ) pll_tx (
        .CLKI (reference), .CLKFB (tx_clk), .RST (1'b0), .STDBY (1'b0),
        .CLKOP (tx_clk), .CLKOS (core_clk), .LOCK (tx_lock)
    );

    // CLKOS lags CLKOP by 2 + 4/8 VCO periods of 2.222 ns
    EHXPLLL #(
        .CLKI_DIV     (5),
        .CLKFB_DIV    (18),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (4),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (5),
        .CLKOS_CPHASE (6),
        .CLKOS_FPHASE (4),
        .FEEDBK_PATH  ("CLKOP")
    ) pll_state (
        .CLKI (reference), .CLKFB (state_clk), .RST (1'b0), .STDBY (1'b0),
        .CLKOP (state_clk), .CLKOS (sram_clk), .LOCK (state_lock)
    );

    // Mean period over 64 cycles, refreshed every 64 cycles
    wire [3:0] clocks = {sram_clk, state_clk, core_clk, tx_clk};
    realtime   mean_period [0:3];

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : meter
            realtime start;
            integer  count = 0;
            initial mean_period[c] = 0.0;
            always @(posedge clocks[c]) begin
                if (count == 0)
                    start = $realtime;
                if (count == 64) begin
                    mean_period[c] = ($realtime - start) / 64;
                    count = 0;
                    start = $realtime;
                end
                count = count + 1;
            end
        end
    endgenerate

    task automatic check_period(input integer index, input string name, input real expected);
        check(mean_period[index] > expected * 0.9999 && mean_period[index] < expected * 1.0001,
              {name, " period"});
        $display("%s period %0.4f ns", name, mean_period[index]);
    endtask

    // Zero-phase tx and core edges coincide every 40 ns
    realtime last_tx_edge = -1.0;
    integer  coincident   = 0;

    always @(posedge tx_clk) last_tx_edge = $realtime;
    always @(posedge core_clk) begin
        #0.001;
        if ($realtime - last_tx_edge < 0.002)
            coincident = coincident + 1;
    end

    realtime lag;

    initial begin
        check(tx_lock === 1'b0 && state_lock === 1'b0, "PLL unlocked at start");
        wait (tx_lock === 1'b1 && state_lock === 1'b1);
        $display("locked at %0t", $time);

        #2000;
        check_period(0, "tx",    8.0);
        check_period(1, "core",  10.0);
        check_period(2, "state", 100.0 / 9.0);
        check_period(3, "sram",  100.0 / 9.0);
        check(coincident > 40, "tx and core edges coincide every 40 ns");

        @(posedge state_clk);
        lag = $realtime;
        @(posedge sram_clk);
        lag = $realtime - lag;
        $display("sram_clk lags state_clk by %0.3f ns", lag);
        check(lag > 5.554 && lag < 5.557, "CLKOS phase 2.5 VCO periods");

        // Reference stops, lock drops, and returns
        reference_on = 1'b0;
        #200;
        check(tx_lock === 1'b0 && state_lock === 1'b0, "lock drops without reference");
        check(tx_clk === 1'b0 && core_clk === 1'b0, "outputs stop without reference");
        reference_on = 1'b1;
        wait (tx_lock === 1'b1);
        #2000;
        check_period(0, "tx after relock", 8.0);

        if (errors == 0)
            $display("PASS tb_ecp5_sim");
        else
            $fatal(1, "FAIL tb_ecp5_sim: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $fatal(1, "FAIL tb_ecp5_sim: timeout");
    end

endmodule
