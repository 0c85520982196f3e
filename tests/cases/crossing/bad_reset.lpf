# crossing test, pins on the concentrator's own banks
LOCATE COMP "clk_a" SITE "A6";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_b" SITE "U16";
LOCATE COMP "d" SITE "V1";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "r" SITE "U1";
IOBUF PORT "r" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "T1";
IOBUF PORT "q" IO_TYPE=LVCMOS33;

FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 80 MHZ;
