# ============================================================================
# frequency_half.lpf  clk_osc at half its frequency
# ============================================================================

# clocks
LOCATE COMP "clk_osc" SITE "C2";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_osc" 12.5 MHZ;
FREQUENCY NET "u_clocks.clk_solver" 90 MHZ;

# reset
LOCATE COMP "rst_n_in" SITE "AA22";
IOBUF PORT "rst_n_in" IO_TYPE=LVCMOS33 PULLMODE=UP;

# RGMII receive, bank 0 at 2.5 V
LOCATE COMP "rgmii_rxc" SITE "A12";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
LOCATE COMP "rgmii_rxd[0]" SITE "A10";
LOCATE COMP "rgmii_rxd[1]" SITE "A11";
LOCATE COMP "rgmii_rxd[2]" SITE "B10";
LOCATE COMP "rgmii_rxd[3]" SITE "C10";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdio" SITE "A8";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;

# gate inputs, bank 7
LOCATE COMP "gate_in[0]" SITE "B1";
LOCATE COMP "gate_in[1]" SITE "B3";
LOCATE COMP "gate_in[2]" SITE "C3";
IOBUF PORT "gate_in[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "gate_in[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "gate_in[2]" IO_TYPE=LVCMOS33;

# status, bank 8
LOCATE COMP "led[0]" SITE "AC2";
LOCATE COMP "led[1]" SITE "AD3";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8;

SYSCONFIG CONFIG_IOVOLTAGE=3.3;
