// ============================================================================
// hcfw_top_gate.v
// Netlist wrapper under the name and parameter of hcfw_top
// ============================================================================

// The synthesized netlist has no VARIANT parameter and no hierarchy. The
// wrapper takes both places in the testbench: it checks VARIANT against the
// variant of the netlist, given by the build as HCFW_GATE_VARIANT, and brings
// out the reset nets that the testbench watches.

module hcfw_top #(
    parameter VARIANT = "A"
) (
    input  wire        clk_ref,

    input  wire [7:0]  rgmii_rxc,
    input  wire [31:0] rgmii_rxd,
    input  wire [7:0]  rgmii_rx_ctl,
    output wire [7:0]  rgmii_txc,
    output wire [31:0] rgmii_txd,
    output wire [7:0]  rgmii_tx_ctl,

    output wire [18:0] sram_a,
    inout  wire [71:0] sram_dq,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire        sram_ce_n,
    output wire        sram_oe_n,
    output wire [1:0]  sram_clk,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        host_irq_n,
    input  wire        host_reset_n,
    output wire [3:0]  status_led,

    output wire        mdc,
    inout  wire        mdio,
    output wire [1:0]  phy_reset_n,
    input  wire [1:0]  phy_irq_n
);

    initial
        if (VARIANT != `HCFW_GATE_VARIANT)
            $fatal(1, "testbench VARIANT %s, netlist of variant %s", VARIANT, `HCFW_GATE_VARIANT);

    hcfw_top_netlist netlist (
        .clk_ref       (clk_ref),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rxd     (rgmii_rxd),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_txc     (rgmii_txc),
        .rgmii_txd     (rgmii_txd),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .sram_a        (sram_a),
        .sram_dq       (sram_dq),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_ce_n     (sram_ce_n),
        .sram_oe_n     (sram_oe_n),
        .sram_clk      (sram_clk),
        .spi_sck       (spi_sck),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .host_irq_n    (host_irq_n),
        .host_reset_n  (host_reset_n),
        .status_led    (status_led),
        .mdc           (mdc),
        .mdio          (mdio),
        .phy_reset_n   (phy_reset_n),
        .phy_irq_n     (phy_irq_n)
    );

    // ------------------------------------------------------------------------
    // Reset nets of the testbench marks and triggers
    // ------------------------------------------------------------------------

    wire       ref_rst   = netlist.ref_rst;
    wire       tx_rst    = netlist.tx_rst;
    wire       core_rst  = netlist.core_rst;
    wire       state_rst = netlist.state_rst;
    wire [7:0] rx_rst    = netlist.rx_rst;

endmodule
