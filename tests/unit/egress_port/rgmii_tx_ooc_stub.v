// ============================================================================
// rgmii_tx_ooc_stub.v
// Fabric-only stand-in for rgmii_tx in out-of-context timing
// ============================================================================

// ODDRX1F cells must drive package pins, which an out-of-context run has not.
// This stand-in keeps every register that feeds the DDR cells alive by
// folding its inputs onto the pin ports.

module rgmii_tx (
    input  wire       tx_clk,
    input  wire [7:0] txd,
    input  wire       tx_en,
    input  wire       tx_er,

    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl,
    output wire       rgmii_txc
);

    assign rgmii_txd    = txd[3:0] ^ txd[7:4];
    assign rgmii_tx_ctl = tx_en ^ tx_er;
    assign rgmii_txc    = tx_clk;

endmodule
