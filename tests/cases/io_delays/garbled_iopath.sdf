(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT rxc\$tr_io/O \$gbuf\$rxc\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT u_pll.u_pll/CLKOP \$gbuf\$tx_clk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$rxc\$TRELLIS_IO_IN/CLKO rxd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$tx_clk/CLKO dq\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT rxd\[0\]\$tr_io/O rxd\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT dq\$tr_io/O dq\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT dq\$tr_io\$IOL/IOLDO dq\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT dq\$tr_io\$IOL/IOLTO dq\$tr_io/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT a_TRELLIS_FF_Q/Q b_LUT4_Z/A (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rxd\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE dq\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:x:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TSDATA0) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rxd\[0\]\$tr_io)
  )
)
