LOCATE COMP "clk25" SITE "B3";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "clk25" 25 MHZ;
LOCATE COMP "rst_btn_n" SITE "B4";
IOBUF PORT "rst_btn_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "A2";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 PULLMODE=NONE SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "A3";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 PULLMODE=NONE SLEWRATE=SLOW;
