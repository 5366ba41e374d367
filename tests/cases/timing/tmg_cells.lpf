LOCATE COMP "clk25" SITE "B3";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "clk25" 25 MHZ;
LOCATE COMP "rst_btn_n" SITE "B4";
IOBUF PORT "rst_btn_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "A2";
LOCATE COMP "led[1]" SITE "A3";
LOCATE COMP "led[2]" SITE "A4";
LOCATE COMP "led[3]" SITE "A5";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 PULLMODE=NONE SLEWRATE=SLOW;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 PULLMODE=NONE SLEWRATE=SLOW;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4 PULLMODE=NONE SLEWRATE=SLOW;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4 PULLMODE=NONE SLEWRATE=SLOW;

LOCATE COMP "rgmii_rxc[0]" SITE "R7";
LOCATE COMP "rgmii_rx_ctl[0]" SITE "T7";
LOCATE COMP "rgmii_rxd0" SITE "T6";
LOCATE COMP "rgmii_rxc[1]" SITE "P5";
LOCATE COMP "rgmii_rx_ctl[1]" SITE "R6";
LOCATE COMP "rgmii_txd0" SITE "R3";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd0" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_txd0" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;

LOCATE COMP "sd2_clk" SITE "AK29";
LOCATE COMP "sd2_cas_n" SITE "AG30";
LOCATE COMP "sd2_dqm0" SITE "AB28";
LOCATE COMP "sd2_dq[0]" SITE "AE30";
LOCATE COMP "sd2_dq[1]" SITE "AJ31";
IOBUF PORT "sd2_clk" IO_TYPE=LVCMOS33 DRIVE=12 PULLMODE=NONE SLEWRATE=FAST;
IOBUF PORT "sd2_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=NONE SLEWRATE=FAST;
IOBUF PORT "sd2_dqm0" IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=NONE SLEWRATE=FAST;
IOBUF PORT "sd2_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=NONE SLEWRATE=FAST;
IOBUF PORT "sd2_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=NONE SLEWRATE=FAST;

LOCATE COMP "usb_rxf_n" SITE "D16";
LOCATE COMP "usb_rst_n" SITE "D17";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_rst_n" IO_TYPE=LVCMOS33 DRIVE=4 PULLMODE=NONE SLEWRATE=SLOW;
