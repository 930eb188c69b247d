// ============================================================================
// mdio_master.v
// IEEE 802.3 clause 22 management frames on shared MDC and MDIO
// ============================================================================

module mdio_master #(
    parameter HALF_PERIOD = 20
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [1:0]  op,
    input  wire [4:0]  phy_address,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output reg         busy,
    output reg  [15:0] read_data,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    localparam [1:0] OP_WRITE = 2'b01;
    localparam [1:0] OP_READ  = 2'b10;

    localparam [5:0] TURNAROUND_BIT = 6'd46;
    localparam [5:0] DATA_BIT       = 6'd48;
    localparam [7:0] HALF           = HALF_PERIOD;
    localparam [7:0] PERIOD_END     = 2 * HALF_PERIOD - 1;

    wire mdio_sync;

    sync_bit sync_mdio (
        .clk (clk),
        .rst (rst),
        .d   (mdio_in),
        .q   (mdio_sync)
    );

    // ------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------

    // 32 preamble ones, start 01, op, PHY and register addresses, turnaround
    // and 16 data bits, sent MSB first. MDC is 100 MHz / (2 * HALF_PERIOD),
    // 2.5 MHz by default.
    reg [63:0] frame;
    reg        reading;
    reg [5:0]  bit_index;
    reg [7:0]  phase;

    wire accept = start & ~busy & ((op == OP_WRITE) | (op == OP_READ));

    // Configuration value equal to the reset value
    initial mdc = 1'b0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            busy      <= 1'b0;
            reading   <= 1'b0;
            frame     <= 64'd0;
            bit_index <= 6'd0;
            phase     <= 8'd0;
            read_data <= 16'd0;
            mdc       <= 1'b0;
            mdio_out  <= 1'b1;
            mdio_oe   <= 1'b0;
        end else if (accept) begin
            busy      <= 1'b1;
            reading   <= (op == OP_READ);
            frame     <= {32'hFFFFFFFF, 2'b01, op, phy_address, register_address,
                          (op == OP_READ) ? 2'b11 : 2'b10,
                          (op == OP_READ) ? 16'd0 : write_data};
            bit_index <= 6'd0;
            phase     <= 8'd0;
        end else if (busy) begin
            phase <= (phase == PERIOD_END) ? 8'd0 : phase + 8'd1;

            // MDIO changes with the falling MDC edge at the start of a bit
            if (phase == 8'd0) begin
                mdc      <= 1'b0;
                mdio_out <= frame[63];
                mdio_oe  <= ~reading | (bit_index < TURNAROUND_BIT);
                frame    <= {frame[62:0], 1'b0};
            end

            // The PHY drives read data within 300 ns of the previous rising
            // edge, so the value just before this rising edge is settled.
            if (phase == HALF) begin
                mdc <= 1'b1;
                if (reading && bit_index >= DATA_BIT)
                    read_data <= {read_data[14:0], mdio_sync};
            end

            if (phase == PERIOD_END) begin
                bit_index <= bit_index + 6'd1;
                if (bit_index == 6'd63) begin
                    busy     <= 1'b0;
                    mdc      <= 1'b0;
                    mdio_out <= 1'b1;
                    mdio_oe  <= 1'b0;
                end
            end
        end

endmodule
