rtl/wrap/fpga/sram_dp.sv
rtl/wrap/fpga/sram_dc.sv
rtl/wrap/fpga/clk_gate.sv
rtl/wrap/fpga/reset_buf.sv
rtl/wrap/fpga/hk_div.sv
rtl/wrap/fpga/io_cells.sv
rtl/wrap/fpga/plls.sv
rtl/wrap/fpga/staging_mem.sv
