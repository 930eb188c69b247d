// ============================================================================
// zbt_sram_test.sv
// Self-test of the ZBT SRAM bank model
// ============================================================================

`timescale 1ps/1ps

module zbt_sram_test;

    localparam integer PERIOD = 11111;
    localparam integer HALF   = PERIOD / 2;

    // ------------------------------------------------------------------------
    // Bus
    // ------------------------------------------------------------------------

    reg         clock0        = 1'b0;
    reg         clock1        = 1'b0;
    wire [1:0]  sram_clk      = {clock1, clock0};
    reg  [18:0] sram_a        = 19'd0;
    reg         sram_we_n     = 1'b1;
    reg         sram_adv_ld_n = 1'b0;
    reg         sram_ce_n     = 1'b1;
    reg         sram_oe_n     = 1'b0;
    reg  [71:0] drive_value   = 72'd0;
    reg         drive_enable  = 1'b0;
    wire [71:0] sram_dq;

    assign sram_dq = drive_enable ? drive_value : 72'bz;

    zbt_sram bank (
        .sram_clk      (sram_clk),
        .sram_a        (sram_a),
        .sram_dq       (sram_dq),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_ce_n     (sram_ce_n),
        .sram_oe_n     (sram_oe_n)
    );

    // Device 1 runs 300 ps behind device 0, as with unequal clock traces.
    always begin
        clock0 = 1'b1;
        #300 clock1 = 1'b1;
        #(HALF - 300);
        clock0 = 1'b0;
        #300 clock1 = 1'b0;
        #(PERIOD - HALF - 300);
    end

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    // Commands are applied at the falling edge of device 0's clock, which
    // centres them on both devices' rising edges. Write data is driven from
    // 4 ns after the edge before its sampling edge, when the device has
    // released the bus, until 0.9 ns after the sampling edge, before either
    // device can turn its output on again.
    typedef struct {
        int          kind;
        logic [18:0] address;
        logic [71:0] data;
    } command_t;

    command_t pipeline [0:2];
    logic [71:0] expected [int unsigned];
    integer mismatches       = 0;
    integer reads_checked    = 0;
    integer force_contention = 0;

    task automatic cycle(input int kind, input logic [18:0] address, input logic [71:0] data);
        @(negedge clock0);
        sram_ce_n     = (kind == 0);
        sram_adv_ld_n = 1'b0;
        sram_we_n     = (kind != 2);
        sram_a        = address;
        pipeline[2]   = pipeline[1];
        pipeline[1]   = pipeline[0];
        pipeline[0]   = '{kind, address, data};
    endtask

    always @(posedge clock0) begin
        #900;
        drive_enable = (force_contention != 0);
        #3100;
        if (pipeline[1].kind == 2) begin
            drive_enable = 1'b1;
            drive_value  = pipeline[1].data;
            expected[pipeline[1].address] = pipeline[1].data;
        end
    end

    always @(posedge clock1) begin
        if (pipeline[2].kind == 1) begin
            reads_checked = reads_checked + 1;
            if (expected.exists(pipeline[2].address) &&
                sram_dq !== expected[pipeline[2].address]) begin
                mismatches = mismatches + 1;
                $display("read %05h gave %h, expected %h", pipeline[2].address,
                         sram_dq, expected[pipeline[2].address]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer errors_before;
    integer failures = 0;

    task automatic expect_errors(input string name, input integer minimum);
        integer seen;
        seen = bank.error_count() - errors_before;
        if (seen < minimum) begin
            failures = failures + 1;
            $display("FAIL %s: %0d model errors, expected at least %0d", name, seen, minimum);
        end else begin
            $display("ok   %s: %0d model errors", name, seen);
        end
        errors_before = bank.error_count();
    endtask

    initial begin : sequence_block
        logic [71:0] value;
        int kind;
        pipeline[0] = '{0, 19'd0, 72'd0};
        pipeline[1] = '{0, 19'd0, 72'd0};
        pipeline[2] = '{0, 19'd0, 72'd0};
        errors_before = 0;

        // Fill, then mixed traffic with no idle cycle
        for (int i = 0; i < 64; i++)
            cycle(2, 19'(i * 4099), {$urandom, $urandom, $urandom});
        for (int i = 0; i < 3000; i++) begin
            kind  = ($urandom % 3 == 0) ? 2 : (($urandom % 8 == 0) ? 0 : 1);
            value = {$urandom, $urandom, $urandom};
            cycle(kind, 19'(($urandom % 64) * 4099), value);
        end
        repeat (4) cycle(0, 19'd0, 72'd0);
        if (mismatches != 0 || reads_checked < 1000) begin
            failures = failures + 1;
            $display("FAIL traffic: %0d mismatches in %0d reads", mismatches, reads_checked);
        end else begin
            $display("ok   traffic: %0d reads checked", reads_checked);
        end
        expect_errors("clean traffic raises nothing", 0);
        if (bank.error_count() != 0) failures = failures + 1;

        // Read of a never-written word
        cycle(1, 19'h7FFFF, 72'd0);
        repeat (3) cycle(0, 19'd0, 72'd0);
        expect_errors("unwritten word", 2);

        // Controller drives DQ during a read slot
        cycle(1, 19'd0, 72'd0);
        drive_value = 72'h0F0F_0F0F_0F0F_0F0F_0F;
        force_contention = 1;
        repeat (3) cycle(0, 19'd0, 72'd0);
        force_contention = 0;
        repeat (2) cycle(0, 19'd0, 72'd0);
        expect_errors("contention", 1);

        // Address changes 200 ps before an edge
        @(negedge clock0);
        sram_ce_n = 1'b0; sram_we_n = 1'b1; sram_a = 19'd0;
        @(posedge clock0);
        #(PERIOD - 200) sram_a = 19'd4099;
        #400;
        sram_ce_n = 1'b1;
        repeat (3) cycle(0, 19'd0, 72'd0);
        expect_errors("address setup", 1);

        // Control changes 100 ps after an edge
        @(posedge clock0);
        #100 sram_ce_n = 1'b0;
        repeat (3) cycle(0, 19'd0, 72'd0);
        expect_errors("control hold", 1);

        if (failures == 0)
            $display("ZBT MODEL TEST PASSED");
        else
            $display("ZBT MODEL TEST FAILED: %0d", failures);
        $finish;
    end

endmodule
