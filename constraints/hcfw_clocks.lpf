# ============================================================================
# hcfw_clocks.lpf
# Clock frequency constraints of hcfw_top
# ============================================================================
#
# Every pair of clocks is asynchronous and every crossing goes through a
# synchronizer, so only the period of each clock is constrained. The PLL
# outputs are named by their nets in hcfw_top.

# ----------------------------------------------------------------------------
# Reference (ref)
# ----------------------------------------------------------------------------

FREQUENCY PORT "clk_ref" 25 MHZ;

# ----------------------------------------------------------------------------
# PLL0 (tx, core) and PLL1 (state, shifted SRAM clock)
# ----------------------------------------------------------------------------

FREQUENCY NET "tx_clk"           125 MHZ;
FREQUENCY NET "core_clk"         100 MHZ;
FREQUENCY NET "state_clk"        90 MHZ;
FREQUENCY NET "sram_clk_shifted" 90 MHZ;

# ----------------------------------------------------------------------------
# RGMII receive clocks (rx0 to rx7), 125 MHz +-100 ppm
# ----------------------------------------------------------------------------

FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[4]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[5]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[6]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[7]" 125 MHZ;
