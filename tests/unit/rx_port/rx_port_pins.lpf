# ============================================================================
# rx_port_pins.lpf
# Port 0 receive pins for the rx_port packing run
# ============================================================================
#
# Sites copied from constraints/hcfw_cabga554.lpf (port 0 receive and transmit).

# ----------------------------------------------------------------------------
# rx0 clock and RGMII receive
# ----------------------------------------------------------------------------

FREQUENCY PORT "rxc" 125 MHz;

LOCATE COMP "rxc"    SITE "H3";
LOCATE COMP "rx_ctl" SITE "J3";
LOCATE COMP "rxd[0]" SITE "H1";
LOCATE COMP "rxd[1]" SITE "J1";
LOCATE COMP "rxd[2]" SITE "L3";
LOCATE COMP "rxd[3]" SITE "L2";

IOBUF PORT "rxc"    IO_TYPE=LVCMOS25;
IOBUF PORT "rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[3]" IO_TYPE=LVCMOS25;

# ----------------------------------------------------------------------------
# Control and folded outputs
# ----------------------------------------------------------------------------

LOCATE COMP "rst"       SITE "M1";
LOCATE COMP "snapshot"  SITE "K1";
LOCATE COMP "folded[0]" SITE "L1";
LOCATE COMP "folded[1]" SITE "N1";
LOCATE COMP "folded[2]" SITE "N2";
LOCATE COMP "folded[3]" SITE "N3";

IOBUF PORT "rst"       IO_TYPE=LVCMOS25;
IOBUF PORT "snapshot"  IO_TYPE=LVCMOS25;
IOBUF PORT "folded[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "folded[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "folded[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "folded[3]" IO_TYPE=LVCMOS25;
