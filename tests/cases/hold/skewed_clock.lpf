# hold test, pins on the concentrator's own banks
LOCATE COMP "clk" SITE "A6";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "V1";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q_aligned" SITE "U1";
IOBUF PORT "q_aligned" IO_TYPE=LVCMOS33;
LOCATE COMP "q_late" SITE "T1";
IOBUF PORT "q_late" IO_TYPE=LVCMOS33;

FREQUENCY PORT "clk" 100 MHZ;
