// ============================================================================
// sram_ctrl.v
// Pipelined ZBT bank port, one access per state cycle
// ============================================================================

// A command presented in cycle t is registered at edge t+1, sampled by the
// output cells at edge t+2 and driven on the pins from edge t+3. The bank
// registers it on the following rising edge of sram_clk, whose phase lag the
// PLL sets below one period. Write data is driven two cycles after its
// address. Read data is valid at the pins two bank edges after the address,
// is sampled by the input cells at edge t+5 and leaves them at edge t+6, and
// one more register gives read_valid and read_data in cycle t+READ_LATENCY.
//
// The data pins drive for the whole write data cycle. Each pin's output
// enable is the tristate register of its I/O cell, loaded at the edge that
// starts the cycle. A read in the cycle after a write would find the bank
// leaving high impedance T_CLZ after the edge that samples the write data,
// while these pins drive until the next state edge, so a read must not follow
// a write in the next command cycle. The state engine issues its writes in
// bursts and leaves that cycle idle once after each burst.
// A write may follow a read at once: the bank is at high impedance T_CHZ
// after the edge that ends the read data, before the write data is driven.

module sram_ctrl #(
    parameter READ_LATENCY = 7
) (
    input  wire        state_clk,
    input  wire        state_rst,
    input  wire        sram_clk_shifted,

    input  wire        command_valid,
    input  wire        command_write,
    input  wire [18:0] command_address,
    input  wire [71:0] command_data,
    output wire        read_valid,
    output wire [71:0] read_data,

    output wire [18:0] sram_a,
    inout  wire [71:0] sram_dq,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire        sram_ce_n,
    output wire        sram_oe_n,
    output wire [1:0]  sram_clk
);

    // ------------------------------------------------------------------------
    // Command register
    // ------------------------------------------------------------------------

    reg        issue_valid;
    reg        issue_write;
    reg [18:0] issue_address;
    reg [71:0] issue_data;

    // The control DDR cells sample the command at the first state edge,
    // before the synchronous reset has cleared it, so it starts idle.
    initial begin
        issue_valid   = 1'b0;
        issue_write   = 1'b0;
        issue_address = 19'd0;
    end

    always @(posedge state_clk)
        if (state_rst) begin
            issue_valid   <= 1'b0;
            issue_write   <= 1'b0;
            issue_address <= 19'd0;
            issue_data    <= 72'd0;
        end else begin
            issue_valid   <= command_valid;
            issue_write   <= command_valid & command_write;
            issue_address <= command_address;
            issue_data    <= command_data;
        end

    // ------------------------------------------------------------------------
    // Address and control pins
    // ------------------------------------------------------------------------

    wire [21:0] control = {issue_address, ~issue_write, 1'b0, ~issue_valid};
    wire [21:0] control_pin;

    genvar n;
    generate
        for (n = 0; n < 22; n = n + 1) begin : control_cell
            ODDRX1F control_ddr (
                .SCLK (state_clk),
                .RST  (1'b0),
                .D0   (control[n]),
                .D1   (control[n]),
                .Q    (control_pin[n])
            );
        end
    endgenerate

    assign sram_a        = control_pin[21:3];
    assign sram_we_n     = control_pin[2];
    assign sram_adv_ld_n = control_pin[1];
    assign sram_ce_n     = control_pin[0];

    ODDRX1F output_enable_ddr (
        .SCLK (state_clk),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b0),
        .Q    (sram_oe_n)
    );

    generate
        for (n = 0; n < 2; n = n + 1) begin : clock_cell
            ODDRX1F clock_ddr (
                .SCLK (sram_clk_shifted),
                .RST  (1'b0),
                .D0   (1'b1),
                .D1   (1'b0),
                .Q    (sram_clk[n])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write data, two cycles behind its address
    // ------------------------------------------------------------------------

    reg [71:0] write_data_delay [0:1];
    reg [1:0]  write_delay;
    reg [8:0]  drive_lane;

    always @(posedge state_clk) begin
        write_data_delay[0] <= issue_data;
        write_data_delay[1] <= write_data_delay[0];
    end

    always @(posedge state_clk)
        if (state_rst)
            write_delay <= 2'd0;
        else
            write_delay <= {write_delay[0], issue_write};

    initial drive_lane = 9'd0;

    // One copy per byte lane beside its pins. keep holds the copies apart,
    // which synthesis would otherwise merge into one flip-flop.
    genvar lane;
    generate
        for (lane = 0; lane < 9; lane = lane + 1) begin : drive_copy
            (* keep *)
            always @(posedge state_clk)
                drive_lane[lane] <= write_delay[1] & ~state_rst;
        end
    endgenerate

    // A write data cycle that starts at the edge taking a state reset is
    // abandoned, so the reset gates the enable on its way into the cells.
    wire [8:0] release_next = ~drive_lane | {9{state_rst}};

    wire [71:0] pin_out;
    wire [71:0] pin_in;
    wire [71:0] pin_release;
    wire [71:0] captured;

    // The falling-edge sample of each capture cell is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] captured_fall;
    /* verilator lint_on UNUSEDSIGNAL */

    // The tristate register is an I/O flip-flop that drives T of the pad with
    // nothing between. nextpnr packs it into the I/O logic only so, and an
    // inverter or a second load would leave it in the fabric.
    generate
        for (n = 0; n < 72; n = n + 1) begin : data_cell
            ODDRX1F data_ddr (
                .SCLK (state_clk),
                .RST  (1'b0),
                .D0   (write_data_delay[1][n]),
                .D1   (write_data_delay[1][n]),
                .Q    (pin_out[n])
            );

            OFS1P3BX release_reg (
                .SCLK (state_clk),
                .SP   (1'b1),
                .PD   (1'b0),
                .D    (release_next[n / 8]),
                .Q    (pin_release[n])
            );

            TRELLIS_IO #(
                .DIR ("BIDIR")
            ) data_pad (
                .B (sram_dq[n]),
                .I (pin_out[n]),
                .T (pin_release[n]),
                .O (pin_in[n])
            );

            IDDRX1F data_capture (
                .D    (pin_in[n]),
                .SCLK (state_clk),
                .RST  (1'b0),
                .Q0   (captured[n]),
                .Q1   (captured_fall[n])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    reg [READ_LATENCY-3:0] read_delay;
    reg                    read_valid_q;
    reg [71:0]             read_data_q;

    always @(posedge state_clk)
        if (state_rst) begin
            read_delay   <= {(READ_LATENCY-2){1'b0}};
            read_valid_q <= 1'b0;
        end else begin
            read_delay   <= {read_delay[READ_LATENCY-4:0], issue_valid & ~issue_write};
            read_valid_q <= read_delay[READ_LATENCY-3];
        end

    always @(posedge state_clk)
        read_data_q <= captured;

    assign read_valid = read_valid_q;
    assign read_data  = read_data_q;

endmodule
