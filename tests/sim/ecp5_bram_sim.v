// ============================================================================
// ecp5_bram_sim.v
// Behavioural model of the ECP5 DP16KD block RAM
// ============================================================================

// The Yosys simulation library declares DP16KD as a blackbox only, so the
// netlist simulation takes this model in its place. It keeps the names, ports
// and parameters of the blackbox.
//
// The array is 1,024 words of 18 bits. A port of width 18 addresses a word
// with AD[13:4] and writes the bytes enabled by AD[1:0] (bits 8:0 and 17:9).
// Width 9 addresses a byte with AD[13:3]. Widths 4, 2 and 1 address the data
// bits of a word, bits 7:0 and 16:9, with AD[13:2], AD[13:1] and AD[13:0].
// Width 36 on both ports is the pseudo dual-port mode that Yosys maps from
// PDPW16KD: port A writes {DIB, DIA} to the word pair AD[13:5] with the byte
// enables AD[3:0], and port B reads the pair onto {DOB, DOA}.
// Chip select, WRITEMODE, REGMODE and both RESETMODE settings are modelled;
// GSR and the ASYNC_RESET_RELEASE timing are not.

`timescale 1ns / 1ps

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
    input  ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
    input  ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // ------------------------------------------------------------------------
    // Parameters
    // ------------------------------------------------------------------------

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter CEAMUX              = "CEA";
    parameter CEBMUX              = "CEB";
    parameter OCEAMUX             = "OCEA";
    parameter OCEBMUX             = "OCEB";
    parameter WEAMUX              = "WEA";
    parameter WEBMUX              = "WEB";
    parameter RSTAMUX             = "RSTA";
    parameter RSTBMUX             = "RSTB";
    parameter GSR                 = "ENABLED";
    parameter WID                 = 0;
    parameter INIT_DATA           = "STATIC";

    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    // ------------------------------------------------------------------------
    // Array and initial contents
    // ------------------------------------------------------------------------

    localparam [64*320-1:0] INITVAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    localparam WIDE = (DATA_WIDTH_A == 36);

    reg [17:0] memory [0:1023];

    // Each INITVAL holds 16 words in 20-bit slots, data in the low 18 bits
    integer i;
    initial begin
        for (i = 0; i < 1024; i = i + 1)
            memory[i] = INITVAL[20*i +: 18];
        if (WIDE ? DATA_WIDTH_B != 36 : !legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B))
            $fatal(1, "DP16KD %m: data widths %0d and %0d not modelled", DATA_WIDTH_A,
                   DATA_WIDTH_B);
    end

    function legal_width;
        input integer width;
        legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
    endfunction

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    // Lanes of the 18-bit word that an access reads or writes
    function [17:0] lanes_of;
        input integer    width;
        input [13:0]     address;
        integer          bit_index;
        case (width)
            18: lanes_of = {{9{address[1]}}, {9{address[0]}}};
            9:  lanes_of = address[3] ? 18'h3FE00 : 18'h001FF;
            4:  lanes_of = address[3] ? (address[2] ? 18'h1E000 : 18'h01E00)
                                      : (address[2] ? 18'h000F0 : 18'h0000F);
            2: begin
                bit_index = 2 * address[2:1] + (address[3] ? 9 : 0);
                lanes_of  = 18'h3 << bit_index;
            end
            default: begin
                bit_index = address[2:0] + (address[3] ? 9 : 0);
                lanes_of  = 18'h1 << bit_index;
            end
        endcase
    endfunction

    // Data bits of the port placed in the lanes of the word, and back
    function [17:0] spread;
        input integer width;
        input [17:0]  lanes;
        input [17:0]  data;
        integer       n, k;
        begin
            spread = 18'd0;
            k = 0;
            for (n = 0; n < 18; n = n + 1)
                if (lanes[n] && width != 18) begin
                    spread[n] = data[k];
                    k = k + 1;
                end
            if (width == 18)
                spread = data;
        end
    endfunction

    function [17:0] gather;
        input integer width;
        input [17:0]  lanes;
        input [17:0]  word;
        integer       n, k;
        begin
            gather = 18'd0;
            k = 0;
            for (n = 0; n < 18; n = n + 1)
                if (lanes[n] && width != 18) begin
                    gather[k] = word[n];
                    k = k + 1;
                end
            if (width == 18)
                gather = word;
        end
    endfunction

    // CSDECODE is "0b" and three digits, CS2 first. Bit 0 of the character
    // code of a digit is its value.
    function [2:0] decode_of;
        input [39:0] text;
        decode_of = {text[16], text[8], text[0]};
    endfunction

    localparam [2:0] SELECT_A = decode_of(CSDECODE_A);
    localparam [2:0] SELECT_B = decode_of(CSDECODE_B);

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                             ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                             ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire enable_a = (CEAMUX == "INV") ? ~CEA : CEA;
    wire enable_b = (CEBMUX == "INV") ? ~CEB : CEB;
    wire write_a  = (WEAMUX == "INV") ? ~WEA : WEA;
    wire write_b  = (WEBMUX == "INV") ? ~WEB : WEB;
    wire reset_a  = (RSTAMUX == "INV") ? ~RSTA : RSTA;
    wire reset_b  = (RSTBMUX == "INV") ? ~RSTB : RSTB;
    wire output_enable_a = (OCEAMUX == "INV") ? ~OCEA : OCEA;
    wire output_enable_b = (OCEBMUX == "INV") ? ~OCEB : OCEB;
    wire selected_a = {CSA2, CSA1, CSA0} == SELECT_A;
    wire selected_b = {CSB2, CSB1, CSB0} == SELECT_B;

    wire [9:0]  word_a  = address_a[13:4];
    wire [9:0]  word_b  = address_b[13:4];
    wire [17:0] lanes_a = lanes_of(DATA_WIDTH_A, address_a);
    wire [17:0] lanes_b = lanes_of(DATA_WIDTH_B, address_b);

    reg  [17:0] latch_a  = 18'd0;
    reg  [17:0] latch_b  = 18'd0;
    reg  [17:0] output_a = 18'd0;
    reg  [17:0] output_b = 18'd0;

    // Port access at a clock edge: the write, and the read latch value by
    // WRITEMODE when the latch loads
    task automatic access(input integer width, input [8*15-1:0] mode, input [9:0] word,
                          input [17:0] lanes, input [17:0] data, input enable, input write,
                          output load, output [17:0] value);
        reg [17:0] old_word;
        reg [17:0] new_word;
        begin
            old_word = memory[word];
            new_word = (old_word & ~lanes) | (spread(width, lanes, data) & lanes);
            if (enable && write)
                memory[word] <= new_word;
            load  = enable && (!write || mode != "NORMAL");
            value = gather(width, lanes, (write && mode == "WRITETHROUGH") ? new_word : old_word);
        end
    endtask

    reg        load_a, load_b;
    reg [17:0] value_a, value_b;

    // Pseudo dual-port mode, 36 bits
    wire [35:0] wide_data  = {data_b, data_a};
    wire [8:0]  wide_write = address_a[13:5];
    wire [8:0]  wide_read  = address_b[13:5];
    wire [35:0] wide_lanes = {{9{address_a[3]}}, {9{address_a[2]}}, {9{address_a[1]}},
                              {9{address_a[0]}}};
    reg  [35:0] wide_latch = 36'd0;

    generate
        if (WIDE) begin : pseudo_dual_port
            always @(posedge clock_a)
                if (enable_a && selected_a && write_a) begin
                    memory[{wide_write, 1'b0}] <= (memory[{wide_write, 1'b0}] & ~wide_lanes[17:0]) |
                                                  (wide_data[17:0] & wide_lanes[17:0]);
                    memory[{wide_write, 1'b1}] <= (memory[{wide_write, 1'b1}] & ~wide_lanes[35:18]) |
                                                  (wide_data[35:18] & wide_lanes[35:18]);
                end

            if (RESETMODE == "ASYNC") begin : async_reset
                always @(posedge clock_b or posedge reset_b)
                    if (reset_b)
                        wide_latch <= 36'd0;
                    else if (enable_b && selected_b)
                        wide_latch <= {memory[{wide_read, 1'b1}], memory[{wide_read, 1'b0}]};
            end else begin : sync_reset
                always @(posedge clock_b)
                    if (reset_b)
                        wide_latch <= 36'd0;
                    else if (enable_b && selected_b)
                        wide_latch <= {memory[{wide_read, 1'b1}], memory[{wide_read, 1'b0}]};
            end
        end else begin : true_dual_port
            if (RESETMODE == "ASYNC") begin : async_reset
                always @(posedge clock_a or posedge reset_a)
                    if (reset_a) begin
                        latch_a  <= 18'd0;
                        output_a <= 18'd0;
                    end else begin
                        if (output_enable_a)
                            output_a <= latch_a;
                        access(DATA_WIDTH_A, WRITEMODE_A, word_a, lanes_a, data_a,
                               enable_a && selected_a, write_a, load_a, value_a);
                        if (load_a)
                            latch_a <= value_a;
                    end

                always @(posedge clock_b or posedge reset_b)
                    if (reset_b) begin
                        latch_b  <= 18'd0;
                        output_b <= 18'd0;
                    end else begin
                        if (output_enable_b)
                            output_b <= latch_b;
                        access(DATA_WIDTH_B, WRITEMODE_B, word_b, lanes_b, data_b,
                               enable_b && selected_b, write_b, load_b, value_b);
                        if (load_b)
                            latch_b <= value_b;
                    end
            end else begin : sync_reset
                // The reset clears the latch whatever the clock enable, and the
                // write of the same edge still takes place.
                always @(posedge clock_a) begin
                    if (reset_a)
                        output_a <= 18'd0;
                    else if (output_enable_a)
                        output_a <= latch_a;
                    access(DATA_WIDTH_A, WRITEMODE_A, word_a, lanes_a, data_a,
                           enable_a && selected_a, write_a, load_a, value_a);
                    if (reset_a)
                        latch_a <= 18'd0;
                    else if (load_a)
                        latch_a <= value_a;
                end

                always @(posedge clock_b) begin
                    if (reset_b)
                        output_b <= 18'd0;
                    else if (output_enable_b)
                        output_b <= latch_b;
                    access(DATA_WIDTH_B, WRITEMODE_B, word_b, lanes_b, data_b,
                           enable_b && selected_b, write_b, load_b, value_b);
                    if (reset_b)
                        latch_b <= 18'd0;
                    else if (load_b)
                        latch_b <= value_b;
                end
            end
        end
    endgenerate

    wire [17:0] out_a = WIDE ? wide_latch[17:0] : (REGMODE_A == "OUTREG") ? output_a : latch_a;
    wire [17:0] out_b = WIDE ? wide_latch[35:18] : (REGMODE_B == "OUTREG") ? output_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule

/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
