# ============================================================================
# egress_port_pins.lpf
# Port 0 transmit pins for the egress pin placement check
# ============================================================================

# ---- Clock and reset --------------------------------------------------------

LOCATE COMP "clk_in"          SITE "H3";
IOBUF  PORT "clk_in"          IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_in"       125 MHZ;
LOCATE COMP "rst_in"          SITE "J3";
IOBUF  PORT "rst_in"          IO_TYPE=LVCMOS25;

# ---- RGMII transmit, port 0 -------------------------------------------------

LOCATE COMP "rgmii_txc"       SITE "M1";
IOBUF  PORT "rgmii_txc"       IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl"    SITE "K1";
IOBUF  PORT "rgmii_tx_ctl"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]"    SITE "L1";
IOBUF  PORT "rgmii_txd[0]"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]"    SITE "N1";
IOBUF  PORT "rgmii_txd[1]"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]"    SITE "N2";
IOBUF  PORT "rgmii_txd[2]"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]"    SITE "N3";
IOBUF  PORT "rgmii_txd[3]"    IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
