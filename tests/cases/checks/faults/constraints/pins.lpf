# ============================================================================
# pins.lpf  Pins and clock of pins_top
# ============================================================================

LOCATE COMP "clk_osc" SITE "C2";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_osc" 25 MHZ;

LOCATE COMP "run_in" SITE "AA22";
IOBUF PORT "run_in" IO_TYPE=LVCMOS33;

LOCATE COMP "led[0]" SITE "AC2";
LOCATE COMP "led[1]" SITE "AD3";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
