// ============================================================================
// rgmii_tx.v
// RGMII transmit pins, edge-aligned DDR outputs
// ============================================================================

// The PHY runs in RGMII-ID mode and delays TXC itself, so TXC leaves through
// an ODDRX1F like the data and switches with it.

module rgmii_tx (
    input  wire       tx_clk,
    input  wire [7:0] txd,
    input  wire       tx_en,
    input  wire       tx_er,

    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl,
    output wire       rgmii_txc
);

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_pin
            ODDRX1F data_ddr (
                .SCLK (tx_clk),
                .RST  (1'b0),
                .D0   (txd[i]),
                .D1   (txd[i+4]),
                .Q    (rgmii_txd[i])
            );
        end
    endgenerate

    ODDRX1F control_ddr (
        .SCLK (tx_clk),
        .RST  (1'b0),
        .D0   (tx_en),
        .D1   (tx_en ^ tx_er),
        .Q    (rgmii_tx_ctl)
    );

    ODDRX1F clock_ddr (
        .SCLK (tx_clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

endmodule
