# ============================================================================
# tiny.lpf  Pins and clocks of tiny
# ============================================================================

LOCATE COMP "clk_osc" SITE "C2";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_osc" 25 MHZ;

LOCATE COMP "rxc" SITE "A12";
IOBUF PORT "rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rxc" 125 MHZ;

LOCATE COMP "d[0]" SITE "B1";
LOCATE COMP "d[1]" SITE "B3";
LOCATE COMP "q_solver" SITE "C3";
LOCATE COMP "q_gate" SITE "C4";
LOCATE COMP "q_rx" SITE "A10";
IOBUF PORT "d[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "q_solver" IO_TYPE=LVCMOS33;
IOBUF PORT "q_gate" IO_TYPE=LVCMOS33;
IOBUF PORT "q_rx" IO_TYPE=LVCMOS25;
