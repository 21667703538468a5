LOCATE COMP "clk_read" SITE "A19";
IOBUF PORT "clk_read" IO_TYPE=LVCMOS25;
LOCATE COMP "clk_write" SITE "B11";
IOBUF PORT "clk_write" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "C11";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "A11";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_read" 100 MHZ;
FREQUENCY PORT "clk_write" 125 MHZ;
