// ============================================================================
// rgmii_rx.v
// RGMII receive capture through input delays and IDDRX1F
// ============================================================================

// The PHY runs in RGMII-ID mode and centres the data eye on RXC at the pins.
// RXC reaches the IDDRX1F through the primary clock network later than the
// data, so every data and RX_CTL input is delayed by about the same amount to
// keep the sampling edges centred. DEL_VALUE = 56 taps of about 25 ps gives
// 1.4 ns, an assumed clock insertion delay net of the data pad delay. It is a
// timing exception that no tool checks, and it must be trimmed on the board.

module rgmii_rx #(
    parameter DEL_VALUE = 56
) (
    input  wire       rx_clk,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output reg  [7:0] rx_data,
    output reg        rx_dv,
    output reg        rx_er
);

    // ------------------------------------------------------------------------
    // Input delay and DDR capture
    // ------------------------------------------------------------------------

    wire [4:0] pad_in = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] delayed;
    wire [4:0] rise;
    wire [4:0] fall;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : lane
            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (DEL_VALUE)
            ) input_delay (
                .A (pad_in[i]),
                .Z (delayed[i])
            );

            IDDRX1F capture (
                .D    (delayed[i]),
                .SCLK (rx_clk),
                .RST  (1'b0),
                .Q0   (rise[i]),
                .Q1   (fall[i])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Byte assembly
    // ------------------------------------------------------------------------

    // Q0 holds the rising-edge sample and Q1 the falling-edge sample that
    // follows it, so one IDDRX1F output pair is one whole byte.
    //
    // The capture path is never reset. It keeps sampling the pins through
    // rx_rst, so the MAC sees the true RX_DV in its first cycle after reset
    // and never takes a carrier already in progress for a new frame.
    always @(posedge rx_clk) begin
        rx_data <= {fall[3:0], rise[3:0]};
        rx_dv   <= rise[4];
        rx_er   <= rise[4] ^ fall[4];
    end

endmodule
