// ============================================================================
// tb_ecp5_bram.sv
// Self-checking testbench of the DP16KD block RAM model
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// One DP16KD with its pins gathered into vectors
// ----------------------------------------------------------------------------

module bram_pins #(
    parameter WIDTH_A   = 18,
    parameter WIDTH_B   = 18,
    parameter MODE_A    = "NORMAL",
    parameter MODE_B    = "NORMAL",
    parameter RESETMODE = "SYNC"
) (
    input  wire        clk,
    input  wire [13:0] ad_a,
    input  wire [13:0] ad_b,
    input  wire [17:0] di_a,
    input  wire [17:0] di_b,
    input  wire        ce_a,
    input  wire        ce_b,
    input  wire        we_a,
    input  wire        we_b,
    input  wire        rst_a,
    input  wire        rst_b,
    output wire [17:0] do_a,
    output wire [17:0] do_b
);

    DP16KD #(
        .DATA_WIDTH_A (WIDTH_A),
        .DATA_WIDTH_B (WIDTH_B),
        .WRITEMODE_A  (MODE_A),
        .WRITEMODE_B  (MODE_B),
        .RESETMODE    (RESETMODE)
    ) ram (
        .DIA17(di_a[17]), .DIA16(di_a[16]), .DIA15(di_a[15]), .DIA14(di_a[14]), .DIA13(di_a[13]),
        .DIA12(di_a[12]), .DIA11(di_a[11]), .DIA10(di_a[10]), .DIA9(di_a[9]), .DIA8(di_a[8]),
        .DIA7(di_a[7]), .DIA6(di_a[6]), .DIA5(di_a[5]), .DIA4(di_a[4]), .DIA3(di_a[3]),
        .DIA2(di_a[2]), .DIA1(di_a[1]), .DIA0(di_a[0]),
        .ADA13(ad_a[13]), .ADA12(ad_a[12]), .ADA11(ad_a[11]), .ADA10(ad_a[10]), .ADA9(ad_a[9]),
        .ADA8(ad_a[8]), .ADA7(ad_a[7]), .ADA6(ad_a[6]), .ADA5(ad_a[5]), .ADA4(ad_a[4]),
        .ADA3(ad_a[3]), .ADA2(ad_a[2]), .ADA1(ad_a[1]), .ADA0(ad_a[0]),
        .CEA(ce_a), .OCEA(1'b1), .CLKA(clk), .WEA(we_a), .RSTA(rst_a), .CSA2(1'b0), .CSA1(1'b0),
        .CSA0(1'b0),
        .DOA17(do_a[17]), .DOA16(do_a[16]), .DOA15(do_a[15]), .DOA14(do_a[14]), .DOA13(do_a[13]),
        .DOA12(do_a[12]), .DOA11(do_a[11]), .DOA10(do_a[10]), .DOA9(do_a[9]), .DOA8(do_a[8]),
        .DOA7(do_a[7]), .DOA6(do_a[6]), .DOA5(do_a[5]), .DOA4(do_a[4]), .DOA3(do_a[3]),
        .DOA2(do_a[2]), .DOA1(do_a[1]), .DOA0(do_a[0]),
        .DIB17(di_b[17]), .DIB16(di_b[16]), .DIB15(di_b[15]), .DIB14(di_b[14]), .DIB13(di_b[13]),
        .DIB12(di_b[12]), .DIB11(di_b[11]), .DIB10(di_b[10]), .DIB9(di_b[9]), .DIB8(di_b[8]),
        .DIB7(di_b[7]), .DIB6(di_b[6]), .DIB5(di_b[5]), .DIB4(di_b[4]), .DIB3(di_b[3]),
        .DIB2(di_b[2]), .DIB1(di_b[1]), .DIB0(di_b[0]),
        .ADB13(ad_b[13]), .ADB12(ad_b[12]), .ADB11(ad_b[11]), .ADB10(ad_b[10]), .ADB9(ad_b[9]),
        .ADB8(ad_b[8]), .ADB7(ad_b[7]), .ADB6(ad_b[6]), .ADB5(ad_b[5]), .ADB4(ad_b[4]),
        .ADB3(ad_b[3]), .ADB2(ad_b[2]), .ADB1(ad_b[1]), .ADB0(ad_b[0]),
        .CEB(ce_b), .OCEB(1'b1), .CLKB(clk), .WEB(we_b), .RSTB(rst_b), .CSB2(1'b0), .CSB1(1'b0),
        .CSB0(1'b0),
        .DOB17(do_b[17]), .DOB16(do_b[16]), .DOB15(do_b[15]), .DOB14(do_b[14]), .DOB13(do_b[13]),
        .DOB12(do_b[12]), .DOB11(do_b[11]), .DOB10(do_b[10]), .DOB9(do_b[9]), .DOB8(do_b[8]),
        .DOB7(do_b[7]), .DOB6(do_b[6]), .DOB5(do_b[5]), .DOB4(do_b[4]), .DOB3(do_b[3]),
        .DOB2(do_b[2]), .DOB1(do_b[1]), .DOB0(do_b[0])
    );

endmodule

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module tb_ecp5_bram;

    integer errors = 0;
    bit     inject_error;

    initial inject_error = $test$plusargs("inject_error");

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("error: %s at %0t", what, $time);
        end
    endtask

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // RAMs under test
    // ------------------------------------------------------------------------

    reg  [13:0] ad_a [0:2];
    reg  [13:0] ad_b [0:2];
    reg  [17:0] di_a [0:2];
    reg  [17:0] di_b [0:2];
    reg  [2:0]  ce_a = 3'b000;
    reg  [2:0]  ce_b = 3'b000;
    reg  [2:0]  we_a = 3'b000;
    reg  [2:0]  we_b = 3'b000;
    reg  [2:0]  rst_b = 3'b000;
    wire [17:0] do_a [0:2];
    wire [17:0] do_b [0:2];

    integer n;
    initial
        for (n = 0; n < 3; n = n + 1) begin
            ad_a[n] = 14'd0;
            ad_b[n] = 14'd0;
            di_a[n] = 18'd0;
            di_b[n] = 18'd0;
        end

    // Byte-wide true dual port, as the frame RAMs
    bram_pins #(.WIDTH_A(9), .WIDTH_B(9), .MODE_A("READBEFOREWRITE"), .MODE_B("READBEFOREWRITE"),
                .RESETMODE("ASYNC")) ram9 (
        .clk (clk), .ad_a (ad_a[0]), .ad_b (ad_b[0]), .di_a (di_a[0]), .di_b (di_b[0]),
        .ce_a (ce_a[0]), .ce_b (ce_b[0]), .we_a (we_a[0]), .we_b (we_b[0]), .rst_a (1'b0),
        .rst_b (rst_b[0]), .do_a (do_a[0]), .do_b (do_b[0]));

    // 18 bits with byte enables, NORMAL on A and WRITETHROUGH on B
    bram_pins #(.WIDTH_A(18), .WIDTH_B(18), .MODE_A("NORMAL"), .MODE_B("WRITETHROUGH"),
                .RESETMODE("SYNC")) ram18 (
        .clk (clk), .ad_a (ad_a[1]), .ad_b (ad_b[1]), .di_a (di_a[1]), .di_b (di_b[1]),
        .ce_a (ce_a[1]), .ce_b (ce_b[1]), .we_a (we_a[1]), .we_b (we_b[1]), .rst_a (1'b0),
        .rst_b (rst_b[1]), .do_a (do_a[1]), .do_b (do_b[1]));

    // Pseudo dual port of 36 bits, as Yosys maps the wide tables
    bram_pins #(.WIDTH_A(36), .WIDTH_B(36), .RESETMODE("ASYNC")) ram36 (
        .clk (clk), .ad_a (ad_a[2]), .ad_b (ad_b[2]), .di_a (di_a[2]), .di_b (di_b[2]),
        .ce_a (ce_a[2]), .ce_b (ce_b[2]), .we_a (we_a[2]), .we_b (1'b0), .rst_a (1'b0),
        .rst_b (rst_b[2]), .do_a (do_a[2]), .do_b (do_b[2]));

    // ------------------------------------------------------------------------
    // Reference contents
    // ------------------------------------------------------------------------

    reg [8:0]  bytes [0:2047];
    reg [17:0] words [0:1023];
    reg [35:0] wide  [0:511];

    integer k;
    integer address;
    reg [35:0] value;
    reg [35:0] expect_value;
    reg [35:0] lanes;

    initial begin
        for (k = 0; k < 2048; k = k + 1) bytes[k] = 9'd0;
        for (k = 0; k < 1024; k = k + 1) words[k] = 18'd0;
        for (k = 0; k < 512; k = k + 1)  wide[k]  = 36'd0;

        // Width 9: writes on A read the old byte, reads on B see every write
        @(negedge clk);
        for (k = 0; k < 300; k = k + 1) begin
            address = $urandom % 2048;
            value   = $urandom;
            ad_a[0] = {address[10:0], 3'b000};
            di_a[0] = {9'd0, value[8:0]};
            ce_a[0] = 1'b1;
            we_a[0] = 1'b1;
            @(posedge clk);
            #1;
            check(do_a[0][8:0] === bytes[address], $sformatf("9-bit read before write at %0d", address));
            bytes[address] = value[8:0];
            @(negedge clk);
        end
        we_a[0] = 1'b0;
        ce_a[0] = 1'b0;
        for (k = 0; k < 2048; k = k + 1) begin
            ad_b[0] = {k[10:0], 3'b000};
            ce_b[0] = 1'b1;
            @(posedge clk);
            #1;
            check(do_b[0][8:0] === bytes[k] ^ {8'd0, inject_error && k == 5},
                  $sformatf("9-bit read of byte %0d: %h", k, do_b[0][8:0]));
            @(negedge clk);
        end
        ce_b[0] = 1'b0;

        // Async reset of the output latch
        rst_b[0] = 1'b1;
        #1;
        check(do_b[0] === 18'd0, "9-bit asynchronous reset");
        rst_b[0] = 1'b0;

        // Width 18: byte enables on A, NORMAL keeps the output during a write
        for (k = 0; k < 200; k = k + 1) begin
            @(negedge clk);
            address = $urandom % 1024;
            value   = $urandom;
            lanes   = {$urandom} % 4;
            ad_a[1] = {address[9:0], 2'b00, lanes[1:0]};
            di_a[1] = value[17:0];
            ce_a[1] = 1'b1;
            we_a[1] = 1'b1;
            expect_value = do_a[1];
            @(posedge clk);
            #1;
            check(do_a[1] === expect_value[17:0], "18-bit NORMAL output held during a write");
            if (lanes[0]) words[address][8:0]  = value[8:0];
            if (lanes[1]) words[address][17:9] = value[17:9];
        end
        @(negedge clk);
        we_a[1] = 1'b0;
        for (k = 0; k < 1024; k = k + 1) begin
            ad_a[1] = {k[9:0], 4'b0000};
            @(posedge clk);
            #1;
            check(do_a[1] === words[k], $sformatf("18-bit read of word %0d: %h", k, do_a[1]));
            @(negedge clk);
        end
        ce_a[1] = 1'b0;

        // WRITETHROUGH on B shows the written word
        ad_b[1] = {10'd77, 4'b0011};
        di_b[1] = 18'h2A5C3;
        ce_b[1] = 1'b1;
        we_b[1] = 1'b1;
        @(posedge clk);
        #1;
        check(do_b[1] === 18'h2A5C3, "18-bit WRITETHROUGH output");
        @(negedge clk);
        ce_b[1] = 1'b0;
        we_b[1] = 1'b0;

        // Width 36: A writes {DIB, DIA} with byte enables AD[3:0], B reads {DOB, DOA}
        for (k = 0; k < 300; k = k + 1) begin
            @(negedge clk);
            address = $urandom % 512;
            value   = {$urandom, $urandom};
            lanes   = {$urandom} % 16;
            ad_a[2] = {address[8:0], 1'b0, lanes[3:0]};
            {di_b[2], di_a[2]} = value;
            ce_a[2] = 1'b1;
            we_a[2] = 1'b1;
            @(posedge clk);
            for (n = 0; n < 4; n = n + 1)
                if (lanes[n])
                    wide[address][9*n +: 9] = value[9*n +: 9];
        end
        @(negedge clk);
        ce_a[2] = 1'b0;
        for (k = 0; k < 512; k = k + 1) begin
            ad_b[2] = {k[8:0], 5'd0};
            ce_b[2] = 1'b1;
            @(posedge clk);
            #1;
            check({do_b[2], do_a[2]} === wide[k], $sformatf("36-bit read of word %0d: %h", k,
                                                           {do_b[2], do_a[2]}));
            @(negedge clk);
        end
        rst_b[2] = 1'b1;
        #1;
        check({do_b[2], do_a[2]} === 36'd0, "36-bit asynchronous reset");

        if (errors == 0)
            $display("PASS tb_ecp5_bram");
        else
            $display("FAIL tb_ecp5_bram: %0d errors", errors);
        $finish;
    end

endmodule
