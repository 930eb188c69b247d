// ============================================================================
// tb_bus_sync.sv
// Quasi-static bus crossing under changes and resets
// ============================================================================

`timescale 1ns / 1ps

module tb_bus_sync;

    localparam WIDTH = 64;

    integer errors = 0;
    bit     inject_error;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR: %s at %0t", what, $time);
        end
    endtask

    reg             src_clk        = 1'b0;
    reg             src_global_rst = 1'b1;
    reg [WIDTH-1:0] src_data       = {WIDTH{1'b0}};
    reg             dst_clk        = 1'b0;
    reg             dst_rst        = 1'b1;

    always #5.000 src_clk = ~src_clk;
    always #5.556 dst_clk = ~dst_clk;

    wire [WIDTH-1:0] dst_data;
    wire             dst_update;

    bus_sync #(
        .WIDTH       (WIDTH),
        .RESET_VALUE (64'h0123_4567_89AB_CDEF)
    ) dut (.*);

    // ------------------------------------------------------------------------
    // Every word the destination takes was once on the source
    // ------------------------------------------------------------------------

    // Source words are a counter in both halves, so a torn word shows as
    // halves that differ
    always @(posedge dst_clk)
        if (dst_update)
            check(dst_data[63:32] == (inject_error ? ~dst_data[31:0] : dst_data[31:0]),
                  $sformatf("torn word %h", dst_data));

    task automatic expect_settled(input string what);
        repeat (30) @(posedge dst_clk);
        check(dst_data == src_data, {what, ": destination follows the source"});
    endtask

    integer value = 0;

    initial begin
        inject_error = $test$plusargs("inject_error");
        #33;
        check(dst_data == 64'h0123_4567_89AB_CDEF, "reset value");
        src_global_rst = 1'b0;
        dst_rst        = 1'b0;
        expect_settled("start");

        // Changes every source cycle
        repeat (2000) begin
            @(posedge src_clk);
            #1;
            value    = value + 1;
            src_data = {value[31:0], value[31:0]};
        end
        expect_settled("after fast changes");

        // Destination reset restores the reset value, then refills
        @(posedge dst_clk);
        #1 dst_rst = 1'b1;
        @(posedge dst_clk);
        #1;
        check(dst_data == 64'h0123_4567_89AB_CDEF, "reset value during destination reset");
        dst_rst = 1'b0;
        expect_settled("after destination reset");

        // Changes during a destination reset
        for (int i = 0; i < 50; i++) begin
            @(posedge src_clk);
            #1;
            value    = value + 7;
            src_data = {value[31:0], value[31:0]};
            if (i == 10) dst_rst = 1'b1;
            if (i == 30) dst_rst = 1'b0;
        end
        expect_settled("after changes through a destination reset");

        if (errors == 0) begin
            $display("PASS tb_bus_sync");
            $finish;
        end
        $display("FAIL tb_bus_sync: %0d errors", errors);
        $fatal(1);
    end

endmodule
